// Special states of one lane

module pdd_special
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic            clk,
  input  logic            rst_n,

  // batch start from the envelope header
  input  logic            start,
  input  logic [7:0]      length,

  // configuration
  input  logic [15:0]     cfg_tnn,
  input  logic [15:0]     cfg_tnb,
  input  logic [15:0]     cfg_tec,
  input  logic [15:0]     cfg_tej,
  input  logic [15:0]     cfg_tcc,
  input  logic [15:0]     cfg_tct,
  input  logic [15:0]     cfg_tjj,
  input  logic [15:0]     cfg_tjb,
  input  logic [15:0]     cfg_entry,
  input  logic [15:0]     cfg_flag_margin,
  input  logic [15:0]     cfg_flag_near,

  // node step
  input  logic            p_valid,
  input  logic [1:0]      p_pass,
  input  logic [4:0]      p_strip,
  input  logic [8:0]      p_step,
  input  logic            p_last,

  // row results
  input  logic            rr_valid,
  input  logic [3:0]      rr_pe,
  input  logic [1:0]      rr_pass,
  input  logic [15:0]     rr_e,
  input  logic [15:0]     rr_s,
  input  logic [23:0]     rr_msum,
  input  logic [15:0]     rr_ob,
  input  logic [7:0]      rr_entry,

  // row terms for the array
  output logic [P*16-1:0] row_be,
  output logic [P*16-1:0] row_bke,
  output logic [P*16-1:0] row_oeu,
  output logic [15:0]     total,

  // edge memory side port 0
  output logic            s0_req,
  output logic            s0_we,
  output logic [7:0]      s0_addr,
  output logic [127:0]    s0_wdata,
  input  logic            s0_gnt,
  input  logic [127:0]    s0_rdata,

  // posterior records
  output logic            rec_we,
  output logic [3:0]      rec_index,
  output logic [31:0]     rec_data,
  output logic            rec_flush,
  output logic [4:0]      rec_strip,
  input  logic            post_idle,

  // traceback
  output logic            tb_start,
  output logic [7:0]      tb_length,

  // status
  output logic            busy,
  output logic            flag
);

  localparam int PAIRS = P / 2;
  localparam int IW = $clog2(P);
  localparam int WW = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  // Record reloads, next-strip reads and the backward preparation start at this step of an R or B sweep,
  // well after the previous sweep's last row result.
  localparam logic [8:0] LATE_STEP = 9'd8;

  // The traceback starts this many cycles after the last step of the batch, once the pointer store has
  // written its last merged word.
  localparam int END_WAIT = 24;

  localparam logic [1:0] JOB_PAIR = 2'd0;
  localparam logic [1:0] JOB_TB = 2'd1;
  localparam logic [1:0] JOB_REC = 2'd2;
  localparam logic [1:0] JOB_BE = 2'd3;

  // Record words hold two rows and a traceback word one strip of eight positions.
  if (P != 8) begin : g_size_check
    $error("pdd_special lays out edge words for LANE_PES = 8");
  end

  // score arithmetic

  function automatic logic [15:0] sadd(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = $signed({a[15], a}) + $signed({b[15], b});
    if (a == MINF || b == MINF)
      return MINF;
    if (sum > 17'sd32767)
      return 16'h7fff;
    if (sum < -17'sd32767)
      return 16'h8001;
    return sum[15:0];
  endfunction

  function automatic logic [15:0] lin(input logic [15:0] x);
    logic [7:0]  n;
    logic [15:0] scale;
    n = 8'd0 - x[7:0];
    case (n[3:0])
      4'd0:    scale = 16'd65535;
      4'd1:    scale = 16'd62757;
      4'd2:    scale = 16'd60097;
      4'd3:    scale = 16'd57549;
      4'd4:    scale = 16'd55109;
      4'd5:    scale = 16'd52773;
      4'd6:    scale = 16'd50535;
      4'd7:    scale = 16'd48393;
      4'd8:    scale = 16'd46341;
      4'd9:    scale = 16'd44376;
      4'd10:   scale = 16'd42495;
      4'd11:   scale = 16'd40693;
      4'd12:   scale = 16'd38968;
      4'd13:   scale = 16'd37316;
      4'd14:   scale = 16'd35734;
      default: scale = 16'd34219;
    endcase
    if (x == MINF)
      return 16'd0;
    if (!x[15])
      return 16'hffff;
    if (x[15:8] != 8'hff || x[7:0] == 8'd0)
      return 16'd0;
    return scale >> n[7:4];
  endfunction

  // split post(f, b) so that f - T is formed a cycle ahead: bit 17 marks f and T finite
  function automatic logic [17:0] post_part(input logic [15:0] f, input logic [15:0] t);
    return {f != MINF && t != MINF, 17'($signed(f)) - 17'($signed(t))};
  endfunction

  function automatic logic [15:0] post(input logic [17:0] part, input logic [15:0] b);
    logic signed [17:0] sum;
    sum = 18'($signed(part[16:0])) + 18'($signed(b));
    if (!part[17] || b == MINF)
      return MINF;
    if (sum > 18'sd32767)
      return 16'h7fff;
    if (sum < -18'sd32767)
      return 16'h8001;
    return sum[15:0];
  endfunction

  function automatic logic [15:0] smax(input logic [15:0] a, input logic [15:0] b);
    return ($signed(a) >= $signed(b)) ? a : b;
  endfunction

  // rows and sweeps

  logic [7:0] env_length;

  function automatic logic row_live(input logic [4:0] strip, input int j, input logic [7:0] limit);
    return 9'(strip) * 9'(P) + 9'(j) < 9'(limit);
  endfunction

  function automatic logic row_end(input logic [4:0] strip, input logic [IW-1:0] j, input logic [7:0] limit);
    return 9'(strip) * 9'(P) + 9'(j) + 9'd1 == 9'(limit);
  endfunction

  always_ff @(posedge clk) begin
    if (start)
      env_length <= length;
  end

  // note each sweep's strip
  logic       step_first;
  logic       step_late;
  logic [4:0] f_strip;
  logic       f_last;
  logic [4:0] r_strip;
  logic [4:0] b_strip;

  assign step_first = p_valid && p_step == 9'd0;
  assign step_late = p_valid && p_step == LATE_STEP;

  always_ff @(posedge clk) begin
    if (step_first && p_pass == PASS_F) begin
      f_strip <= p_strip;
      f_last <= p_last;
    end
    if (step_first && p_pass == PASS_R)
      r_strip <= p_strip;
    if (step_first && p_pass == PASS_B)
      b_strip <= p_strip;
  end

  // row banks
  logic [15:0] rec_e [P];
  logic [15:0] rec_bu [P];
  logic [15:0] rec_bx [P];
  logic [15:0] be_term [P];
  logic [15:0] bke_term [P];
  logic [15:0] oeu_term;
  logic [10:0] tb_rec [P];

  // chains
  logic [15:0] j_chain;
  logic [15:0] c_chain;
  logic [15:0] n_row;
  logic [15:0] n_next;
  logic [15:0] nb_ahead;
  logic [15:0] total_score;
  logic [15:0] bc_chain;
  logic [15:0] bj_chain;
  logic [15:0] g_sum;
  logic [15:0] on_chain;
  logic [15:0] oj_chain;
  logic        ej_strip;

  // forward pipeline
  logic          f_in;
  logic          f1_valid;
  logic [IW-1:0] f1_pe;
  logic [15:0]   f1_ej;
  logic [15:0]   f1_ec;
  logic [15:0]   f1_jj;
  logic          f1_row_end;
  logic          f2_valid;
  logic [IW-1:0] f2_pe;
  logic [15:0]   f2_nb;
  logic          f2_row_end;
  logic          f2_bx;
  logic          f2_next;
  logic          f2_full;
  logic          f2_empty;

  // begin-score hand-over
  logic          ho_run;
  logic [IW-1:0] ho_pe;
  logic [15:0]   ho_jb;
  logic [4:0]    ho_strip;
  logic          ho_issue;
  logic          init_prime;
  logic          init_go;
  logic          n_ahead;

  // backward preparation
  logic          prep_run;
  logic [2:0]    prep_phase;
  logic [IW-1:0] prep_pe;
  logic [4:0]    prep_strip;
  logic          prep_live;
  logic          prep_end;

  // posterior pipeline
  logic          b_in;
  logic          q1_valid;
  logic [IW-1:0] q1_pe;
  logic [15:0]   q1_bb;
  logic [9:0]    q1_match;
  logic [15:0]   q1_ob;
  logic [7:0]    q1_entry;
  logic [15:0]   q1_bu;
  logic [15:0]   q1_bx;
  logic [17:0]   q1_begin_part;
  logic [17:0]   q1_end_part;
  logic [15:0]   q1_bke;
  logic          q2_valid;
  logic [IW-1:0] q2_pe;
  logic [9:0]    q2_match;
  logic [15:0]   q2_begin;
  logic [17:0]   q2_end_part;
  logic [15:0]   q2_bke;
  logic          q2_flag;
  logic          q3_valid;
  logic [IW-1:0] q3_pe;
  logic [9:0]    q3_match;
  logic [9:0]    q3_begin;
  logic [15:0]   q3_end;
  logic          q3_flag;
  logic          strip_done;

  // side port jobs
  logic [PAIRS-1:0] pair_pend;
  logic [PAIRS-1:0] rec_pend;
  logic [PAIRS-1:0] be_pend;
  logic             tb_pend;
  logic [4:0]       be_strip;
  logic [4:0]       tb_strip;
  logic [1:0]       job_kind;
  logic [WW-1:0]    job_word;
  logic             rd_valid;
  logic [1:0]       rd_kind;
  logic [WW-1:0]    rd_word;
  logic             be_low;
  logic             be_high;
  logic [31:0]      be_pair;
  logic [WW-1:0]    be_word;
  logic             be_hold;

  // shared adders

  // The transition adds serve the F rows and, during R, the backward preparation.
  logic [15:0] add_ej;
  logic [15:0] add_ec;
  logic [15:0] add_jj;
  logic [15:0] add_cc;
  logic [15:0] add_jb;
  logic [15:0] cc_source;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_C,
    OP_BX,
    OP_HO,
    OP_G,
    OP_BJ,
    OP_BE
  } op_t;

  op_t           x_op;
  logic [IW-1:0] x_pe;
  logic [15:0]   x_a;
  logic [15:0]   x_b;
  op_t           x_done;
  logic [IW-1:0] x_done_pe;
  logic [15:0]   x_sum;

  // C(i-1) is still in the result register when row i issues its C.
  assign cc_source = x_done == OP_C ? x_sum : c_chain;

  assign add_ej = sadd(prep_run ? bj_chain : rr_e, cfg_tej);
  assign add_ec = sadd(prep_run ? bc_chain : rr_e, cfg_tec);
  assign add_jj = sadd(prep_run ? bj_chain : j_chain, cfg_tjj);
  assign add_cc = sadd(prep_run ? bc_chain : cc_source, cfg_tcc);
  assign add_jb = sadd(prep_run ? g_sum : j_chain, cfg_tjb);

  // The N adds serve the rows and, between strips, the run ahead for the hand-over.
  logic [15:0] add_nn;
  logic [15:0] add_nb;

  // The rows select by their own valid bits, which keeps the hand-over decode off the adder path.
  logic n_rows;

  assign n_rows = f_in || f1_valid;
  assign add_nn = sadd(n_rows ? n_row : n_next, cfg_tnn);
  assign add_nb = sadd(n_rows ? n_row : n_next, cfg_tnb);

  // The entry add serves BB in B rows, the hand-over's begin terms in F and the next strip's reads in B.
  logic [15:0] entry_source;
  logic [15:0] add_entry;

  always_comb begin
    if (b_in)
      entry_source = rr_s;
    else if (x_done == OP_HO)
      entry_source = x_sum;
    else if (be_low)
      entry_source = be_pair[15:0];
    else
      entry_source = be_pair[31:16];
  end

  assign add_entry = sadd(entry_source, cfg_entry);

  // shared logsum

  // Every logsum but J's goes through one unit with registered operands and a registered result. A user
  // issues its operands in one cycle and reads the result two cycles later. F rows issue C and Bx in
  // alternate cycles, the hand-over follows the strip's last row, B rows issue G, and the preparation runs
  // during R, so no two users meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_op <= OP_NONE;
      x_done <= OP_NONE;
    end else begin
      x_done <= x_op;
      if (f1_valid)
        x_op <= OP_C;
      else if (f2_bx)
        x_op <= OP_BX;
      else if (ho_issue)
        x_op <= OP_HO;
      else if (q1_valid)
        x_op <= OP_G;
      else if (prep_run && prep_phase == 3'd0)
        x_op <= OP_BJ;
      else if (prep_run && prep_phase == 3'd3)
        x_op <= OP_BE;
      else
        x_op <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      x_a <= add_cc;
      x_b <= f1_ec;
    end else if (f2_bx) begin
      x_a <= f2_nb;
      x_b <= add_jb;
      x_pe <= f2_pe + 1'b1;
    end else if (ho_issue) begin
      x_a <= nb_ahead;
      x_b <= f2_full ? add_jb : ho_jb;
      x_pe <= f2_full ? '0 : ho_pe;
    end else if (q1_valid) begin
      x_a <= x_done == OP_G ? x_sum : g_sum;
      x_b <= q1_bb;
    end else if (prep_run && prep_phase == 3'd0) begin
      x_a <= prep_end ? MINF : add_jj;
      x_b <= (prep_pe == IW'(P - 1) && !prep_end) ? add_jb : MINF;
    end else if (prep_run && prep_phase == 3'd3) begin
      x_a <= add_ec;
      x_b <= add_ej;
      x_pe <= prep_pe;
    end
  end

  logic [15:0] x_logsum;

  pdd_logsum u_shared_logsum (.a(x_a), .b(x_b), .sum(x_logsum));

  always_ff @(posedge clk) begin
    if (x_op != OP_NONE) begin
      x_sum <= x_logsum;
      x_done_pe <= x_pe;
    end
  end

  // forward rows

  assign f_in = rr_valid && rr_pass == PASS_F;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      f1_valid <= f_in;
      f2_valid <= f1_valid;
    end
  end

  // take E in and form the J and C terms
  always_ff @(posedge clk) begin
    if (f_in) begin
      f1_pe <= IW'(rr_pe);
      f1_ej <= add_ej;
      f1_ec <= add_ec;
      f1_jj <= add_jj;
      f1_row_end <= row_end(f_strip, IW'(rr_pe), env_length);
    end else if (start) begin
      f1_ej <= MINF;
      f1_jj <= MINF;
    end
    if (f1_valid) begin
      f2_pe <= f1_pe;
      f2_nb <= add_nb;
      f2_row_end <= f1_row_end;
    end
  end

  // close J in its own logsum, C in the shared one, and step N
  // The header starts J at logsum(MINF, MINF) through the row path, so the J logsum has no reset mux.
  logic [15:0] j_logsum;

  pdd_logsum u_j_logsum (.a(f1_jj), .b(f1_ej), .sum(j_logsum));

  always_ff @(posedge clk) begin
    if (f1_valid || init_prime)
      j_chain <= j_logsum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      c_chain <= MINF;
      n_row <= 16'd0;
    end else begin
      if (x_done == OP_C)
        c_chain <= x_sum;
      if (f_in)
        n_row <= add_nn;
    end
  end

  always_ff @(posedge clk) begin
    total_score <= sadd(c_chain, cfg_tct);
  end

  assign total = total_score;

  // issue Bx of the next row, or the hand-over at the strip's last row
  // The next strip has live rows only when that last row is below L.
  assign f2_next = f2_valid && (f2_pe == IW'(P - 1) || f2_row_end) && !f_last;
  assign f2_full = f2_next && !f2_row_end;
  assign f2_empty = f2_next && f2_row_end;
  assign f2_bx = f2_valid && f2_pe != IW'(P - 1) && !f2_row_end;

  // begin-score hand-over

  // hand the next strip's begin scores over, one row a cycle
  // Row j's term is ready j + 5 cycles after the strip's last E, and PE j takes it first 2j + 1 cycles after
  // the next sweep's first step.
  assign ho_issue = f2_full || ho_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ho_run <= 1'b0;
      ho_pe <= '0;
    end else if (f2_full) begin
      ho_run <= 1'b1;
      ho_pe <= IW'(1);
    end else if (init_go) begin
      ho_run <= 1'b1;
      ho_pe <= '0;
    end else if (ho_run) begin
      ho_pe <= ho_pe + 1'b1;
      if (ho_pe == IW'(P - 1))
        ho_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_full) begin
      ho_jb <= add_jb;
      ho_strip <= f_strip + 5'd1;
    end else if (start) begin
      ho_jb <= MINF;
      ho_strip <= 5'd0;
    end
  end

  // step N one row ahead of the hand-over
  // Between hand-overs nb_ahead holds add(N, tNB) of the next strip's first row and n_next N of its second.
  // After the header one cycle forms them for strip 0, whose hand-over is made with J at MINF.
  assign n_ahead = ho_issue || init_prime;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_prime <= 1'b0;
      init_go <= 1'b0;
    end else begin
      init_prime <= start;
      init_go <= init_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      n_next <= 16'd0;
    end else if (n_ahead) begin
      n_next <= add_nn;
      nb_ahead <= add_nb;
    end
  end

  // row banks

  // keep E(i), Bu(i-1) and Bx(i-1) a row, from the chains in F and from the edge words in R
  // Rows past L keep stale values, since they give no results and their record halves are written as 0.
  // The hand-over rewrites Bu of row j at j + 5 cycles after the strip's last E, after the strip's last
  // record word has gone out on side port 0.
  logic ho_live;

  assign ho_live = row_live(ho_strip, int'(x_done_pe), env_length);

  always_ff @(posedge clk) begin
    if (f_in)
      rec_e[rr_pe[IW-1:0]] <= rr_e;

    if (x_done == OP_BX)
      rec_bx[x_done_pe] <= x_sum;

    if (x_done == OP_HO) begin
      rec_bu[x_done_pe] <= ho_live ? x_sum : MINF;
      if (x_done_pe == '0)
        rec_bx[0] <= x_sum;
    end

    if (rd_valid && rd_kind == JOB_REC) begin
      for (int half = 0; half < 2; half++) begin
        rec_e[2 * rd_word + half] <= s0_rdata[64 * half +: 16];
        rec_bu[2 * rd_word + half] <= s0_rdata[64 * half + 16 +: 16];
        rec_bx[2 * rd_word + half] <= s0_rdata[64 * half + 32 +: 16];
      end
    end
  end

  // set the begin terms of F and R, from the hand-over in F and from the next strip's records during B
  always_ff @(posedge clk) begin
    if (x_done == OP_HO)
      be_term[x_done_pe] <= ho_live ? add_entry : MINF;

    if (f2_empty || (step_late && p_pass == PASS_B)) begin
      for (int j = 0; j < P; j++)
        be_term[j] <= MINF;
    end

    if (be_low && row_live(be_strip, 2 * int'(be_word), env_length))
      be_term[2 * be_word] <= add_entry;

    if (be_high && row_live(be_strip, 2 * int'(be_word) + 1, env_length))
      be_term[2 * be_word + 1] <= add_entry;
  end

  // take a read's two Bu values, then add entry to one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_low <= 1'b0;
      be_high <= 1'b0;
    end else begin
      be_low <= rd_valid && rd_kind == JOB_BE;
      be_high <= be_low;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_kind == JOB_BE) begin
      be_pair <= {s0_rdata[64 + 16 +: 16], s0_rdata[16 +: 16]};
      be_word <= rd_word;
    end
  end

  for (genvar j = 0; j < P; j++) begin : g_terms
    assign row_be[16 * j +: 16] = be_term[j];
    assign row_bke[16 * j +: 16] = bke_term[j];
    assign row_oeu[16 * j +: 16] = oeu_term;
  end

  // backward preparation

  // run BC, BJ and BE down the strip while R runs, six cycles a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_run <= 1'b0;
      prep_phase <= '0;
      prep_pe <= '0;
    end else if (step_late && p_pass == PASS_R) begin
      prep_run <= 1'b1;
      prep_phase <= '0;
      prep_pe <= IW'(P - 1);
    end else if (prep_run) begin
      prep_phase <= prep_phase == 3'd5 ? 3'd0 : prep_phase + 3'd1;
      if (prep_phase == 3'd5) begin
        prep_pe <= prep_pe - 1'b1;
        if (prep_pe == '0)
          prep_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_late && p_pass == PASS_R)
      prep_strip <= p_strip;
  end

  assign prep_live = row_live(prep_strip, int'(prep_pe), env_length);
  assign prep_end = row_end(prep_strip, prep_pe, env_length);

  // start BC and BJ at row L, and take G of the strip below at the strip's last row
  always_ff @(posedge clk) begin
    if (prep_run && prep_phase == 3'd0) begin
      if (prep_end)
        bc_chain <= cfg_tct;
      else if (prep_live)
        bc_chain <= add_cc;
    end
    if (x_done == OP_BJ && prep_live)
      bj_chain <= x_sum;
    if (x_done == OP_BE)
      bke_term[x_done_pe] <= prep_live ? x_sum : MINF;
  end

  // take the OA end value of the strip
  always_ff @(posedge clk) begin
    if (step_late && p_pass == PASS_R) begin
      ej_strip <= $signed(oj_chain) > 0;
      oeu_term <= ($signed(oj_chain) > 0) ? oj_chain : 16'd0;
    end
  end

  // posteriors and OA chain

  assign b_in = rr_valid && rr_pass == PASS_B;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
    end else begin
      q1_valid <= b_in;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
    end
  end

  // form BB and the match sum, and take the row's forward terms
  always_ff @(posedge clk) begin
    if (b_in) begin
      q1_pe <= IW'(rr_pe);
      q1_bb <= add_entry;
      q1_match <= (rr_msum[23:16] != 8'd0) ? 10'd1023 : rr_msum[15:6];
      q1_ob <= rr_ob;
      q1_entry <= rr_entry;
      q1_bu <= rec_bu[rr_pe[IW-1:0]];
      q1_bx <= rec_bx[rr_pe[IW-1:0]];
      q1_begin_part <= post_part(rec_bu[rr_pe[IW-1:0]], total_score);
      q1_end_part <= post_part(rec_e[rr_pe[IW-1:0]], total_score);
      q1_bke <= bke_term[rr_pe[IW-1:0]];
    end
  end

  // One post and one lin serve the begin term in the first cycle and the end term in the next.
  logic [15:0] post_score;
  logic [15:0] lin_prob;

  assign post_score = q1_valid ? post(q1_begin_part, q1_bb) : post(q2_end_part, q2_bke);
  assign lin_prob = lin(q2_valid ? q2_begin : q3_end);

  // The flag compares in 19-bit integers with MINF as -32768, as the wide rule asks. A row is flagged where the
  // exact and used begin scores differ by at least the margin, either way, and the larger of them begins a domain
  // that carries nearly all of the path mass.
  logic signed [18:0] flag_gain;
  logic signed [18:0] flag_loss;
  logic signed [18:0] flag_mass_x;
  logic signed [18:0] flag_mass_u;
  logic signed [18:0] flag_floor;
  logic signed [18:0] flag_margin;

  assign flag_gain = 19'($signed(q1_bx)) - 19'($signed(q1_bu));
  assign flag_loss = 19'($signed(q1_bu)) - 19'($signed(q1_bx));
  assign flag_mass_x = 19'($signed(q1_bx)) + 19'($signed(q1_bb));
  assign flag_mass_u = 19'($signed(q1_bu)) + 19'($signed(q1_bb));
  assign flag_floor = 19'($signed(total_score)) - $signed({3'd0, cfg_flag_near});
  assign flag_margin = $signed({3'd0, cfg_flag_margin});

  always_ff @(posedge clk) begin
    if (q1_valid) begin
      q2_pe <= q1_pe;
      q2_match <= q1_match;
      q2_begin <= post_score;
      q2_end_part <= q1_end_part;
      q2_bke <= q1_bke;
      q2_flag <= q1_bx != MINF && q1_bb != MINF && total_score != MINF
                 && (flag_gain >= flag_margin && flag_mass_x >= flag_floor
                     || flag_loss >= flag_margin && flag_mass_u >= flag_floor);
    end
    if (q2_valid) begin
      q3_pe <= q2_pe;
      q3_match <= q2_match;
      q3_begin <= lin_prob[15:6];
      q3_end <= post_score;
      q3_flag <= q2_flag;
    end
  end

  // step G and the OA begin chain, one row at a time
  always_ff @(posedge clk) begin
    if (start) begin
      on_chain <= MINF;
      oj_chain <= 16'd0;
      g_sum <= MINF;
    end else begin
      if (step_first && p_pass == PASS_B)
        g_sum <= MINF;
      else if (x_done == OP_G)
        g_sum <= x_sum;
      if (q1_valid) begin
        on_chain <= smax(on_chain, q1_ob);
        oj_chain <= smax(oj_chain, q1_ob);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q1_valid)
      tb_rec[q1_pe] <= {ej_strip, $signed(q1_ob) > $signed(oj_chain), $signed(q1_ob) > $signed(on_chain),
                        q1_entry};
  end

  // hand each row's record to the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_we <= 1'b0;
      strip_done <= 1'b0;
      rec_flush <= 1'b0;
    end else begin
      rec_we <= q3_valid;
      strip_done <= q3_valid && q3_pe == '0;
      rec_flush <= strip_done;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      rec_index <= 4'(q3_pe);
      rec_data <= {1'b0, q3_flag, lin_prob[15:6], q3_begin, q3_match};
    end
  end

  assign rec_strip = b_strip;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      flag <= 1'b0;
    else if (q3_valid && q3_flag)
      flag <= 1'b1;
  end

  // side port 0

  // pick the next access, pair writes first, then the traceback word, then reads
  logic          job_any;
  logic [1:0]    next_kind;
  logic [WW-1:0] next_word;
  logic          job_take;

  always_comb begin
    job_any = 1'b0;
    next_kind = JOB_PAIR;
    next_word = '0;
    for (int w = PAIRS - 1; w >= 0; w--) begin
      if (be_pend[w] && !be_hold) begin
        job_any = 1'b1;
        next_kind = JOB_BE;
        next_word = WW'(w);
      end
    end
    for (int w = PAIRS - 1; w >= 0; w--) begin
      if (rec_pend[w]) begin
        job_any = 1'b1;
        next_kind = JOB_REC;
        next_word = WW'(w);
      end
    end
    if (tb_pend) begin
      job_any = 1'b1;
      next_kind = JOB_TB;
      next_word = '0;
    end
    for (int w = PAIRS - 1; w >= 0; w--) begin
      if (pair_pend[w]) begin
        job_any = 1'b1;
        next_kind = JOB_PAIR;
        next_word = WW'(w);
      end
    end
  end

  assign job_take = !s0_req || s0_gnt;

  // Begin-term reads go one at a time, since each takes the entry add for two cycles.
  assign be_hold = (s0_req && job_kind == JOB_BE) || rd_valid || be_low || be_high;

  // queue the accesses
  // A pair word goes out once both of its rows have E and Bx; the row at L closes its pair alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_pend <= '0;
      rec_pend <= '0;
      be_pend <= '0;
      tb_pend <= 1'b0;
      s0_req <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= s0_req && s0_gnt && !s0_we;

      if (job_take) begin
        s0_req <= job_any;
        if (job_any) begin
          case (next_kind)
            JOB_PAIR: pair_pend[next_word] <= 1'b0;
            JOB_TB:   tb_pend <= 1'b0;
            JOB_REC:  rec_pend[next_word] <= 1'b0;
            default:  be_pend[next_word] <= 1'b0;
          endcase
        end
      end

      if (f2_valid && (f2_pe[0] || f2_row_end))
        pair_pend[f2_pe[IW-1:1]] <= 1'b1;

      if (step_late && p_pass == PASS_R) begin
        for (int w = 0; w < PAIRS; w++)
          rec_pend[w] <= row_live(p_strip, 2 * w, env_length);
      end

      if (step_late && p_pass == PASS_B && p_strip != 5'd0) begin
        for (int w = 0; w < PAIRS; w++)
          be_pend[w] <= row_live(p_strip - 5'd1, 2 * w, env_length);
      end

      if (strip_done)
        tb_pend <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_late && p_pass == PASS_B)
      be_strip <= p_strip - 5'd1;
    if (strip_done)
      tb_strip <= b_strip;
  end

  always_ff @(posedge clk) begin
    if (job_take && job_any) begin
      job_kind <= next_kind;
      job_word <= next_word;
      s0_we <= next_kind == JOB_PAIR || next_kind == JOB_TB;
      case (next_kind)
        JOB_PAIR: s0_addr <= 8'(EDGE_ROW_BASE) + 8'(f_strip) * 8'(PAIRS) + 8'(next_word);
        JOB_TB:   s0_addr <= 8'(EDGE_REC_BASE) + 8'(tb_strip);
        JOB_REC:  s0_addr <= 8'(EDGE_ROW_BASE) + 8'(r_strip) * 8'(PAIRS) + 8'(next_word);
        default:  s0_addr <= 8'(EDGE_ROW_BASE) + 8'(be_strip) * 8'(PAIRS) + 8'(next_word);
      endcase
    end
    if (s0_req && s0_gnt) begin
      rd_kind <= job_kind;
      rd_word <= job_word;
    end
  end

  // assemble write words from the banks
  // Traceback positions past L keep stale values, since the walk ends at L.
  logic [127:0] pair_word;
  logic [127:0] tb_word;

  always_comb begin
    pair_word = '0;
    for (int half = 0; half < 2; half++) begin
      if (row_live(f_strip, 2 * int'(job_word) + half, env_length))
        pair_word[64 * half +: 48] = {rec_bx[2 * job_word + half], rec_bu[2 * job_word + half],
                                      rec_e[2 * job_word + half]};
    end
    for (int j = 0; j < P; j++)
      tb_word[16 * j +: 16] = {5'd0, tb_rec[j]};
  end

  assign s0_wdata = job_kind == JOB_TB ? tb_word : pair_word;

  // batch end

  logic batch_end;
  logic end_run;
  logic [5:0] end_count;
  logic end_seen;
  logic tb_written;
  logic batch_done;

  assign batch_end = p_valid && p_pass == PASS_B && p_strip == 5'd0 && p_step == 9'(SWEEP_STEPS - 1);

  // start the traceback once strip 0's records are written and the pointers have settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_run <= 1'b0;
      end_count <= '0;
      end_seen <= 1'b0;
      tb_written <= 1'b0;
      batch_done <= 1'b0;
      tb_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      tb_start <= 1'b0;
      if (start) begin
        end_run <= 1'b0;
        end_seen <= 1'b0;
        tb_written <= 1'b0;
        batch_done <= 1'b0;
        busy <= 1'b1;
      end else begin
        if (batch_end) begin
          end_run <= 1'b1;
          end_count <= '0;
        end else if (end_run) begin
          end_count <= end_count + 6'd1;
          if (end_count == 6'(END_WAIT - 1)) begin
            end_run <= 1'b0;
            end_seen <= 1'b1;
          end
        end

        if (s0_req && s0_gnt && job_kind == JOB_TB && tb_strip == 5'd0)
          tb_written <= 1'b1;

        if (end_seen && !batch_done && (tb_written || env_length == 8'd0)) begin
          batch_done <= 1'b1;
          tb_start <= env_length != 8'd0;
        end

        if (batch_done && post_idle && !s0_req)
          busy <= 1'b0;
      end
    end
  end

  assign tb_length = env_length;

endmodule
