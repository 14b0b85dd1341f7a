// Table logsum of two scores

module pdd_logsum
  import pdd_pkg::*;
(
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  // LS[d] = round(16 * log2(1 + 2^(-d/16))), zero from d = 89
  function automatic logic [4:0] table_step(input logic [6:0] distance);
    if (distance < 7'd2)
      return 5'd16;
    else if (distance < 7'd4)
      return 5'd15;
    else if (distance < 7'd6)
      return 5'd14;
    else if (distance < 7'd8)
      return 5'd13;
    else if (distance < 7'd11)
      return 5'd12;
    else if (distance < 7'd13)
      return 5'd11;
    else if (distance < 7'd16)
      return 5'd10;
    else if (distance < 7'd19)
      return 5'd9;
    else if (distance < 7'd23)
      return 5'd8;
    else if (distance < 7'd26)
      return 5'd7;
    else if (distance < 7'd31)
      return 5'd6;
    else if (distance < 7'd36)
      return 5'd5;
    else if (distance < 7'd42)
      return 5'd4;
    else if (distance < 7'd51)
      return 5'd3;
    else if (distance < 7'd63)
      return 5'd2;
    else if (distance < 7'd89)
      return 5'd1;
    else
      return 5'd0;
  endfunction

  // The table and the raised sums are formed for both orders from the low
  // seven bits alone, so only the final select waits for the full compare.

  // compare
  logic [16:0] diff;
  logic        a_larger;
  logic        near_a;
  logic        near_b;

  assign diff = {a[15], a} - {b[15], b};
  assign a_larger = !diff[16];
  assign near_a = diff[16:7] == 10'd0;
  assign near_b = diff[16:7] == 10'h3ff && diff[6:0] != 7'd0;

  // raise each input by its own table step
  logic [6:0]  distance_a;
  logic [6:0]  distance_b;
  logic [16:0] raised_a;
  logic [16:0] raised_b;
  logic [15:0] clamped_a;
  logic [15:0] clamped_b;

  assign distance_a = a[6:0] - b[6:0];
  assign distance_b = b[6:0] - a[6:0];
  assign raised_a = {a[15], a} + {12'd0, table_step(distance_a)};
  assign raised_b = {b[15], b} + {12'd0, table_step(distance_b)};
  assign clamped_a = (raised_a[16:15] == 2'b01) ? 16'h7fff : raised_a[15:0];
  assign clamped_b = (raised_b[16:15] == 2'b01) ? 16'h7fff : raised_b[15:0];

  // select
  assign sum = (a == MINF) ? b
             : (b == MINF) ? a
             : a_larger ? (near_a ? clamped_a : a)
             : (near_b ? clamped_b : b);

endmodule
