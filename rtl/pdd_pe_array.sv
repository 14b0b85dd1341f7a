// PE array with node skew

module pdd_pe_array
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic            clk,
  input  logic            rst_n,

  // broadcast node
  input  logic [8:0]      p_step,
  input  logic [7:0]      p_index,
  input  logic [431:0]    p_node,
  input  logic [P*5-1:0]  strip_res,
  input  logic [8:0]      cfg_nodes,

  // sweep control
  input  logic [8:0]      step_en,
  input  logic            sweep_start,
  input  logic            backward,
  input  logic [P-1:0]    row_valid,
  input  logic [7:0]      node_base,

  // row constants
  input  logic [P*16-1:0] row_be,
  input  logic [P*16-1:0] row_bke,
  input  logic [P*16-1:0] row_oeu,
  input  logic [15:0]     total,

  // boundary rows
  input  logic [47:0]     top_row,
  input  logic [63:0]     bottom_row,
  input  logic [P*32-1:0] tile_word,

  // cells
  output logic [P*16-1:0] cell_m,
  output logic [P*16-1:0] cell_i,
  output logic [P*16-1:0] cell_d,
  output logic [P*16-1:0] oa_m,
  output logic [P*16-1:0] oa_i,
  output logic [P*4-1:0]  pointer,

  // row results
  output logic [P*16-1:0] row_sum,
  output logic [P*24-1:0] match_sum,
  output logic [P*16-1:0] best,
  output logic [P*8-1:0]  best_node
);

  function automatic logic [15:0] field(input logic [431:0] node, input int index);
    return node[index*16 +: 16];
  endfunction

  // order transitions by PE use, since F and B take different fields in slots 1 to 3 and 5
  logic [79:0] head_forward;
  logic [79:0] head_backward;
  logic [31:0] late_head_forward;
  logic [31:0] late_head_backward;
  logic        head_valid;

  assign head_forward = {field(p_node, F_II), field(p_node, F_MI), field(p_node, F_DM), field(p_node, F_IM), field(p_node, F_MM)};
  assign head_backward = {field(p_node, F_II), field(p_node, F_IM), field(p_node, F_MD), field(p_node, F_MI), field(p_node, F_MM)};
  assign late_head_backward = {field(p_node, F_DD), field(p_node, F_DM)};
  assign head_valid = (p_step < 9'd256) && ({1'b0, p_index} < cfg_nodes);

  // hold tMD and tDD one step, since F adds them for the previous node
  always_ff @(posedge clk) begin
    if (step_en[0])
      late_head_forward <= {field(p_node, F_DD), field(p_node, F_MD)};
  end

  // move transitions one PE a step in the sweep's direction
  logic [79:0] trans [P];
  logic [31:0] trans_late [P];
  logic [P-1:0] node_valid;

  for (genvar j = 0; j < P; j++) begin : g_chain
    logic [79:0] from_up;
    logic [79:0] from_down;
    logic [31:0] late_up;
    logic [31:0] late_down;
    logic        valid_up;
    logic        valid_down;

    if (j == 0) begin : g_top
      assign from_up = head_forward;
      assign late_up = late_head_forward;
      assign valid_up = head_valid;
    end else begin : g_mid_up
      assign from_up = trans[j-1];
      assign late_up = trans_late[j-1];
      assign valid_up = !sweep_start && node_valid[j-1];
    end

    if (j == P - 1) begin : g_bottom
      assign from_down = head_backward;
      assign late_down = late_head_backward;
      assign valid_down = head_valid;
    end else begin : g_mid_down
      assign from_down = trans[j+1];
      assign late_down = trans_late[j+1];
      assign valid_down = !sweep_start && node_valid[j+1];
    end

    always_ff @(posedge clk) begin
      if (step_en[0]) begin
        trans[j] <= backward ? from_down : from_up;
        trans_late[j] <= backward ? late_down : late_up;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        node_valid[j] <= 1'b0;
      else if (step_en[0])
        node_valid[j] <= backward ? valid_down : valid_up;
    end
  end

  // Emission skew: PE j adds e(k) at 2t+3 in F and at 2t+5 in B, which is j+1
  // and P+1-j steps after its node was broadcast. Each PE keeps one shift
  // register long enough for both and inserts the selected score at the tap
  // for the pass. The shift runs two steps past the sweep's last p_valid.
  logic       emission_tick;
  logic [15:0] emission [P];

  assign emission_tick = step_en[0] || step_en[2] || step_en[4];

  for (genvar j = 0; j < P; j++) begin : g_emission
    localparam int DEPTH = (j + 2 > P + 2 - j) ? j + 2 : P + 2 - j;
    localparam int INSERT_FORWARD = DEPTH - j - 1;
    localparam int INSERT_BACKWARD = DEPTH - P - 1 + j;

    logic [4:0]  residue;
    logic [15:0] selected;
    logic [15:0] stage [1:DEPTH];
    int          insert;

    assign residue = strip_res[j*5 +: 5];
    assign selected = (residue < 5'd20) ? field(p_node, int'(residue)) : 16'd0;
    assign insert = backward ? INSERT_BACKWARD : INSERT_FORWARD;

    always_ff @(posedge clk) begin
      if (emission_tick && insert == 1)
        stage[1] <= selected;
    end

    for (genvar r = 2; r <= DEPTH; r++) begin : g_stage
      always_ff @(posedge clk) begin
        if (emission_tick && r >= insert)
          stage[r] <= (r == insert) ? selected : stage[r-1];
      end
    end

    assign emission[j] = stage[DEPTH];
  end

  // connect PEs to their neighbours and the boundary rows
  for (genvar j = 0; j < P; j++) begin : g_pe
    logic [15:0] up_m;
    logic [15:0] up_i;
    logic [15:0] up_d;
    logic [15:0] down_mn;
    logic [15:0] down_bi;
    logic [15:0] down_om;
    logic [15:0] down_oi;

    if (j == 0) begin : g_top
      assign up_m = top_row[15:0];
      assign up_i = top_row[31:16];
      assign up_d = top_row[47:32];
    end else begin : g_mid_up
      assign up_m = cell_m[(j-1)*16 +: 16];
      assign up_i = cell_i[(j-1)*16 +: 16];
      assign up_d = cell_d[(j-1)*16 +: 16];
    end

    if (j == P - 1) begin : g_bottom
      assign down_mn = bottom_row[15:0];
      assign down_bi = bottom_row[31:16];
      assign down_om = bottom_row[47:32];
      assign down_oi = bottom_row[63:48];
    end else begin : g_mid_down
      assign down_mn = cell_m[(j+1)*16 +: 16];
      assign down_bi = cell_i[(j+1)*16 +: 16];
      assign down_om = oa_m[(j+1)*16 +: 16];
      assign down_oi = oa_i[(j+1)*16 +: 16];
    end

    pdd_pe u_pe (
      .clk         (clk),
      .rst_n       (rst_n),
      .step_en     (step_en),
      .sweep_start (sweep_start),
      .backward    (backward),
      .row_valid   (row_valid[j]),
      .node_valid  (node_valid[j]),
      .trans       (trans[j]),
      .trans_late  (trans_late[j]),
      .emission    (emission[j]),
      .row_be      (row_be[j*16 +: 16]),
      .row_bke     (row_bke[j*16 +: 16]),
      .row_oeu     (row_oeu[j*16 +: 16]),
      .total       (total),
      .up_m        (up_m),
      .up_i        (up_i),
      .up_d        (up_d),
      .down_mn     (down_mn),
      .down_bi     (down_bi),
      .down_om     (down_om),
      .down_oi     (down_oi),
      .tile_cell   (tile_word[j*32 +: 32]),
      .node_base   (node_base),
      .cell_m      (cell_m[j*16 +: 16]),
      .cell_i      (cell_i[j*16 +: 16]),
      .cell_d      (cell_d[j*16 +: 16]),
      .oa_m        (oa_m[j*16 +: 16]),
      .oa_i        (oa_i[j*16 +: 16]),
      .pointer     (pointer[j*4 +: 4]),
      .row_sum     (row_sum[j*16 +: 16]),
      .match_sum   (match_sum[j*24 +: 24]),
      .best        (best[j*16 +: 16]),
      .best_node   (best_node[j*8 +: 8])
    );
  end

endmodule
