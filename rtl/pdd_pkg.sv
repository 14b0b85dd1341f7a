// Wollongong-PDD package

package pdd_pkg;

  // sizing
  parameter int LANE_PES = 8;
  parameter int MAX_NODES = 256;
  parameter int MAX_RESIDUES = 128;
  parameter int STRIPS = (MAX_RESIDUES + LANE_PES - 1) / LANE_PES;
  parameter int SWEEP_STEPS = MAX_NODES + LANE_PES - 1;
  parameter int SWEEP_GAP = 4;

  // memory counts that follow LANE_PES
  parameter int CKPT_RAMS = (STRIPS * 12288 + 32767) / 32768;
  parameter int TILE_RAMS = (LANE_PES * 32 + 127) / 128;
  parameter int PTR_RAMS = 4;

  // score format
  parameter int SCORE_W = 16;
  parameter logic [15:0] MINF = 16'h8000;

  // passes
  parameter logic [1:0] PASS_F = 2'd0;
  parameter logic [1:0] PASS_R = 2'd1;
  parameter logic [1:0] PASS_B = 2'd2;

  // node fields
  parameter int NODE_FIELDS = 27;
  parameter int NODE_W = NODE_FIELDS * 16;
  parameter int F_MM = 20;
  parameter int F_MI = 21;
  parameter int F_MD = 22;
  parameter int F_IM = 23;
  parameter int F_II = 24;
  parameter int F_DM = 25;
  parameter int F_DD = 26;

  // alignment states
  parameter logic [2:0] ST_N = 3'd0;
  parameter logic [2:0] ST_M = 3'd1;
  parameter logic [2:0] ST_I = 3'd2;
  parameter logic [2:0] ST_J = 3'd3;
  parameter logic [2:0] ST_C = 3'd4;

  // packet types
  parameter logic [3:0] PKT_CONFIG = 4'd1;
  parameter logic [3:0] PKT_PROFILE = 4'd2;
  parameter logic [3:0] PKT_ENVELOPE = 4'd3;
  parameter logic [3:0] REC_HEADER = 4'd1;
  parameter logic [3:0] REC_DOMAIN = 4'd2;
  parameter logic [3:0] REC_ALIGN = 4'd3;
  parameter logic [3:0] REC_ERROR = 4'd4;

  // edge memory map
  parameter int EDGE_ROW_BASE = 128;
  parameter int EDGE_REC_BASE = 192;
  parameter int EDGE_ALN_BASE = 208;

  // reset
  parameter int RESET_MIN_CYCLES = 8;
  parameter int READY_DELAY = 6;

endpackage
