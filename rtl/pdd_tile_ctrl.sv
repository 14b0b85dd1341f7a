// Forward tile store

module pdd_tile_ctrl
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic            clk,

  // sweep state
  input  logic [8:0]      step_en,
  input  logic [8:0]      step_early,
  input  logic [8:0]      step_mid,
  input  logic [8:0]      step_late,
  input  logic [1:0]      sweep_pass,

  // recomputed cells and the word read for B
  input  logic [P*16-1:0] cell_m,
  input  logic [P*16-1:0] cell_i,
  output logic [P*32-1:0] tile_word
);

  localparam int RAMS = TILE_RAMS;
  localparam int WORD_W = RAMS * 128;

  // R writes diagonal t + 1 in cycle 2t+5. Diagonals above 256 share the
  // address of diagonal t - 255, whose word was written with only its first
  // t - 255 lanes, so that word is read in cycle 2t+4 and merged on its way back.
  logic       merge_read;
  logic       write_hit;
  logic       backward_read;
  logic [7:0] address;
  logic [8:0] merge_lanes;

  assign merge_read = step_en[4] && sweep_pass == PASS_R && step_mid[8];
  assign write_hit = step_en[5] && sweep_pass == PASS_R;
  assign backward_read = step_en[2] && sweep_pass == PASS_B;
  assign merge_lanes = step_late[8] ? step_late - 9'd255 : 9'd0;

  always_comb begin
    if (write_hit)
      address = step_late[7:0] + 8'd1;
    else if (merge_read)
      address = step_mid[7:0] + 8'd1;
    else
      address = 8'(P - 1) - step_early[7:0];
  end

  // merge lanes from the read data into a whole word
  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] write_word;

  always_comb begin
    write_word = '0;
    for (int j = 0; j < P; j++) begin
      if (9'(j) < merge_lanes)
        write_word[j*32 +: 32] = read_word[j*32 +: 32];
      else
        write_word[j*32 +: 32] = {cell_i[j*16 +: 16], cell_m[j*16 +: 16]};
    end
  end

  for (genvar m = 0; m < RAMS; m++) begin : g_ram
    pdd_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (write_hit || merge_read || backward_read),
      .we    (write_hit),
      .addr  (address),
      .wdata (write_word[m*128 +: 128]),
      .rdata (read_word[m*128 +: 128])
    );
  end

  assign tile_word = read_word[P*32-1:0];

endmodule
