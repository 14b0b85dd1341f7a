// Lane core: PE array and its memories

module pdd_lane_core
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic            clk,
  input  logic            rst_n,

  // broadcast step
  input  logic            p_valid,
  input  logic [1:0]      p_pass,
  input  logic [4:0]      p_strip,
  input  logic [8:0]      p_step,
  input  logic [7:0]      p_index,
  input  logic [431:0]    p_node,
  input  logic            p_last,
  input  logic [8:0]      cfg_nodes,

  // strip rows
  input  logic [P*5-1:0]  strip_res,
  input  logic [P-1:0]    strip_valid,
  input  logic [P*16-1:0] row_be,
  input  logic [P*16-1:0] row_bke,
  input  logic [P*16-1:0] row_oeu,
  input  logic [15:0]     total,

  // side port 0, special states
  input  logic            s0_req,
  input  logic            s0_we,
  input  logic [7:0]      s0_addr,
  input  logic [127:0]    s0_wdata,
  output logic            s0_gnt,
  output logic [127:0]    s0_rdata,

  // side port 1, traceback
  input  logic            s1_req,
  input  logic            s1_we,
  input  logic [7:0]      s1_addr,
  input  logic [127:0]    s1_wdata,
  output logic            s1_gnt,
  output logic [127:0]    s1_rdata,

  // row results
  output logic            rr_valid,
  output logic [3:0]      rr_pe,
  output logic [1:0]      rr_pass,
  output logic [15:0]     rr_e,
  output logic [15:0]     rr_s,
  output logic [23:0]     rr_msum,
  output logic [15:0]     rr_ob,
  output logic [7:0]      rr_entry,
  output logic            sweep_end,

  // pointer stream
  output logic            ptr_valid,
  output logic [4:0]      ptr_strip,
  output logic [8:0]      ptr_diag,
  output logic [P*4-1:0]  ptr_bits
);

  localparam int LAST_STEP = 256 + P - 2;

  // Timing, counted from the p_valid of step t (PE j ends its row in step
  // 255 + j in F and 255 + P - 1 - j in B):
  //   rr_valid at 2t+6 in F and 2t+10 in B, sweep_end at 2t+7 and 2t+11 of the
  //   last step, pointer word at 2t+8.
  // The tail of a sweep runs 9 cycles past its last p_valid, so the next sweep
  // must start at least 10 cycles later (SWEEP_GAP of 4 steps or more). The row
  // inputs and total are read up to 6 cycles after the last p_valid.

  // delay p_valid by n cycles for the step enables
  logic [10:0] step_en;
  logic [10:1] step_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_en_q <= '0;
    else
      step_en_q <= step_en[9:0];
  end

  assign step_en = {step_en_q, p_valid};

  // keep step numbers by stage, stage m holding step t in cycles 2t+2m+1 and 2t+2m+2
  logic [8:0] step_stage [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 5; m++)
        step_stage[m] <= '0;
    end else begin
      if (step_en[0])
        step_stage[0] <= p_step;
      for (int m = 1; m < 5; m++)
        if (step_en[2*m])
          step_stage[m] <= step_stage[m-1];
    end
  end

  // hold the sweep context past the last p_valid for the tail
  logic [1:0]   sweep_pass;
  logic [4:0]   sweep_strip;
  logic         sweep_last;
  logic [P-1:0] sweep_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pass <= PASS_F;
      sweep_strip <= '0;
      sweep_last <= 1'b0;
      sweep_valid <= '0;
    end else if (p_valid) begin
      sweep_pass <= p_pass;
      sweep_strip <= p_strip;
      sweep_last <= p_last;
      sweep_valid <= strip_valid;
    end
  end

  logic backward;
  logic sweep_start;

  assign backward = p_valid ? (p_pass == PASS_B) : (sweep_pass == PASS_B);
  assign sweep_start = p_valid && p_step == 9'd0;

  // give the OB node k - 1 = 254 + P - t - j without j, sampled at 2t+8
  logic [7:0] node_base;

  assign node_base = 8'(254 + P) - step_stage[3][7:0];

  // array
  logic [47:0]     top_row;
  logic [63:0]     bottom_row;
  logic [P*32-1:0] tile_word;
  logic [P*16-1:0] cell_m;
  logic [P*16-1:0] cell_i;
  logic [P*16-1:0] cell_d;
  logic [P*16-1:0] oa_m;
  logic [P*16-1:0] oa_i;
  logic [P*16-1:0] row_sum;
  logic [P*24-1:0] match_sum;
  logic [P*16-1:0] best;
  logic [P*8-1:0]  best_node;

  pdd_pe_array #(.P(P)) u_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .p_step      (p_step),
    .p_index     (p_index),
    .p_node      (p_node),
    .strip_res   (strip_res),
    .cfg_nodes   (cfg_nodes),
    .step_en     (step_en[8:0]),
    .sweep_start (sweep_start),
    .backward    (backward),
    .row_valid   (sweep_valid),
    .node_base   (node_base),
    .row_be      (row_be),
    .row_bke     (row_bke),
    .row_oeu     (row_oeu),
    .total       (total),
    .top_row     (top_row),
    .bottom_row  (bottom_row),
    .tile_word   (tile_word),
    .cell_m      (cell_m),
    .cell_i      (cell_i),
    .cell_d      (cell_d),
    .oa_m        (oa_m),
    .oa_i        (oa_i),
    .pointer     (ptr_bits),
    .row_sum     (row_sum),
    .match_sum   (match_sum),
    .best        (best),
    .best_node   (best_node)
  );

  // checkpoints
  pdd_ckpt_ctrl #(.P(P)) u_ckpt (
    .clk         (clk),
    .rst_n       (rst_n),
    .p_valid     (p_valid),
    .p_pass      (p_pass),
    .p_strip     (p_strip),
    .p_step      (p_step),
    .step_en     (step_en[8:0]),
    .step_early  (step_stage[0]),
    .step_mid    (step_stage[1]),
    .step_late   (step_stage[2]),
    .sweep_pass  (sweep_pass),
    .sweep_strip (sweep_strip),
    .cfg_nodes   (cfg_nodes),
    .last_cell   ({cell_d[(P-1)*16 +: 16], cell_i[(P-1)*16 +: 16], cell_m[(P-1)*16 +: 16]}),
    .top_row     (top_row)
  );

  // forward tile
  pdd_tile_ctrl #(.P(P)) u_tile (
    .clk        (clk),
    .step_en    (step_en[8:0]),
    .step_early (step_stage[0]),
    .step_mid   (step_stage[1]),
    .step_late  (step_stage[2]),
    .sweep_pass (sweep_pass),
    .cell_m     (cell_m),
    .cell_i     (cell_i),
    .tile_word  (tile_word)
  );

  // boundary rows and side ports
  pdd_edge_ctrl #(.P(P)) u_edge (
    .clk         (clk),
    .p_valid     (p_valid),
    .p_pass      (p_pass),
    .p_last      (p_last),
    .p_step      (p_step),
    .p_index     (p_index),
    .step_en     (step_en),
    .step_early  (step_stage[0]),
    .step_final  (step_stage[4]),
    .sweep_pass  (sweep_pass),
    .sweep_last  (sweep_last),
    .sweep_start (sweep_start),
    .first_mn    (cell_m[15:0]),
    .first_bi    (cell_i[15:0]),
    .first_om    (oa_m[15:0]),
    .first_oi    (oa_i[15:0]),
    .bottom_row  (bottom_row),
    .s0_req      (s0_req),
    .s0_we       (s0_we),
    .s0_addr     (s0_addr),
    .s0_wdata    (s0_wdata),
    .s0_gnt      (s0_gnt),
    .s0_rdata    (s0_rdata),
    .s1_req      (s1_req),
    .s1_we       (s1_we),
    .s1_addr     (s1_addr),
    .s1_wdata    (s1_wdata),
    .s1_gnt      (s1_gnt),
    .s1_rdata    (s1_rdata)
  );

  // find row ends, F at 2t+5 from the E sums and B at 2t+9 after the last OB update
  logic       forward_end;
  logic       backward_end;
  logic [3:0] forward_pe;
  logic [3:0] backward_pe;
  logic [8:0] forward_offset;
  logic [8:0] backward_offset;

  assign forward_offset = step_stage[2] - 9'd255;
  assign backward_offset = step_stage[4] - 9'd255;
  assign forward_end = step_en[5] && sweep_pass == PASS_F && step_stage[2] >= 9'd255 && forward_offset < 9'(P);
  assign backward_end = step_en[9] && sweep_pass == PASS_B && step_stage[4] >= 9'd255 && backward_offset < 9'(P);
  assign forward_pe = forward_offset[3:0];
  assign backward_pe = 4'(P - 1) - backward_offset[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      rr_pe <= '0;
      rr_pass <= '0;
    end else begin
      rr_valid <= (forward_end && sweep_valid[forward_pe[$clog2(P)-1:0]]) || (backward_end && sweep_valid[backward_pe[$clog2(P)-1:0]]);
      if (forward_end || backward_end) begin
        rr_pe <= forward_end ? forward_pe : backward_pe;
        rr_pass <= sweep_pass;
      end
    end
  end

  // capture row result values
  always_ff @(posedge clk) begin
    if (forward_end)
      rr_e <= row_sum[forward_pe*16 +: 16];
    if (backward_end) begin
      rr_s <= row_sum[backward_pe*16 +: 16];
      rr_msum <= match_sum[backward_pe*24 +: 24];
      rr_ob <= best[backward_pe*16 +: 16];
      rr_entry <= best_node[backward_pe*8 +: 8] - 8'(backward_pe);
    end
  end

  // end the sweep one cycle after the last row result
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_end <= 1'b0;
    else
      sweep_end <= (step_en[6] && sweep_pass != PASS_B && step_stage[2] == 9'(LAST_STEP))
                || (step_en[10] && sweep_pass == PASS_B && step_stage[4] == 9'(LAST_STEP));
  end

  // send pointer words, one a B step, with the PE cells of 2t+8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_valid <= 1'b0;
      ptr_strip <= '0;
      ptr_diag <= '0;
    end else begin
      ptr_valid <= step_en[7] && sweep_pass == PASS_B;
      if (step_en[7]) begin
        ptr_strip <= sweep_strip;
        ptr_diag <= 9'(256 + P - 1) - step_stage[3];
      end
    end
  end

  // check the sweep gap in simulation
`ifndef SYNTHESIS
  int idle_cycles;
  bit reset_seen = 1'b0;

  // Arm the check once a reset has reached the lane, since registers start at random values before it
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_cycles <= 1000;
    else if (p_valid)
      idle_cycles <= 0;
    else if (idle_cycles < 1000)
      idle_cycles <= idle_cycles + 1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && sweep_start && idle_cycles < 9)
      $error("sweep started %0d cycles after the previous one", idle_cycles + 1);
  end
`endif

endmodule
