// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // write whole words; read data is held only for the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
