// Edge row store and side ports

module pdd_edge_ctrl
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic         clk,

  // broadcast step, for reads issued in the p_valid cycle
  input  logic         p_valid,
  input  logic [1:0]   p_pass,
  input  logic         p_last,
  input  logic [8:0]   p_step,
  input  logic [7:0]   p_index,

  // sweep state
  input  logic [10:0]  step_en,
  input  logic [8:0]   step_early,
  input  logic [8:0]   step_final,
  input  logic [1:0]   sweep_pass,
  input  logic         sweep_last,
  input  logic         sweep_start,

  // PE 0 cells in B and the row below the strip {OI, OM, BI, Mn}
  input  logic [15:0]  first_mn,
  input  logic [15:0]  first_bi,
  input  logic [15:0]  first_om,
  input  logic [15:0]  first_oi,
  output logic [63:0]  bottom_row,

  // side port 0, special states
  input  logic         s0_req,
  input  logic         s0_we,
  input  logic [7:0]   s0_addr,
  input  logic [127:0] s0_wdata,
  output logic         s0_gnt,
  output logic [127:0] s0_rdata,

  // side port 1, traceback
  input  logic         s1_req,
  input  logic         s1_we,
  input  logic [7:0]   s1_addr,
  input  logic [127:0] s1_wdata,
  output logic         s1_gnt,
  output logic [127:0] s1_rdata
);

  localparam logic [63:0] MINF_ENTRY = {MINF, MINF, MINF, MINF};

  // Word w holds node slots 2w (low half) and 2w + 1. B reads word w in the
  // p_valid cycle of step 254 - 2w, cycles 0 mod 4 from the sweep start, and
  // writes it back from PE 0 in cycles 1 mod 4, so side ports get the rest.

  // read the row below in even steps
  logic        array_read;
  logic        array_write;
  logic [7:0]  write_address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  assign array_read = p_valid && p_pass == PASS_B && !p_last && !p_step[8] && !p_step[0];

  // delay node entries of the row below as PE P would send them
  logic [63:0] entry_next;
  logic [63:0] entry_first;
  logic [47:0] entry_second;
  logic [31:0] entry_third;
  logic [63:0] held_low;
  logic        node_ok;

  assign node_ok = !step_early[8] && !sweep_last;
  assign entry_next = !node_ok ? MINF_ENTRY : step_early[0] ? held_low : read_data[127:64];

  always_ff @(posedge clk) begin
    if (step_en[1] && sweep_pass == PASS_B && node_ok && !step_early[0])
      held_low <= read_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      entry_first <= MINF_ENTRY;
      entry_second <= {MINF, MINF, MINF};
      entry_third <= {MINF, MINF};
    end else if (step_en[1] && sweep_pass == PASS_B) begin
      entry_first <= entry_next;
      entry_second <= {entry_first[63:32], entry_first[15:0]};
      entry_third <= entry_second[47:16];
    end
  end

  assign bottom_row = {entry_third, entry_first[31:16], entry_second[15:0]};

  // collect PE 0's entry of node k at 2t+9 and write a pair at each odd k
  logic [15:0] bi_delay1;
  logic [15:0] bi_delay2;
  logic [15:0] mn_delay;
  logic [63:0] entry_high;
  logic [63:0] entry_now;
  logic [9:0]  write_node;
  logic        write_step;

  always_ff @(posedge clk) begin
    if (step_en[5] && sweep_pass == PASS_B)
      bi_delay1 <= first_bi;
    if (step_en[7] && sweep_pass == PASS_B) begin
      bi_delay2 <= bi_delay1;
      mn_delay <= first_mn;
    end
  end

  assign entry_now = {first_oi, first_om, bi_delay2, mn_delay};
  assign write_node = 10'(256 + P - 1) - {1'b0, step_final};
  assign write_step = step_en[9] && sweep_pass == PASS_B && write_node >= 10'd1 && write_node <= 10'd256;
  assign array_write = write_step && write_node[0];
  assign write_address = 8'((write_node - 10'd1) >> 1);
  assign write_data = {entry_high, entry_now};

  always_ff @(posedge clk) begin
    if (write_step && !write_node[0])
      entry_high <= entry_now;
  end

  // arbitrate: array, then side 0, then side 1
  logic        array_access;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [127:0] ram_wdata;

  assign array_access = array_read || array_write;
  assign s0_gnt = s0_req && !array_access;
  assign s1_gnt = s1_req && !array_access && !s0_req;
  assign ram_ce = array_access || s0_req || s1_req;

  always_comb begin
    if (array_write) begin
      ram_we = 1'b1;
      ram_addr = write_address;
      ram_wdata = write_data;
    end else if (array_read) begin
      ram_we = 1'b0;
      ram_addr = {1'b0, p_index[7:1]};
      ram_wdata = write_data;
    end else if (s0_req) begin
      ram_we = s0_we;
      ram_addr = s0_addr;
      ram_wdata = s0_wdata;
    end else begin
      ram_we = s1_we;
      ram_addr = s1_addr;
      ram_wdata = s1_wdata;
    end
  end

  pdd_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data)
  );

  assign s0_rdata = read_data;
  assign s1_rdata = read_data;

endmodule
