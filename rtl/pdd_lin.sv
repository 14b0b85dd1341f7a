// Log score to linear probability

module pdd_lin
  import pdd_pkg::*;
(
  input  logic [15:0] score,
  output logic [15:0] prob
);

  logic        fraction;
  logic [7:0]  magnitude;
  logic [3:0]  fine;
  logic [15:0] mantissa;

  // only -255 .. -1 give a fraction, with n = -score in 1 .. 255
  assign fraction = (score[15:8] == 8'hff) && (score[7:0] != 8'd0);
  assign magnitude = 8'd0 - score[7:0];
  assign fine = magnitude[3:0];

  // EX[b] = min(65535, round(65536 * 2^(-b/16)))
  always_comb begin
    case (fine)
      4'd0:    mantissa = 16'd65535;
      4'd1:    mantissa = 16'd62757;
      4'd2:    mantissa = 16'd60097;
      4'd3:    mantissa = 16'd57549;
      4'd4:    mantissa = 16'd55109;
      4'd5:    mantissa = 16'd52773;
      4'd6:    mantissa = 16'd50535;
      4'd7:    mantissa = 16'd48393;
      4'd8:    mantissa = 16'd46341;
      4'd9:    mantissa = 16'd44376;
      4'd10:   mantissa = 16'd42495;
      4'd11:   mantissa = 16'd40693;
      4'd12:   mantissa = 16'd38968;
      4'd13:   mantissa = 16'd37316;
      4'd14:   mantissa = 16'd35734;
      default: mantissa = 16'd34219;
    endcase
  end

  assign prob = (score == MINF) ? 16'd0
              : !score[15] ? 16'hffff
              : fraction ? mantissa >> magnitude[7:4]
              : 16'd0;

endmodule
