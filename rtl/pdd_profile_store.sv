// Profile store

module pdd_profile_store
  import pdd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               write,
  input  logic [1:0]         write_beat,
  input  logic [7:0]         write_addr,
  input  logic [127:0]       write_data,

  input  logic               read,
  input  logic [7:0]         read_addr,

  output logic [NODE_W-1:0]  node,
  output logic               node_valid
);

  logic [3:0]        ram_ce;
  logic              ram_we;
  logic [7:0]        ram_addr;
  logic [127:0]      ram_wdata;
  logic [3:0][127:0] ram_rdata;
  logic              read_q;

  // register the memory inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= 1'b0;
      read_q <= 1'b0;
      node_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++)
        ram_ce[b] <= read || (write && write_beat == 2'(b));
      ram_we <= write;
      read_q <= read && !write;
      node_valid <= read_q;
    end
  end

  always_ff @(posedge clk)
    if (read || write)
      ram_addr <= write ? write_addr : read_addr;

  always_ff @(posedge clk)
    if (write)
      ram_wdata <= write_data;

  // beat b of node k-1 in memory b at address k-1
  for (genvar b = 0; b < 4; b++) begin : g_ram
    pdd_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[b])
    );
  end

  assign node = {ram_rdata[3][NODE_W-385:0], ram_rdata[2], ram_rdata[1], ram_rdata[0]};

endmodule
