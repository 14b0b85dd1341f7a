// Envelope residue store

module pdd_residue_store
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic           clk,
  input  logic           rst_n,

  // envelope words
  input  logic           word_valid,
  input  logic           word_first,
  input  logic [63:0]    word_data,

  // strip view for the array
  input  logic [4:0]     strip,
  output logic [P*5-1:0] strip_res,
  output logic [P-1:0]   strip_valid,

  output logic [7:0]     length
);

  localparam int PER_WORD = 12;
  localparam int WORDS = (MAX_RESIDUES + PER_WORD - 1) / PER_WORD;

  logic [4:0] residue [MAX_RESIDUES];
  logic [3:0] word_count;

  // count residue words after the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= 8'd0;
      word_count <= '0;
    end else if (word_valid) begin
      if (word_first) begin
        length <= word_data[7:0];
        word_count <= '0;
      end else if (word_count != 4'(WORDS)) begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  // store residues
  always_ff @(posedge clk) begin
    for (int r = 0; r < MAX_RESIDUES; r++) begin
      if (word_valid && !word_first && word_count == 4'(r / PER_WORD))
        residue[r] <= word_data[5 * (r % PER_WORD) +: 5];
    end
  end

  // select the strip's residues
  // Rows past L read code 0, so residues never written since power-up stay out of the emission select.
  always_comb begin
    for (int j = 0; j < P; j++) begin
      logic [8:0] row;
      row = 9'(strip) * 9'(P) + 9'(j);
      strip_valid[j] = row < 9'(length);
      strip_res[5 * j +: 5] = strip_valid[j] ? residue[row[6:0]] : 5'd0;
    end
  end

endmodule
