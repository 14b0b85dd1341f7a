// Posterior score f + b - T

module pdd_post
  import pdd_pkg::*;
(
  input  logic [15:0] forward,
  input  logic [15:0] backward,
  input  logic [15:0] total,
  output logic [15:0] score
);

  logic [17:0] full;

  // exact sum in 18 bits
  assign full = {{2{forward[15]}}, forward} + {{2{backward[15]}}, backward} - {{2{total[15]}}, total};

  // clamp to -32767 .. 32767
  logic over;
  logic under;

  assign over = !full[17] && full[16:15] != 2'b00;
  assign under = full[17] && (full[16:15] != 2'b11 || full[14:0] == 15'd0);
  assign score = (forward == MINF || backward == MINF || total == MINF) ? MINF
               : over ? 16'h7fff
               : under ? 16'h8001
               : full[15:0];

endmodule
