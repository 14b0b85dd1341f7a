// Reset synchronizer and distribution

module pdd_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       top_rst_n,
  output logic       port_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       port_open
);

  logic       sync_rst_n;
  logic [1:0] settle;

  pdd_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  // Clear the port handshakes from the synchronizer, one cycle ahead of the logic behind them, so that no
  // port takes a beat in the cycle in which the reset reaches the logic.
  assign port_rst_n = sync_rst_n;

  // top logic reset
  always_ff @(posedge clk)
    top_rst_n <= sync_rst_n;

  // one register near each lane, kept apart in synthesis
  for (genvar n = 0; n < 4; n++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk)
      lane_rst_n[n] <= top_rst_n;
  end

  // hold the ingress closed until the lanes have left reset
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign port_open = settle[1];

endmodule
