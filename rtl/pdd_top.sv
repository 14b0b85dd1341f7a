// Wollongong-PDD block top

module pdd_top
  import pdd_pkg::*;
(
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         clk
);

  // resets
  logic       top_rst_n;
  logic       port_rst_n;
  logic [3:0] lane_rst_n;
  logic       port_open;

  pdd_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .port_rst_n (port_rst_n),
    .lane_rst_n (lane_rst_n),
    .port_open  (port_open)
  );

  // ingress
  logic              drained;
  logic              queue_write;
  logic [63:0]       queue_data;
  logic              queue_write_ready;
  logic              queue_commit;
  logic              queue_rollback;
  logic              queue_room;
  logic              profile_write;
  logic [1:0]        profile_beat;
  logic [7:0]        profile_addr;
  logic [127:0]      profile_data;
  logic              profile_valid;
  logic [8:0]        cfg_nodes;
  logic [12:0][15:0] cfg_regs;
  logic              cfg_load;

  pdd_ingress u_ingress (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .port_rst_n        (port_rst_n),
    .port_open         (port_open),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .drained           (drained),
    .queue_write       (queue_write),
    .queue_data        (queue_data),
    .queue_write_ready (queue_write_ready),
    .queue_commit      (queue_commit),
    .queue_rollback    (queue_rollback),
    .queue_room        (queue_room),
    .profile_write     (profile_write),
    .profile_beat      (profile_beat),
    .profile_addr      (profile_addr),
    .profile_data      (profile_data),
    .profile_valid     (profile_valid),
    .cfg_nodes         (cfg_nodes),
    .cfg_regs          (cfg_regs),
    .cfg_load          (cfg_load)
  );

  // envelope queue
  logic        queue_read;
  logic [7:0]  queue_read_addr;
  logic [63:0] queue_read_data;
  logic        queue_release;
  logic [8:0]  queue_release_head;
  logic [2:0]  queue_release_count;
  logic [8:0]  queue_head;
  logic [7:0]  queue_envelopes;
  logic        queue_empty;

  pdd_env_queue u_queue (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .write         (queue_write),
    .write_data    (queue_data),
    .write_ready   (queue_write_ready),
    .commit        (queue_commit),
    .rollback      (queue_rollback),
    .room          (queue_room),
    .read          (queue_read),
    .read_addr     (queue_read_addr),
    .read_data     (queue_read_data),
    .release_valid (queue_release),
    .release_head  (queue_release_head),
    .release_count (queue_release_count),
    .head          (queue_head),
    .envelopes     (queue_envelopes),
    .empty         (queue_empty)
  );

  // profile store
  logic              node_read;
  logic [7:0]        node_addr;
  logic [NODE_W-1:0] node;
  logic              node_valid;

  pdd_profile_store u_profile (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .write      (profile_write),
    .write_beat (profile_beat),
    .write_addr (profile_addr),
    .write_data (profile_data),
    .read       (node_read),
    .read_addr  (node_addr),
    .node       (node),
    .node_valid (node_valid)
  );

  // lane boundary signals
  logic [3:0]        env_push;
  logic              env_push_first;
  logic [63:0]       env_push_data;
  logic [3:0]        env_taken;
  logic [3:0]        post_held;
  logic [3:0][5:0]   post_held_addr;
  logic [3:0][63:0]  post_held_data;
  logic [3:0]        post_take;
  logic [3:0]        aln_held;
  logic [3:0][15:0]  aln_held_data;
  logic [3:0]        aln_held_last;
  logic [3:0]        aln_take;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_tb_busy;
  logic [3:0][15:0]  lane_total;
  logic [3:0]        lane_flag;

  // dispatcher and sequencer
  logic             seq_start;
  logic [4:0]       seq_last_strip;
  logic             seq_done;
  logic             seq_idle;
  logic             seq_hold;
  logic             post_idle;
  logic             job_free;
  logic             job_valid;
  logic             job_error;
  logic [3:0]       job_used;
  logic [3:0][15:0] job_id;
  logic [3:0][7:0]  job_length;
  logic [3:0][15:0] job_total;
  logic [3:0]       job_flag;
  logic             dispatch_idle;

  pdd_dispatcher u_dispatch (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .profile_valid       (profile_valid),
    .queue_head          (queue_head),
    .queue_envelopes     (queue_envelopes),
    .queue_read          (queue_read),
    .queue_read_addr     (queue_read_addr),
    .queue_read_data     (queue_read_data),
    .queue_release       (queue_release),
    .queue_release_head  (queue_release_head),
    .queue_release_count (queue_release_count),
    .env_push            (env_push),
    .env_push_first      (env_push_first),
    .env_push_data       (env_push_data),
    .env_taken           (env_taken),
    .lane_busy           (lane_busy),
    .lane_total          (lane_total),
    .lane_flag           (lane_flag),
    .post_idle           (post_idle),
    .seq_start           (seq_start),
    .seq_last_strip      (seq_last_strip),
    .seq_done            (seq_done),
    .job_free            (job_free),
    .job_valid           (job_valid),
    .job_error           (job_error),
    .job_used            (job_used),
    .job_id              (job_id),
    .job_length          (job_length),
    .job_total           (job_total),
    .job_flag            (job_flag),
    .idle                (dispatch_idle)
  );

  logic       step_valid;
  logic [1:0] step_pass;
  logic [4:0] step_strip;
  logic [8:0] step_number;
  logic [7:0] step_node;
  logic       step_last;

  pdd_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .start       (seq_start),
    .last_strip  (seq_last_strip),
    .hold        (seq_hold),
    .done        (seq_done),
    .idle        (seq_idle),
    .node_read   (node_read),
    .node_addr   (node_addr),
    .step_valid  (step_valid),
    .step_pass   (step_pass),
    .step_strip  (step_strip),
    .step_number (step_number),
    .step_node   (step_node),
    .step_last   (step_last)
  );

  // lanes and their boundary registers
  logic [3:0]              prof_valid;
  logic [3:0][1:0]         prof_pass;
  logic [3:0][4:0]         prof_strip;
  logic [3:0][8:0]         prof_step;
  logic [3:0][7:0]         prof_index;
  logic [3:0][NODE_W-1:0]  prof_node;
  logic [3:0]              prof_last;
  logic [3:0]              env_valid;
  logic [3:0]              env_first;
  logic [3:0][63:0]        env_data;
  logic [3:0]              env_ready;
  logic [3:0][8:0]         lane_nodes;
  logic [3:0][10:0][15:0]  lane_scores;
  logic [3:0]              post_valid;
  logic [3:0][5:0]         post_addr;
  logic [3:0][63:0]        post_data;
  logic [3:0]              post_ready;
  logic [3:0]              aln_valid;
  logic [3:0][15:0]        aln_data;
  logic [3:0]              aln_last;
  logic [3:0]              aln_ready;
  logic [3:0]              stat_busy;
  logic [3:0]              stat_tb_busy;
  logic [3:0][15:0]        stat_total;
  logic [3:0]              stat_flag;

  for (genvar n = 0; n < 4; n++) begin : g_drive
    pdd_lane_drive u_drive (
      .clk            (clk),
      .rst_n          (top_rst_n),
      .step_valid     (step_valid),
      .step_pass      (step_pass),
      .step_strip     (step_strip),
      .step_number    (step_number),
      .step_node      (step_node),
      .step_last      (step_last),
      .node_load      (node_valid),
      .node           (node),
      .cfg_load       (cfg_load),
      .cfg_nodes_in   (cfg_nodes),
      .cfg_scores_in  (cfg_regs[10:0]),
      .env_push       (env_push[n]),
      .env_push_first (env_push_first),
      .env_push_data  (env_push_data),
      .env_taken      (env_taken[n]),
      .post_held      (post_held[n]),
      .post_held_addr (post_held_addr[n]),
      .post_held_data (post_held_data[n]),
      .post_take      (post_take[n]),
      .aln_held       (aln_held[n]),
      .aln_held_data  (aln_held_data[n]),
      .aln_held_last  (aln_held_last[n]),
      .aln_take       (aln_take[n]),
      .busy           (lane_busy[n]),
      .tb_busy        (lane_tb_busy[n]),
      .total          (lane_total[n]),
      .flag           (lane_flag[n]),
      .prof_valid     (prof_valid[n]),
      .prof_pass      (prof_pass[n]),
      .prof_strip     (prof_strip[n]),
      .prof_step      (prof_step[n]),
      .prof_index     (prof_index[n]),
      .prof_node      (prof_node[n]),
      .prof_last      (prof_last[n]),
      .env_valid      (env_valid[n]),
      .env_first      (env_first[n]),
      .env_data       (env_data[n]),
      .env_ready      (env_ready[n]),
      .cfg_nodes      (lane_nodes[n]),
      .cfg_scores     (lane_scores[n]),
      .post_valid     (post_valid[n]),
      .post_addr      (post_addr[n]),
      .post_data      (post_data[n]),
      .post_ready     (post_ready[n]),
      .aln_valid      (aln_valid[n]),
      .aln_data       (aln_data[n]),
      .aln_last       (aln_last[n]),
      .aln_ready      (aln_ready[n]),
      .stat_busy      (stat_busy[n]),
      .stat_tb_busy   (stat_tb_busy[n]),
      .stat_total     (stat_total[n]),
      .stat_flag      (stat_flag[n])
    );
  end

  pdd_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .prof_valid      (prof_valid[0]),
    .prof_pass       (prof_pass[0]),
    .prof_strip      (prof_strip[0]),
    .prof_step       (prof_step[0]),
    .prof_index      (prof_index[0]),
    .prof_node       (prof_node[0]),
    .prof_last       (prof_last[0]),
    .env_valid       (env_valid[0]),
    .env_first       (env_first[0]),
    .env_data        (env_data[0]),
    .env_ready       (env_ready[0]),
    .cfg_nodes       (lane_nodes[0]),
    .cfg_tnn         (lane_scores[0][0]),
    .cfg_tnb         (lane_scores[0][1]),
    .cfg_tec         (lane_scores[0][2]),
    .cfg_tej         (lane_scores[0][3]),
    .cfg_tcc         (lane_scores[0][4]),
    .cfg_tct         (lane_scores[0][5]),
    .cfg_tjj         (lane_scores[0][6]),
    .cfg_tjb         (lane_scores[0][7]),
    .cfg_entry       (lane_scores[0][8]),
    .cfg_flag_margin (lane_scores[0][9]),
    .cfg_flag_near   (lane_scores[0][10]),
    .post_valid      (post_valid[0]),
    .post_addr       (post_addr[0]),
    .post_data       (post_data[0]),
    .post_ready      (post_ready[0]),
    .aln_valid       (aln_valid[0]),
    .aln_data        (aln_data[0]),
    .aln_last        (aln_last[0]),
    .aln_ready       (aln_ready[0]),
    .stat_busy       (stat_busy[0]),
    .stat_tb_busy    (stat_tb_busy[0]),
    .stat_total      (stat_total[0]),
    .stat_flag       (stat_flag[0])
  );

  pdd_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .prof_valid      (prof_valid[1]),
    .prof_pass       (prof_pass[1]),
    .prof_strip      (prof_strip[1]),
    .prof_step       (prof_step[1]),
    .prof_index      (prof_index[1]),
    .prof_node       (prof_node[1]),
    .prof_last       (prof_last[1]),
    .env_valid       (env_valid[1]),
    .env_first       (env_first[1]),
    .env_data        (env_data[1]),
    .env_ready       (env_ready[1]),
    .cfg_nodes       (lane_nodes[1]),
    .cfg_tnn         (lane_scores[1][0]),
    .cfg_tnb         (lane_scores[1][1]),
    .cfg_tec         (lane_scores[1][2]),
    .cfg_tej         (lane_scores[1][3]),
    .cfg_tcc         (lane_scores[1][4]),
    .cfg_tct         (lane_scores[1][5]),
    .cfg_tjj         (lane_scores[1][6]),
    .cfg_tjb         (lane_scores[1][7]),
    .cfg_entry       (lane_scores[1][8]),
    .cfg_flag_margin (lane_scores[1][9]),
    .cfg_flag_near   (lane_scores[1][10]),
    .post_valid      (post_valid[1]),
    .post_addr       (post_addr[1]),
    .post_data       (post_data[1]),
    .post_ready      (post_ready[1]),
    .aln_valid       (aln_valid[1]),
    .aln_data        (aln_data[1]),
    .aln_last        (aln_last[1]),
    .aln_ready       (aln_ready[1]),
    .stat_busy       (stat_busy[1]),
    .stat_tb_busy    (stat_tb_busy[1]),
    .stat_total      (stat_total[1]),
    .stat_flag       (stat_flag[1])
  );

  pdd_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .prof_valid      (prof_valid[2]),
    .prof_pass       (prof_pass[2]),
    .prof_strip      (prof_strip[2]),
    .prof_step       (prof_step[2]),
    .prof_index      (prof_index[2]),
    .prof_node       (prof_node[2]),
    .prof_last       (prof_last[2]),
    .env_valid       (env_valid[2]),
    .env_first       (env_first[2]),
    .env_data        (env_data[2]),
    .env_ready       (env_ready[2]),
    .cfg_nodes       (lane_nodes[2]),
    .cfg_tnn         (lane_scores[2][0]),
    .cfg_tnb         (lane_scores[2][1]),
    .cfg_tec         (lane_scores[2][2]),
    .cfg_tej         (lane_scores[2][3]),
    .cfg_tcc         (lane_scores[2][4]),
    .cfg_tct         (lane_scores[2][5]),
    .cfg_tjj         (lane_scores[2][6]),
    .cfg_tjb         (lane_scores[2][7]),
    .cfg_entry       (lane_scores[2][8]),
    .cfg_flag_margin (lane_scores[2][9]),
    .cfg_flag_near   (lane_scores[2][10]),
    .post_valid      (post_valid[2]),
    .post_addr       (post_addr[2]),
    .post_data       (post_data[2]),
    .post_ready      (post_ready[2]),
    .aln_valid       (aln_valid[2]),
    .aln_data        (aln_data[2]),
    .aln_last        (aln_last[2]),
    .aln_ready       (aln_ready[2]),
    .stat_busy       (stat_busy[2]),
    .stat_tb_busy    (stat_tb_busy[2]),
    .stat_total      (stat_total[2]),
    .stat_flag       (stat_flag[2])
  );

  pdd_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .prof_valid      (prof_valid[3]),
    .prof_pass       (prof_pass[3]),
    .prof_strip      (prof_strip[3]),
    .prof_step       (prof_step[3]),
    .prof_index      (prof_index[3]),
    .prof_node       (prof_node[3]),
    .prof_last       (prof_last[3]),
    .env_valid       (env_valid[3]),
    .env_first       (env_first[3]),
    .env_data        (env_data[3]),
    .env_ready       (env_ready[3]),
    .cfg_nodes       (lane_nodes[3]),
    .cfg_tnn         (lane_scores[3][0]),
    .cfg_tnb         (lane_scores[3][1]),
    .cfg_tec         (lane_scores[3][2]),
    .cfg_tej         (lane_scores[3][3]),
    .cfg_tcc         (lane_scores[3][4]),
    .cfg_tct         (lane_scores[3][5]),
    .cfg_tjj         (lane_scores[3][6]),
    .cfg_tjb         (lane_scores[3][7]),
    .cfg_entry       (lane_scores[3][8]),
    .cfg_flag_margin (lane_scores[3][9]),
    .cfg_flag_near   (lane_scores[3][10]),
    .post_valid      (post_valid[3]),
    .post_addr       (post_addr[3]),
    .post_data       (post_data[3]),
    .post_ready      (post_ready[3]),
    .aln_valid       (aln_valid[3]),
    .aln_data        (aln_data[3]),
    .aln_last        (aln_last[3]),
    .aln_ready       (aln_ready[3]),
    .stat_busy       (stat_busy[3]),
    .stat_tb_busy    (stat_tb_busy[3]),
    .stat_total      (stat_total[3]),
    .stat_flag       (stat_flag[3])
  );

  // scan: the top's own chains are inserted with scan
  assign scan_out[19:16] = '0;

  // posterior records
  logic        define_read;
  logic [7:0]  define_read_addr;
  logic        define_read_ready;
  logic [63:0] define_read_data;

  pdd_post_store u_post (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .lane_held  (post_held),
    .lane_addr  (post_held_addr),
    .lane_data  (post_held_data),
    .lane_take  (post_take),
    .read       (define_read),
    .read_addr  (define_read_addr),
    .read_ready (define_read_ready),
    .read_data  (define_read_data),
    .idle       (post_idle)
  );

  // domain definer
  logic        define_start;
  logic [1:0]  define_lane;
  logic [7:0]  define_length;
  logic        domain_valid;
  logic [7:0]  domain_start;
  logic [7:0]  domain_end;
  logic [17:0] domain_sum;
  logic        domain_ready;
  logic        define_done;
  logic        define_idle;

  pdd_definer u_definer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .start        (define_start),
    .lane         (define_lane),
    .length       (define_length),
    .begin_thr    (cfg_regs[11]),
    .end_thr      (cfg_regs[12]),
    .read         (define_read),
    .read_addr    (define_read_addr),
    .read_ready   (define_read_ready),
    .read_data    (define_read_data),
    .domain_valid (domain_valid),
    .domain_start (domain_start),
    .domain_end   (domain_end),
    .domain_sum   (domain_sum),
    .domain_ready (domain_ready),
    .done         (define_done),
    .idle         (define_idle)
  );

  // result packer
  logic inputs_done;
  logic pack_idle;

  pdd_packer u_packer (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .port_rst_n    (port_rst_n),
    .job_valid_in  (job_valid),
    .job_error_in  (job_error),
    .job_used_in   (job_used),
    .job_id_in     (job_id),
    .job_length_in (job_length),
    .job_total_in  (job_total),
    .job_flag_in   (job_flag),
    .job_free      (job_free),
    .inputs_done   (inputs_done),
    .define_start  (define_start),
    .define_lane   (define_lane),
    .define_length (define_length),
    .domain_valid  (domain_valid),
    .domain_start  (domain_start),
    .domain_end    (domain_end),
    .domain_sum    (domain_sum),
    .domain_ready  (domain_ready),
    .define_done   (define_done),
    .aln_held      (aln_held),
    .aln_data      (aln_held_data),
    .aln_last      (aln_held_last),
    .aln_take      (aln_take),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .idle          (pack_idle)
  );

  // pauses and barriers
  assign seq_hold = !inputs_done || lane_tb_busy != 4'd0;
  // The slow idle terms are registered. Work reaches them only through the dispatcher, in the
  // same cycle that it leaves idle, so the registered term never shows idle for a busy unit.
  logic units_idle;

  always_ff @(posedge clk) begin
    if (!top_rst_n)
      units_idle <= 1'b0;
    else
      units_idle <= dispatch_idle && seq_idle && pack_idle && define_idle && post_idle
                    && lane_busy == 4'd0 && lane_tb_busy == 4'd0;
  end

  assign drained = queue_empty && dispatch_idle && units_idle;

endmodule
