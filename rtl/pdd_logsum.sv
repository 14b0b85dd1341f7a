// Table logsum of two scores

module pdd_logsum
  import pdd_pkg::*;
(
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [16:0] diff;
  logic        a_larger;
  logic        near;
  logic [6:0]  distance;
  logic [4:0]  correction;
  logic [15:0] larger;
  logic [16:0] raised;

  // compare
  assign diff = {a[15], a} - {b[15], b};
  assign a_larger = !diff[16];
  assign larger = a_larger ? a : b;

  // distance below 128 from the low bits alone
  assign near = a_larger ? (diff[16:7] == 10'd0) : (diff[16:7] == 10'h3ff && diff[6:0] != 7'd0);
  assign distance = a_larger ? diff[6:0] : 7'd0 - diff[6:0];

  // LS[d] = round(16 * log2(1 + 2^(-d/16))), zero from d = 89
  always_comb begin
    if (distance < 7'd2)
      correction = 5'd16;
    else if (distance < 7'd4)
      correction = 5'd15;
    else if (distance < 7'd6)
      correction = 5'd14;
    else if (distance < 7'd8)
      correction = 5'd13;
    else if (distance < 7'd11)
      correction = 5'd12;
    else if (distance < 7'd13)
      correction = 5'd11;
    else if (distance < 7'd16)
      correction = 5'd10;
    else if (distance < 7'd19)
      correction = 5'd9;
    else if (distance < 7'd23)
      correction = 5'd8;
    else if (distance < 7'd26)
      correction = 5'd7;
    else if (distance < 7'd31)
      correction = 5'd6;
    else if (distance < 7'd36)
      correction = 5'd5;
    else if (distance < 7'd42)
      correction = 5'd4;
    else if (distance < 7'd51)
      correction = 5'd3;
    else if (distance < 7'd63)
      correction = 5'd2;
    else if (distance < 7'd89)
      correction = 5'd1;
    else
      correction = 5'd0;
  end

  // add the correction, clamped at the top of the range
  assign raised = {larger[15], larger} + {12'd0, near ? correction : 5'd0};

  assign sum = (a == MINF) ? b
             : (b == MINF) ? a
             : (raised[16:15] == 2'b01) ? 16'h7fff
             : raised[15:0];

endmodule
