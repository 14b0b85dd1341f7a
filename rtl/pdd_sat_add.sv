// Saturating score add

module pdd_sat_add
  import pdd_pkg::*;
(
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [16:0] full;
  logic        over;
  logic        under;

  // add with one guard bit
  assign full = {a[15], a} + {b[15], b};

  // clamp to -32767 .. 32767, so a finite sum never becomes MINF
  assign over = (full[16:15] == 2'b01);
  assign under = full[16] && (!full[15] || full[14:0] == 15'd0);

  assign sum = (a == MINF || b == MINF) ? MINF
             : over ? 16'h7fff
             : under ? 16'h8001
             : full[15:0];

endmodule
