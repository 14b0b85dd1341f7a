// Lane partition

module pdd_lane
  import pdd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // profile broadcast
  input  logic         prof_valid,
  input  logic [1:0]   prof_pass,
  input  logic [4:0]   prof_strip,
  input  logic [8:0]   prof_step,
  input  logic [7:0]   prof_index,
  input  logic [431:0] prof_node,
  input  logic         prof_last,

  // envelope words
  input  logic         env_valid,
  input  logic         env_first,
  input  logic [63:0]  env_data,
  output logic         env_ready,

  // static configuration
  input  logic [8:0]   cfg_nodes,
  input  logic [15:0]  cfg_tnn,
  input  logic [15:0]  cfg_tnb,
  input  logic [15:0]  cfg_tec,
  input  logic [15:0]  cfg_tej,
  input  logic [15:0]  cfg_tcc,
  input  logic [15:0]  cfg_tct,
  input  logic [15:0]  cfg_tjj,
  input  logic [15:0]  cfg_tjb,
  input  logic [15:0]  cfg_entry,
  input  logic [15:0]  cfg_flag_margin,
  input  logic [15:0]  cfg_flag_near,

  // posterior records
  output logic         post_valid,
  output logic [5:0]   post_addr,
  output logic [63:0]  post_data,
  input  logic         post_ready,

  // alignment stream
  output logic         aln_valid,
  output logic [15:0]  aln_data,
  output logic         aln_last,
  input  logic         aln_ready,

  // status
  output logic         stat_busy,
  output logic         stat_tb_busy,
  output logic [15:0]  stat_total,
  output logic         stat_flag
);

endmodule
