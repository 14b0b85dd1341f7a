// OA pointer store

module pdd_ptr_store
  import pdd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // pointer stream
  input  logic                  ptr_valid,
  input  logic [4:0]            ptr_strip,
  input  logic [8:0]            ptr_diag,
  input  logic [4*LANE_PES-1:0] ptr_bits,

  // traceback read
  input  logic                  tb_ce,
  input  logic [9:0]            tb_addr,
  output logic [127:0]          tb_rdata
);

  localparam int P = LANE_PES;
  localparam int DIAG_BITS = 4 * P;

  // The word layout and the partial-word masks assume four diagonals of eight PEs a word.
  if (P != 8) begin : g_size_check
    $error("pdd_ptr_store is laid out for LANE_PES = 8");
  end

  // mark the held nibbles of a partial word
  // Diagonal 256 + e (e = 1..7) has cells only for PEs j >= e, and diagonal e only for j < e.
  function automatic logic [127:0] partial_mask(input int base);
    logic [127:0] mask;
    mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int pe = 0; pe < P; pe++) begin
        if (base + slot > 0 && pe >= base + slot)
          mask[4*(P*slot+pe) +: 4] = 4'hf;
      end
    end
    return mask;
  endfunction

  localparam logic [127:0] HIGH_MASK = partial_mask(4);
  localparam logic [127:0] LOW_MASK = partial_mask(0);

  logic [127:0] assembly;
  logic [127:0] hold_high;
  logic [127:0] hold_low;
  logic [127:0] write_data;
  logic [9:0]   write_addr;
  logic         write_step;
  logic         write_word;
  logic         merge_high;
  logic         merge_low;
  logic         take_high;
  logic         take_low;
  logic         tail_shift;
  logic [1:0]   read_bank;
  logic [127:0] ram_rdata [4];

  // decode the diagonal
  logic word_end;
  logic diag_first_high;
  logic diag_first_low;
  logic diag_merge_high;
  logic diag_last;

  assign word_end = ptr_diag[1:0] == 2'd0;
  assign diag_first_high = ptr_diag == 9'd260;
  assign diag_first_low = ptr_diag == 9'd256;
  assign diag_merge_high = ptr_diag == 9'd4;
  assign diag_last = ptr_diag == 9'd1;

  // shift diagonals in, highest slot first
  // Diagonal 256 is shifted in again behind diagonal 1, so word 0 takes the same masked merge as word 1.
  always_ff @(posedge clk) begin
    if (ptr_valid)
      assembly <= {assembly[127-DIAG_BITS:0], ptr_bits};
    else if (tail_shift)
      assembly <= {assembly[127-DIAG_BITS:0], hold_low[DIAG_BITS-1:0]};
  end

  // schedule the write or hold for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 1'b0;
      merge_high <= 1'b0;
      merge_low <= 1'b0;
      take_high <= 1'b0;
      take_low <= 1'b0;
      tail_shift <= 1'b0;
    end else begin
      write_step <= ptr_valid && word_end && !diag_first_high && !diag_first_low;
      merge_high <= ptr_valid && diag_merge_high;
      merge_low <= tail_shift;
      take_high <= ptr_valid && diag_first_high;
      take_low <= ptr_valid && diag_first_low;
      tail_shift <= ptr_valid && diag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ptr_valid)
      write_addr <= {ptr_strip[3:0], ptr_diag[7:2]};
  end

  // keep the first partial diagonals of the strip
  always_ff @(posedge clk) begin
    if (take_high)
      hold_high <= assembly;
  end

  always_ff @(posedge clk) begin
    if (take_low)
      hold_low <= assembly;
  end

  // merge partial words
  always_comb begin
    write_data = assembly;
    if (merge_high)
      write_data = (assembly & ~HIGH_MASK) | (hold_high & HIGH_MASK);
    if (merge_low)
      write_data = (assembly & ~LOW_MASK) | (hold_low & LOW_MASK);
  end

  assign write_word = write_step || merge_low;

  // pointer memories
  // A write takes its memory in that cycle, and a traceback read of the same memory is dropped.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_word && write_addr[9:8] == bank;
    assign read_here = tb_ce && tb_addr[9:8] == bank && !write_here;

    pdd_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_addr[7:0] : tb_addr[7:0]),
      .wdata (write_data),
      .rdata (ram_rdata[bank])
    );
  end

  // select the read bank
  always_ff @(posedge clk) begin
    if (tb_ce)
      read_bank <= tb_addr[9:8];
  end

  assign tb_rdata = ram_rdata[read_bank];

endmodule
