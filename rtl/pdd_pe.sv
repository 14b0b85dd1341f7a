// Processing element

module pdd_pe
  import pdd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sweep control
  input  logic [8:0]  step_en,
  input  logic        sweep_start,
  input  logic        backward,
  input  logic        row_valid,
  input  logic        node_valid,

  // node fields of this PE's current node
  input  logic [79:0] trans,
  input  logic [31:0] trans_late,
  input  logic [15:0] emission,

  // row constants
  input  logic [15:0] row_be,
  input  logic [15:0] row_bke,
  input  logic [15:0] row_oeu,
  input  logic [15:0] total,

  // row above (F and R)
  input  logic [15:0] up_m,
  input  logic [15:0] up_i,
  input  logic [15:0] up_d,

  // row below (B)
  input  logic [15:0] down_mn,
  input  logic [15:0] down_bi,
  input  logic [15:0] down_om,
  input  logic [15:0] down_oi,

  // forward tile cell {I, M}
  input  logic [31:0] tile_cell,
  input  logic [7:0]  node_base,

  // cell outputs: M, I, D in F and R; Mn, BI, BD in B
  output logic [15:0] cell_m,
  output logic [15:0] cell_i,
  output logic [15:0] cell_d,
  output logic [15:0] oa_m,
  output logic [15:0] oa_i,
  output logic [3:0]  pointer,

  // row results
  output logic [15:0] row_sum,
  output logic [23:0] match_sum,
  output logic [15:0] best,
  output logic [7:0]  best_node
);

  // The cell of step t leaves the PE in cycles 2t+4 and 2t+5, counted from the
  // step's p_valid. In F the M chain starts at 2t from the neighbour's previous
  // node (add, logsum pair, logsum, emission) while I and D take two cycles from
  // 2t+2 (add, logsum). In B every input arrives at 2t+2, BI and BD leave at
  // 2t+4, BM at 2t+5 and Mn at 2t+6, one step after BI and BD, which is where the
  // row above reads it. The OA cell leaves at 2t+8.
  //
  // Four logsum units serve six logsums a step: the pair units also take the
  // join and the row sum, which fall in the other cycle of the step. The delete
  // add takes the emission the same way, and one posterior and one lin unit
  // serve I at 2t+4 and M at 2t+5.

  logic en_early;
  logic en_late;
  logic en_join;
  logic en_side;
  logic en_row;
  logic en_tile;
  logic en_post;
  logic en_prob;
  logic en_lin;
  logic en_sum;
  logic en_cand;
  logic en_cmp;
  logic en_oa;
  logic en_best;

  // resolve step enables by pass
  assign en_early = backward ? step_en[2] : step_en[0];
  assign en_late = step_en[2];
  assign en_join = backward ? step_en[4] : step_en[2];
  assign en_side = step_en[3];
  assign en_row = backward ? step_en[6] : step_en[4];
  assign en_tile = backward && step_en[3];
  assign en_post = backward && (step_en[4] || step_en[5]);
  assign en_prob = backward && step_en[5];
  assign en_cand = backward && step_en[5];
  assign en_lin = backward && step_en[6];
  assign en_cmp = backward && step_en[6];
  assign en_sum = backward && step_en[7];
  assign en_oa = backward && step_en[7];
  assign en_best = backward && step_en[8];

  // Register operand selects a cycle ahead, each PE with its own copies,
  // so no mux in front of an adder or logsum waits for the shared decode.
  // The registered pass lags the shared one only in a sweep's first p_valid
  // cycle, where the early adds are forced to MINF instead.
  (* keep *) logic backward_add;
  (* keep *) logic backward_pair;
  (* keep *) logic pair_x_sel;
  (* keep *) logic pair_y_sel;
  (* keep *) logic match_sel;
  (* keep *) logic post_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_add <= 1'b0;
      backward_pair <= 1'b0;
      pair_x_sel <= 1'b0;
      pair_y_sel <= 1'b0;
      match_sel <= 1'b0;
      post_sel <= 1'b0;
    end else begin
      backward_add <= backward;
      backward_pair <= backward;
      pair_x_sel <= backward ? step_en[2] : step_en[0];
      pair_y_sel <= backward ? step_en[2] : step_en[0];
      match_sel <= backward ? step_en[4] : step_en[2];
      post_sel <= step_en[3];
    end
  end

  // carry node validity along the stages
  logic valid_side;
  logic valid_post;
  logic valid_oa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_side <= 1'b0;
      valid_post <= 1'b0;
      valid_oa <= 1'b0;
    end else begin
      if (step_en[2])
        valid_side <= node_valid && row_valid;
      if (step_en[4])
        valid_post <= valid_side;
      if (step_en[6])
        valid_oa <= valid_post;
    end
  end

  // take the neighbour in the sweep direction
  logic [15:0] near_m;
  logic [15:0] near_i;

  assign near_m = backward_add ? down_mn : up_m;
  assign near_i = backward_add ? down_bi : up_i;

  // split transitions, ordered by use
  logic [15:0] t0;
  logic [15:0] t1;
  logic [15:0] t2;
  logic [15:0] t3;
  logic [15:0] t4;
  logic [15:0] t5;
  logic [15:0] t6;

  assign t0 = trans[15:0];
  assign t1 = trans[31:16];
  assign t2 = trans[47:32];
  assign t3 = trans[63:48];
  assign t4 = trans[79:64];
  assign t5 = trans_late[15:0];
  assign t6 = trans_late[31:16];

  // add transitions
  logic [15:0] add_mm;
  logic [15:0] add_ij;
  logic [15:0] add_dj;
  logic [15:0] add_mx;
  logic [15:0] add_ii;
  logic [15:0] add_my;
  logic [15:0] add_dd;
  logic [15:0] add_mm_q;
  logic [15:0] add_ij_q;
  logic [15:0] add_dj_q;
  logic [15:0] add_mx_q;
  logic [15:0] add_ii_q;
  logic [15:0] add_my_q;
  logic [15:0] add_dd_q;
  logic [15:0] joined_q;

  pdd_sat_add u_add_mm (.a(near_m), .b(t0), .sum(add_mm));
  pdd_sat_add u_add_ij (.a(near_i), .b(t1), .sum(add_ij));
  pdd_sat_add u_add_dj (.a(backward_add ? cell_d : up_d), .b(t2), .sum(add_dj));
  pdd_sat_add u_add_mx (.a(near_m), .b(t3), .sum(add_mx));
  pdd_sat_add u_add_ii (.a(near_i), .b(t4), .sum(add_ii));
  pdd_sat_add u_add_my (.a(backward_add ? near_m : cell_m), .b(t5), .sum(add_my));
  pdd_sat_add u_add_dd (.a(match_sel ? joined_q : cell_d), .b(match_sel ? emission : t6), .sum(add_dd));

  // The first step of F and R always adds to the MINF row above.
  always_ff @(posedge clk) begin
    if (en_early) begin
      add_mm_q <= sweep_start ? MINF : add_mm;
      add_ij_q <= sweep_start ? MINF : add_ij;
      add_dj_q <= sweep_start ? MINF : add_dj;
    end
    if (en_late) begin
      add_mx_q <= add_mx;
      add_ii_q <= add_ii;
      add_my_q <= add_my;
      add_dd_q <= add_dd;
    end
  end

  // sum the match-state terms, with the join and the row sum in the pair units
  logic [15:0] pair_x;
  logic [15:0] pair_y;
  logic [15:0] pair_x_q;
  logic [15:0] pair_y_q;
  logic [15:0] unit_x_a;
  logic [15:0] unit_x_b;
  logic [15:0] unit_y_a;
  logic [15:0] unit_y_b;

  assign unit_x_a = pair_x_sel ? add_mm_q : pair_x_q;
  assign unit_x_b = !pair_x_sel ? pair_y_q : backward_pair ? row_bke : add_ij_q;
  assign unit_y_a = pair_y_sel ? add_dj_q : row_sum;
  assign unit_y_b = !pair_y_sel ? cell_m : backward_pair ? add_ij_q : row_be;

  pdd_logsum u_pair_x (.a(unit_x_a), .b(unit_x_b), .sum(pair_x));
  pdd_logsum u_pair_y (.a(unit_y_a), .b(unit_y_b), .sum(pair_y));

  always_ff @(posedge clk) begin
    if (pair_x_sel) begin
      pair_x_q <= pair_x;
      pair_y_q <= pair_y;
    end
    if (en_join)
      joined_q <= pair_x;
  end

  // sum insert and delete terms
  logic [15:0] side_i;
  logic [15:0] side_d;

  pdd_logsum u_side_i (.a(add_mx_q), .b(add_ii_q), .sum(side_i));
  pdd_logsum u_side_d (.a(add_my_q), .b(add_dd_q), .sum(side_d));

  // register cells, cleared at the sweep start for the row's first node
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      cell_m <= MINF;
      cell_i <= MINF;
      cell_d <= MINF;
    end else begin
      if (match_sel)
        cell_m <= (backward_pair ? valid_post : valid_side) ? add_dd : MINF;
      if (en_side) begin
        cell_i <= valid_side ? side_i : MINF;
        cell_d <= valid_side ? side_d : MINF;
      end
    end
  end

  // accumulate E in F and S in B
  always_ff @(posedge clk) begin
    if (sweep_start)
      row_sum <= MINF;
    else if (en_row)
      row_sum <= pair_y;
  end

  // capture forward tile cell
  logic [15:0] forward_m;
  logic [15:0] forward_i;

  always_ff @(posedge clk) begin
    if (en_tile) begin
      forward_m <= tile_cell[15:0];
      forward_i <= tile_cell[31:16];
    end
  end

  // convert posteriors, I in the first cycle and M in the second
  logic        first_post;
  logic [15:0] post;
  logic [15:0] post_q;
  logic [15:0] lin;
  logic [15:0] lin_m_q;
  logic [7:0]  prob_i_q;

  assign first_post = post_sel;

  pdd_post u_post (
    .forward  (first_post ? forward_i : forward_m),
    .backward (first_post ? cell_i : joined_q),
    .total    (total),
    .score    (post)
  );

  always_ff @(posedge clk) begin
    if (en_post)
      post_q <= post;
  end

  pdd_lin u_lin (.score(post_q), .prob(lin));

  always_ff @(posedge clk) begin
    if (en_prob)
      prob_i_q <= lin[15:8];
    if (en_lin)
      lin_m_q <= lin;
  end

  // sum match posteriors over real cells only, since tile lanes of absent cells hold stale scores
  // The carry into the high byte is added one cycle later, which is before the
  // next posterior arrives and before the row result reads the sum.
  logic [16:0] match_low_next;
  logic [15:0] match_low;
  logic [7:0]  match_high;
  logic        match_carry;

  assign match_low_next = {1'b0, match_low} + {1'b0, lin_m_q};
  assign match_sum = {match_high, match_low};

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      match_low <= 16'd0;
      match_high <= 8'd0;
      match_carry <= 1'b0;
    end else begin
      match_carry <= 1'b0;
      if (en_sum && valid_oa) begin
        match_low <= match_low_next[15:0];
        match_carry <= match_low_next[16];
      end
      if (match_carry)
        match_high <= match_high + 8'd1;
    end
  end

  // compare OA candidates: M from the row below one step earlier, then I, D and the end
  logic [15:0] oa_d;
  logic [15:0] cand_m;
  logic        take_i;
  logic        take_e;
  logic        take_d;
  logic [15:0] best_mi;
  logic [15:0] best_de;
  logic [15:0] next_d;

  always_ff @(posedge clk) begin
    if (en_cand)
      cand_m <= down_om;
  end

  always_ff @(posedge clk) begin
    if (en_cmp) begin
      take_i <= $signed(down_oi) > $signed(cand_m);
      take_e <= $signed(row_oeu) >= $signed(oa_d);
      take_d <= $signed(oa_d) > $signed(cand_m);
      best_mi <= ($signed(down_oi) > $signed(cand_m)) ? down_oi : cand_m;
      best_de <= ($signed(row_oeu) >= $signed(oa_d)) ? row_oeu : oa_d;
      next_d <= ($signed(oa_d) > $signed(cand_m)) ? oa_d : cand_m;
    end
  end

  // pick the OA cell, the end winning ties, then M, I and D in that order
  logic        take_de;
  logic [15:0] best_all;
  logic [1:0]  pointer_m;

  assign take_de = ($signed(best_de) > $signed(best_mi)) || (take_e && best_de == best_mi);
  assign best_all = take_de ? best_de : best_mi;
  assign pointer_m = take_de ? {1'b1, take_e} : {1'b0, take_i};

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      oa_m <= MINF;
      oa_d <= MINF;
    end else if (en_oa) begin
      if (valid_oa) begin
        oa_m <= (best_all == MINF) ? MINF : best_all + {8'd0, lin_m_q[15:8]};
        oa_i <= (best_mi == MINF) ? MINF : best_mi + {8'd0, prob_i_q};
        oa_d <= next_d;
        pointer <= {take_d, take_i, pointer_m};
      end else begin
        oa_m <= MINF;
        oa_i <= MINF;
        oa_d <= MINF;
        pointer <= 4'd0;
      end
    end
  end

  // keep the row's OB and its first node
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      best <= MINF;
      best_node <= 8'd0;
    end else if (en_best && $signed(oa_m) >= $signed(best)) begin
      best <= oa_m;
      best_node <= node_base;
    end
  end

endmodule
