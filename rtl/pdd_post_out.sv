// Posterior record output

module pdd_post_out
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic        clk,
  input  logic        rst_n,

  // row records of one strip
  input  logic        rec_we,
  input  logic [3:0]  rec_index,
  input  logic [31:0] rec_data,
  input  logic        rec_flush,
  input  logic [4:0]  rec_strip,
  input  logic [7:0]  length,

  // record words to the top
  output logic        post_valid,
  output logic [5:0]  post_addr,
  output logic [63:0] post_data,
  input  logic        post_ready,

  output logic        idle
);

  localparam int PAIRS = P / 2;
  localparam int WW = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  logic [31:0]      row_record [P];
  logic [PAIRS-1:0] pending;
  logic [4:0]       strip;
  logic             check;
  logic [WW-1:0]    current;

  // keep the strip's rows
  // Every row up to L is written in each strip, and rows past L are masked when the word is sent.
  always_ff @(posedge clk) begin
    if (rec_we)
      row_record[rec_index[$clog2(P)-1:0]] <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (rec_flush)
      strip <= rec_strip;
  end

  // pick the next pending word
  logic [PAIRS-1:0] remaining;
  logic             any_left;
  logic [WW-1:0]    next_word;

  always_comb begin
    remaining = pending;
    if (check && post_ready)
      remaining[current] = 1'b0;
    any_left = remaining != '0;
    next_word = '0;
    for (int w = PAIRS - 1; w >= 0; w--)
      if (remaining[w])
        next_word = WW'(w);
  end

  // show each word for one cycle, then look at the registered ready
  // The ready seen in the cycle after a word was shown is the top's ready of that cycle, so a word is never
  // shown twice once it has been taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      post_valid <= 1'b0;
      check <= 1'b0;
    end else begin
      if (rec_flush) begin
        for (int w = 0; w < PAIRS; w++)
          pending[w] <= 9'(rec_strip) * 9'(P) + 9'(2 * w) < 9'(length);
      end else begin
        pending <= remaining;
      end
      check <= post_valid;
      post_valid <= !post_valid && !rec_flush && any_left;
    end
  end

  logic [8:0] low_row;

  assign low_row = 9'(strip) * 9'(P) + 9'(2 * next_word);

  always_ff @(posedge clk) begin
    if (!post_valid && any_left) begin
      current <= next_word;
      post_addr <= 6'(9'(strip) * 9'(PAIRS) + 9'(next_word));
      post_data[31:0] <= row_record[2 * next_word];
      post_data[63:32] <= low_row + 9'd1 < 9'(length) ? row_record[2 * next_word + 1] : 32'd0;
    end
  end

  assign idle = pending == '0 && !post_valid && !check;

endmodule
