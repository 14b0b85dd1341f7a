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

  localparam int P = LANE_PES;

  // Scan chains are stitched at synthesis, so the RTL ties the outputs.
  assign scan_out = '0;

  // register the reset
  logic lane_rst_n;

  always_ff @(posedge clk)
    lane_rst_n <= rst_n;

  // register the profile pins
  logic         p_valid;
  logic [1:0]   p_pass;
  logic [4:0]   p_strip;
  logic [8:0]   p_step;
  logic [7:0]   p_index;
  logic [431:0] p_node;
  logic         p_last;

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      p_valid <= 1'b0;
    else
      p_valid <= prof_valid;
  end

  always_ff @(posedge clk) begin
    if (prof_valid) begin
      p_pass <= prof_pass;
      p_strip <= prof_strip;
      p_step <= prof_step;
      p_index <= prof_index;
      p_node <= prof_node;
      p_last <= prof_last;
    end
  end

  // register the envelope pins
  logic        word_pin_valid;
  logic        word_first;
  logic [63:0] word_data;
  logic        ready_shown;
  logic        word_valid;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      word_pin_valid <= 1'b0;
      env_ready <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      word_pin_valid <= env_valid;
      env_ready <= 1'b1;
      ready_shown <= env_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (env_valid) begin
      word_first <= env_first;
      word_data <= env_data;
    end
  end

  // A word moved at the pins when the lane showed ready in that cycle.
  assign word_valid = word_pin_valid && ready_shown;

  // register the configuration pins
  logic [8:0]  nodes;
  logic [15:0] tnn;
  logic [15:0] tnb;
  logic [15:0] tec;
  logic [15:0] tej;
  logic [15:0] tcc;
  logic [15:0] tct;
  logic [15:0] tjj;
  logic [15:0] tjb;
  logic [15:0] entry;
  logic [15:0] flag_margin;
  logic [15:0] flag_near;

  always_ff @(posedge clk) begin
    nodes <= cfg_nodes;
    tnn <= cfg_tnn;
    tnb <= cfg_tnb;
    tec <= cfg_tec;
    tej <= cfg_tej;
    tcc <= cfg_tcc;
    tct <= cfg_tct;
    tjj <= cfg_tjj;
    tjb <= cfg_tjb;
    entry <= cfg_entry;
    flag_margin <= cfg_flag_margin;
    flag_near <= cfg_flag_near;
  end

  // register the ready pins
  logic post_ready_seen;
  logic aln_ready_seen;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      post_ready_seen <= 1'b0;
      aln_ready_seen <= 1'b0;
    end else begin
      post_ready_seen <= post_ready;
      aln_ready_seen <= aln_ready;
    end
  end

  // residues
  logic [P*5-1:0] strip_res;
  logic [P-1:0]   strip_valid;
  logic [7:0]     length;

  pdd_residue_store #(.P(P)) u_residues (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_data   (word_data),
    .strip       (p_strip),
    .strip_res   (strip_res),
    .strip_valid (strip_valid),
    .length      (length)
  );

  // array, checkpoints and edge memory
  logic [P*16-1:0] row_be;
  logic [P*16-1:0] row_bke;
  logic [P*16-1:0] row_oeu;
  logic [15:0]     total;
  logic            s0_req;
  logic            s0_we;
  logic [7:0]      s0_addr;
  logic [127:0]    s0_wdata;
  logic            s0_gnt;
  logic [127:0]    s0_rdata;
  logic            s1_req;
  logic            s1_we;
  logic [7:0]      s1_addr;
  logic [127:0]    s1_wdata;
  logic            s1_gnt;
  logic [127:0]    s1_rdata;
  logic            rr_valid;
  logic [3:0]      rr_pe;
  logic [1:0]      rr_pass;
  logic [15:0]     rr_e;
  logic [15:0]     rr_s;
  logic [23:0]     rr_msum;
  logic [15:0]     rr_ob;
  logic [7:0]      rr_entry;
  logic            sweep_end;
  logic            ptr_valid;
  logic [4:0]      ptr_strip;
  logic [8:0]      ptr_diag;
  logic [4*P-1:0]  ptr_bits;

  pdd_lane_core u_core (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .p_valid     (p_valid),
    .p_pass      (p_pass),
    .p_strip     (p_strip),
    .p_step      (p_step),
    .p_index     (p_index),
    .p_node      (p_node),
    .p_last      (p_last),
    .cfg_nodes   (nodes),
    .strip_res   (strip_res),
    .strip_valid (strip_valid),
    .row_be      (row_be),
    .row_bke     (row_bke),
    .row_oeu     (row_oeu),
    .total       (total),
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
    .s1_rdata    (s1_rdata),
    .rr_valid    (rr_valid),
    .rr_pe       (rr_pe),
    .rr_pass     (rr_pass),
    .rr_e        (rr_e),
    .rr_s        (rr_s),
    .rr_msum     (rr_msum),
    .rr_ob       (rr_ob),
    .rr_entry    (rr_entry),
    .sweep_end   (sweep_end),
    .ptr_valid   (ptr_valid),
    .ptr_strip   (ptr_strip),
    .ptr_diag    (ptr_diag),
    .ptr_bits    (ptr_bits)
  );

  // special states
  logic        rec_we;
  logic [3:0]  rec_index;
  logic [31:0] rec_data;
  logic        rec_flush;
  logic [4:0]  rec_strip;
  logic        post_idle;
  logic        tb_start;
  logic [7:0]  tb_length;
  logic        busy;
  logic        flag;

  pdd_special #(.P(P)) u_special (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .start           (word_valid && word_first),
    .length          (word_data[7:0]),
    .cfg_tnn         (tnn),
    .cfg_tnb         (tnb),
    .cfg_tec         (tec),
    .cfg_tej         (tej),
    .cfg_tcc         (tcc),
    .cfg_tct         (tct),
    .cfg_tjj         (tjj),
    .cfg_tjb         (tjb),
    .cfg_entry       (entry),
    .cfg_flag_margin (flag_margin),
    .cfg_flag_near   (flag_near),
    .p_valid         (p_valid),
    .p_pass          (p_pass),
    .p_strip         (p_strip),
    .p_step          (p_step),
    .p_last          (p_last),
    .rr_valid        (rr_valid),
    .rr_pe           (rr_pe),
    .rr_pass         (rr_pass),
    .rr_e            (rr_e),
    .rr_s            (rr_s),
    .rr_msum         (rr_msum),
    .rr_ob           (rr_ob),
    .rr_entry        (rr_entry),
    .row_be          (row_be),
    .row_bke         (row_bke),
    .row_oeu         (row_oeu),
    .total           (total),
    .s0_req          (s0_req),
    .s0_we           (s0_we),
    .s0_addr         (s0_addr),
    .s0_wdata        (s0_wdata),
    .s0_gnt          (s0_gnt),
    .s0_rdata        (s0_rdata),
    .rec_we          (rec_we),
    .rec_index       (rec_index),
    .rec_data        (rec_data),
    .rec_flush       (rec_flush),
    .rec_strip       (rec_strip),
    .post_idle       (post_idle),
    .tb_start        (tb_start),
    .tb_length       (tb_length),
    .busy            (busy),
    .flag            (flag)
  );

  // posterior records
  pdd_post_out #(.P(P)) u_post (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .rec_we     (rec_we),
    .rec_index  (rec_index),
    .rec_data   (rec_data),
    .rec_flush  (rec_flush),
    .rec_strip  (rec_strip),
    .length     (length),
    .post_valid (post_valid),
    .post_addr  (post_addr),
    .post_data  (post_data),
    .post_ready (post_ready_seen),
    .idle       (post_idle)
  );

  // pointers and traceback
  logic         tb_ce;
  logic [9:0]   tb_addr;
  logic [127:0] tb_rdata;
  logic         walk_busy;
  logic         walk_valid;
  logic [15:0]  walk_data;
  logic         walk_last;
  logic         walk_ready;

  pdd_ptr_store u_pointers (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .ptr_valid (ptr_valid),
    .ptr_strip (ptr_strip),
    .ptr_diag  (ptr_diag),
    .ptr_bits  (ptr_bits),
    .tb_ce     (tb_ce),
    .tb_addr   (tb_addr),
    .tb_rdata  (tb_rdata)
  );

  pdd_traceback u_traceback (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .start     (tb_start),
    .length    (tb_length),
    .nodes     (nodes),
    .busy      (walk_busy),
    .tb_ce     (tb_ce),
    .tb_addr   (tb_addr),
    .tb_rdata  (tb_rdata),
    .s1_req    (s1_req),
    .s1_we     (s1_we),
    .s1_addr   (s1_addr),
    .s1_wdata  (s1_wdata),
    .s1_gnt    (s1_gnt),
    .s1_rdata  (s1_rdata),
    .aln_valid (walk_valid),
    .aln_data  (walk_data),
    .aln_last  (walk_last),
    .aln_ready (walk_ready)
  );

  // hold one alignment entry at the pins
  // An entry is shown for one cycle and shown again only if the registered ready says it was not taken.
  logic aln_held;
  logic aln_check;
  logic aln_taken;

  assign aln_taken = aln_check && aln_ready_seen;
  assign walk_ready = !aln_held || aln_taken;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      aln_held <= 1'b0;
      aln_valid <= 1'b0;
      aln_check <= 1'b0;
    end else begin
      aln_check <= aln_valid;
      if (walk_valid && walk_ready) begin
        aln_held <= 1'b1;
        aln_valid <= 1'b1;
      end else if (aln_taken) begin
        aln_held <= 1'b0;
        aln_valid <= 1'b0;
      end else begin
        aln_valid <= aln_check;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid && walk_ready) begin
      aln_data <= walk_data;
      aln_last <= walk_last;
    end
  end

  // register the status pins
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stat_busy <= 1'b0;
      stat_tb_busy <= 1'b0;
    end else begin
      stat_busy <= busy;
      stat_tb_busy <= walk_busy || aln_held;
    end
  end

  always_ff @(posedge clk) begin
    stat_total <= total;
    stat_flag <= flag;
  end

endmodule
