// Lane RTL and netlist in lockstep

module tb_rtlsim
  import pdd_pkg::*;
#(
  parameter int FLOPS = 1,
  parameter int WATCHED = 288
);

  localparam int P = LANE_PES;
  localparam int SHOWN = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic         prof_valid;
  logic [1:0]   prof_pass;
  logic [4:0]   prof_strip;
  logic [8:0]   prof_step;
  logic [7:0]   prof_index;
  logic [431:0] prof_node;
  logic         prof_last;
  logic         env_valid;
  logic         env_first;
  logic [63:0]  env_data;
  logic [8:0]   cfg_nodes;
  logic [15:0]  cfg_tnn;
  logic [15:0]  cfg_tnb;
  logic [15:0]  cfg_tec;
  logic [15:0]  cfg_tej;
  logic [15:0]  cfg_tcc;
  logic [15:0]  cfg_tct;
  logic [15:0]  cfg_tjj;
  logic [15:0]  cfg_tjb;
  logic [15:0]  cfg_entry;
  logic [15:0]  cfg_flag_margin;
  logic [15:0]  cfg_flag_near;
  logic         post_ready;
  logic         aln_ready;

  // RTL outputs
  wire [3:0]  rtl_scan_out;
  wire        rtl_env_ready;
  wire        rtl_post_valid;
  wire [5:0]  rtl_post_addr;
  wire [63:0] rtl_post_data;
  wire        rtl_aln_valid;
  wire [15:0] rtl_aln_data;
  wire        rtl_aln_last;
  wire        rtl_stat_busy;
  wire        rtl_stat_tb_busy;
  wire [15:0] rtl_stat_total;
  wire        rtl_stat_flag;

  // netlist outputs
  wire [3:0]  gate_scan_out;
  wire        gate_env_ready;
  wire        gate_post_valid;
  wire [5:0]  gate_post_addr;
  wire [63:0] gate_post_data;
  wire        gate_aln_valid;
  wire [15:0] gate_aln_data;
  wire        gate_aln_last;
  wire        gate_stat_busy;
  wire        gate_stat_tb_busy;
  wire [15:0] gate_stat_total;
  wire        gate_stat_flag;
  wire [WATCHED-1:0] gate_watched;
  wire [FLOPS-1:0]   gate_flops;

  pdd_lane rtl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (rtl_scan_out),
    .prof_valid      (prof_valid),
    .prof_pass       (prof_pass),
    .prof_strip      (prof_strip),
    .prof_step       (prof_step),
    .prof_index      (prof_index),
    .prof_node       (prof_node),
    .prof_last       (prof_last),
    .env_valid       (env_valid),
    .env_first       (env_first),
    .env_data        (env_data),
    .env_ready       (rtl_env_ready),
    .cfg_nodes       (cfg_nodes),
    .cfg_tnn         (cfg_tnn),
    .cfg_tnb         (cfg_tnb),
    .cfg_tec         (cfg_tec),
    .cfg_tej         (cfg_tej),
    .cfg_tcc         (cfg_tcc),
    .cfg_tct         (cfg_tct),
    .cfg_tjj         (cfg_tjj),
    .cfg_tjb         (cfg_tjb),
    .cfg_entry       (cfg_entry),
    .cfg_flag_margin (cfg_flag_margin),
    .cfg_flag_near   (cfg_flag_near),
    .post_valid      (rtl_post_valid),
    .post_addr       (rtl_post_addr),
    .post_data       (rtl_post_data),
    .post_ready      (post_ready),
    .aln_valid       (rtl_aln_valid),
    .aln_data        (rtl_aln_data),
    .aln_last        (rtl_aln_last),
    .aln_ready       (aln_ready),
    .stat_busy       (rtl_stat_busy),
    .stat_tb_busy    (rtl_stat_tb_busy),
    .stat_total      (rtl_stat_total),
    .stat_flag       (rtl_stat_flag)
  );

  pdd_lane_netlist gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (gate_scan_out),
    .prof_valid      (prof_valid),
    .prof_pass       (prof_pass),
    .prof_strip      (prof_strip),
    .prof_step       (prof_step),
    .prof_index      (prof_index),
    .prof_node       (prof_node),
    .prof_last       (prof_last),
    .env_valid       (env_valid),
    .env_first       (env_first),
    .env_data        (env_data),
    .env_ready       (gate_env_ready),
    .cfg_nodes       (cfg_nodes),
    .cfg_tnn         (cfg_tnn),
    .cfg_tnb         (cfg_tnb),
    .cfg_tec         (cfg_tec),
    .cfg_tej         (cfg_tej),
    .cfg_tcc         (cfg_tcc),
    .cfg_tct         (cfg_tct),
    .cfg_tjj         (cfg_tjj),
    .cfg_tjb         (cfg_tjb),
    .cfg_entry       (cfg_entry),
    .cfg_flag_margin (cfg_flag_margin),
    .cfg_flag_near   (cfg_flag_near),
    .post_valid      (gate_post_valid),
    .post_addr       (gate_post_addr),
    .post_data       (gate_post_data),
    .post_ready      (post_ready),
    .aln_valid       (gate_aln_valid),
    .aln_data        (gate_aln_data),
    .aln_last        (gate_aln_last),
    .aln_ready       (aln_ready),
    .stat_busy       (gate_stat_busy),
    .stat_tb_busy    (gate_stat_tb_busy),
    .stat_total      (gate_stat_total),
    .stat_flag       (gate_stat_flag),
    .rtlsim_watched  (gate_watched),
    .rtlsim_flops    (gate_flops)
  );

  // Keep the order in which run.py packs the netlist flop states
  wire [WATCHED-1:0] rtl_watched;

  assign rtl_watched[0*16 +: 16] = rtl.u_core.u_array.emission[0];
  assign rtl_watched[1*16 +: 16] = rtl.u_core.u_array.emission[1];
  assign rtl_watched[2*16 +: 16] = rtl.u_core.u_array.emission[2];
  assign rtl_watched[3*16 +: 16] = rtl.u_core.u_array.emission[3];
  assign rtl_watched[4*16 +: 16] = rtl.u_core.u_array.emission[4];
  assign rtl_watched[5*16 +: 16] = rtl.u_core.u_array.emission[5];
  assign rtl_watched[6*16 +: 16] = rtl.u_core.u_array.emission[6];
  assign rtl_watched[7*16 +: 16] = rtl.u_core.u_array.emission[7];
  assign rtl_watched[8*16 +: 16] = rtl.row_oeu[15:0];
  assign rtl_watched[9*16 +: 16] = rtl.u_core.u_array.g_pe[0].u_pe.best_de;
  assign rtl_watched[10*16 +: 16] = rtl.u_core.u_array.g_pe[1].u_pe.best_de;
  assign rtl_watched[11*16 +: 16] = rtl.u_core.u_array.g_pe[2].u_pe.best_de;
  assign rtl_watched[12*16 +: 16] = rtl.u_core.u_array.g_pe[3].u_pe.best_de;
  assign rtl_watched[13*16 +: 16] = rtl.u_core.u_array.g_pe[4].u_pe.best_de;
  assign rtl_watched[14*16 +: 16] = rtl.u_core.u_array.g_pe[5].u_pe.best_de;
  assign rtl_watched[15*16 +: 16] = rtl.u_core.u_array.g_pe[6].u_pe.best_de;
  assign rtl_watched[16*16 +: 16] = rtl.u_core.u_array.g_pe[7].u_pe.best_de;
  assign rtl_watched[17*16 +: 16] = rtl.u_special.oj_chain;

  string watched_names [WATCHED/16];

  initial begin
    for (int j = 0; j < P; j++) begin
      watched_names[j] = $sformatf("u_core.u_array.emission[%0d]", j);
      watched_names[P + 1 + j] = $sformatf("u_core.u_array.g_pe[%0d].u_pe.best_de", j);
    end
    watched_names[P] = "row_oeu[15:0]";
    watched_names[2 * P + 1] = "u_special.oj_chain";
  end

  // Draw from a xorshift generator, so that a seed gives the same stimulus in every simulator
  logic [63:0] random_state;

  function automatic logic [63:0] next_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // Compare one signal
  int cycle;
  int mismatches;
  int mismatch_cycles;
  int first_cycle;
  bit cycle_failed;

  task automatic compare(input string name, input logic [63:0] expected, input logic [63:0] actual);
    if (expected !== actual) begin
      mismatches++;
      cycle_failed = 1'b1;
      if (first_cycle < 0)
        first_cycle = cycle;
      if (mismatches <= SHOWN)
        $display("MISMATCH cycle %0d signal %s rtl %h netlist %h bits %h", cycle, name, expected, actual,
                 expected ^ actual);
    end
  endtask

  task automatic compare_all();
    cycle_failed = 1'b0;
    compare("env_ready", 64'(rtl_env_ready), 64'(gate_env_ready));
    compare("post_valid", 64'(rtl_post_valid), 64'(gate_post_valid));
    compare("post_addr", 64'(rtl_post_addr), 64'(gate_post_addr));
    compare("post_data", rtl_post_data, gate_post_data);
    compare("aln_valid", 64'(rtl_aln_valid), 64'(gate_aln_valid));
    compare("aln_data", 64'(rtl_aln_data), 64'(gate_aln_data));
    compare("aln_last", 64'(rtl_aln_last), 64'(gate_aln_last));
    compare("stat_busy", 64'(rtl_stat_busy), 64'(gate_stat_busy));
    compare("stat_tb_busy", 64'(rtl_stat_tb_busy), 64'(gate_stat_tb_busy));
    compare("stat_total", 64'(rtl_stat_total), 64'(gate_stat_total));
    compare("stat_flag", 64'(rtl_stat_flag), 64'(gate_stat_flag));
    for (int group = 0; group < WATCHED / 16; group++)
      compare(watched_names[group], 64'(rtl_watched[group*16 +: 16]), 64'(gate_watched[group*16 +: 16]));
    if (cycle_failed)
      mismatch_cycles++;
  endtask

  // Count activity
  int emission_changes;
  int row_oeu_changes;
  int best_de_changes;
  int oj_chain_changes;
  int post_beats;
  int aln_beats;
  int busy_cycles;
  logic [WATCHED-1:0] last_watched;

  task automatic count_activity();
    if (rtl_watched[8*16-1:0] != last_watched[8*16-1:0])
      emission_changes++;
    if (rtl_watched[9*16-1:8*16] != last_watched[9*16-1:8*16])
      row_oeu_changes++;
    if (rtl_watched[17*16-1:9*16] != last_watched[17*16-1:9*16])
      best_de_changes++;
    if (rtl_watched[18*16-1:17*16] != last_watched[18*16-1:17*16])
      oj_chain_changes++;
    last_watched = rtl_watched;
    if (rtl_post_valid && post_ready)
      post_beats++;
    if (rtl_aln_valid && aln_ready)
      aln_beats++;
    if (rtl_stat_busy)
      busy_cycles++;
  endtask

  // Drive every input at random
  task automatic drive_random(input logic reset_n);
    rst_n = reset_n;
    scan_en = 1'b0;
    scan_in = 4'(next_word());
    prof_valid = 1'(next_word());
    prof_pass = 2'(next_word());
    prof_strip = 5'(next_word());
    prof_step = 9'(next_word());
    prof_index = 8'(next_word());
    prof_node = 432'({next_word(), next_word(), next_word(), next_word(), next_word(), next_word(), next_word()});
    prof_last = 1'(next_word());
    env_valid = 1'(next_word());
    env_first = 1'(next_word());
    env_data = next_word();
    cfg_nodes = 9'(next_word());
    cfg_tnn = 16'(next_word());
    cfg_tnb = 16'(next_word());
    cfg_tec = 16'(next_word());
    cfg_tej = 16'(next_word());
    cfg_tcc = 16'(next_word());
    cfg_tct = 16'(next_word());
    cfg_tjj = 16'(next_word());
    cfg_tjb = 16'(next_word());
    cfg_entry = 16'(next_word());
    cfg_flag_margin = 16'(next_word());
    cfg_flag_near = 16'(next_word());
    post_ready = 1'(next_word());
    aln_ready = 1'(next_word());
  endtask

  // Play batches as the top sends them, with every other input random each cycle
  logic         batch_reset_n;
  logic         batch_prof_valid;
  logic [1:0]   batch_pass;
  logic [4:0]   batch_strip;
  logic [8:0]   batch_step;
  logic [7:0]   batch_index;
  logic [431:0] batch_node;
  logic         batch_last;
  logic         batch_env_valid;
  logic         batch_env_first;
  logic [63:0]  batch_env_data;
  logic         batch_config;
  logic [8:0]   batch_nodes;
  logic [15:0]  batch_cfg [11];
  logic [63:0]  batch_key;
  int           batch_offset;
  int           batches_started;
  int           batches_finished;
  int           sweeps [3];

  function automatic int pick(input int low, input int high);
    return low + int'(next_word() % 64'(high - low + 1));
  endfunction

  // Hash a node slot, so that every pass of a batch sees the same profile
  function automatic logic [63:0] slot_hash(input logic [63:0] key, input int index, input int round);
    logic [63:0] value;
    value = key ^ (64'(index) * 64'h9e3779b97f4a7c15) ^ (64'(round) * 64'hc2b2ae3d27d4eb4f);
    value = value ^ (value >> 31);
    value = value * 64'hbf58476d1ce4e5b9;
    value = value ^ (value >> 29);
    return value;
  endfunction

  function automatic int consensus(input int index);
    return int'(slot_hash(batch_key, index, 0) % 64'd20);
  endfunction

  function automatic logic [431:0] node(input int index);
    logic [431:0] fields;
    int low [7];
    int high [7];
    low = '{1, 60, 60, 10, 5, 10, 5};
    high = '{4, 90, 90, 30, 20, 30, 20};
    for (int f = 0; f < 20; f++)
      fields[16 * f +: 16] = 16'(-(30 + int'(slot_hash(batch_key, index, f + 1) % 64'd61)));
    fields[16 * consensus(index) +: 16] = 16'(30 + int'(slot_hash(batch_key, index, 21) % 64'd31));
    for (int f = 0; f < 7; f++)
      fields[16 * (20 + f) +: 16] = 16'(-(low[f] + int'(slot_hash(batch_key, index, 22 + f) %
                                                         64'(high[f] - low[f] + 1))));
    return fields;
  endfunction

  // Step to the next falling edge and drive this cycle's inputs
  task automatic tick();
    @(negedge clk);
    drive_random(batch_reset_n);
    if (!batch_reset_n)
      return;
    prof_valid = batch_prof_valid;
    env_valid = batch_env_valid;
    if (batch_prof_valid) begin
      prof_pass = batch_pass;
      prof_strip = batch_strip;
      prof_step = batch_step;
      prof_index = batch_index;
      prof_node = batch_node;
      prof_last = batch_last;
    end
    if (batch_env_valid) begin
      env_first = batch_env_first;
      env_data = batch_env_data;
    end
    if (batch_config) begin
      cfg_nodes = batch_nodes;
      {cfg_tnn, cfg_tnb, cfg_tec, cfg_tej, cfg_tcc, cfg_tct, cfg_tjj, cfg_tjb, cfg_entry, cfg_flag_margin,
       cfg_flag_near} = {batch_cfg[0], batch_cfg[1], batch_cfg[2], batch_cfg[3], batch_cfg[4], batch_cfg[5],
                         batch_cfg[6], batch_cfg[7], batch_cfg[8], batch_cfg[9], batch_cfg[10]};
    end
  endtask

  // Send one envelope word and hold it until the lane takes it
  task automatic send_word(input logic first, input logic [63:0] data);
    while (pick(0, 3) == 0)
      tick();
    batch_env_valid = 1'b1;
    batch_env_first = first;
    batch_env_data = data;
    tick();
    while (!rtl_env_ready)
      tick();
    batch_env_valid = 1'b0;
    tick();
  endtask

  // Broadcast one sweep, then the gap
  task automatic sweep(input logic [1:0] pass, input int strip, input int strips);
    sweeps[pass]++;
    for (int t = 0; t < 256 + P - 1; t++) begin
      batch_prof_valid = 1'b1;
      batch_pass = pass;
      batch_strip = 5'(strip);
      batch_step = 9'(t);
      batch_index = pass == PASS_B ? 8'(255 - t) : 8'(t);
      batch_node = node(int'(batch_index));
      batch_last = strip == strips - 1;
      tick();
      batch_prof_valid = 1'b0;
      tick();
    end
    repeat (2 * SWEEP_GAP)
      tick();
  endtask

  task automatic traffic();
    int length;
    int strips;
    int nodes;
    logic [4:0] residue;
    logic [63:0] word;
    batch_prof_valid = 1'b0;
    batch_env_valid = 1'b0;
    batch_config = 1'b0;
    batch_reset_n = 1'b0;
    while (cycle < reset_cycles)
      tick();
    batch_reset_n = 1'b1;
    repeat (8)
      tick();
    forever begin
      while (rtl_stat_busy)
        tick();

      // Pick the batch
      batch_key = next_word();
      length = pick(0, 9) == 0 ? 0 : pick(0, 3) == 0 ? 128 : pick(1, 127);
      strips = (length + 7) / 8 + pick(0, 2);
      strips = strips < 1 ? 1 : strips > 16 ? 16 : strips;
      nodes = pick(0, 1) == 0 ? 256 : pick(1, 256);
      batch_offset = pick(0, nodes - 1);
      batch_nodes = 9'(nodes);
      batch_cfg[0] = 16'(-pick(1, 4));
      batch_cfg[1] = 16'(-pick(10, 30));
      batch_cfg[2] = 16'(-pick(4, 12));
      batch_cfg[3] = 16'(-pick(4, 12));
      batch_cfg[4] = 16'(-pick(1, 4));
      batch_cfg[5] = 16'(-pick(4, 12));
      batch_cfg[6] = 16'(-pick(1, 4));
      batch_cfg[7] = 16'(-pick(10, 30));
      batch_cfg[8] = 16'(-pick(40, 80));
      batch_cfg[9] = 16'(pick(32, 96));
      batch_cfg[10] = 16'(pick(8, 32));
      batch_config = 1'b1;
      batches_started++;
      $display("BATCH %0d cycle %0d L %0d strips %0d M %0d", batches_started, cycle, length, strips, nodes);

      // Send the header and residues, mostly from the profile's consensus
      send_word(1'b1, 64'(length) | (64'(16'(next_word())) << 8));
      for (int w = 0; w < (length + 11) / 12; w++) begin
        word = '0;
        for (int n = 0; n < 12; n++) begin
          if (12 * w + n < length) begin
            residue = pick(0, 9) < 7 ? 5'(consensus((batch_offset + 12 * w + n) % nodes)) : 5'(pick(0, 31));
            word[5 * n +: 5] = residue;
          end
        end
        send_word(1'b0, word);
      end
      repeat (12)
        tick();

      // Run forward, then recompute and backward strip by strip
      for (int s = 0; s < strips; s++)
        sweep(PASS_F, s, strips);
      while (rtl_stat_tb_busy)
        tick();
      for (int s = strips - 1; s >= 0; s--) begin
        sweep(PASS_R, s, strips);
        sweep(PASS_B, s, strips);
      end
      while (rtl_stat_busy)
        tick();
      batch_config = 1'b0;
      batches_finished++;
      $display("BATCH %0d done cycle %0d", batches_started, cycle);
    end
  endtask

  int seed;
  int cycles;
  int reset_cycles;
  int start_ones;
  string mode;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    if (!$value$plusargs("reset=%d", reset_cycles))
      reset_cycles = 16;
    if (!$value$plusargs("stimulus=%s", mode))
      mode = "random";
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    if (random_state == '0)
      random_state = 64'h1;
    mismatches = 0;
    mismatch_cycles = 0;
    first_cycle = -1;
    $display("SETUP seed %0d cycles %0d reset %0d stimulus %s flops %0d watched %0d", seed, cycles, reset_cycles,
             mode, FLOPS, WATCHED);
    if (mode != "random" && mode != "traffic") begin
      $display("UNKNOWN stimulus %s", mode);
      $finish;
    end

    // Check the start state before the first edge
    cycle = 0;
    drive_random(1'b0);
    #4;
    start_ones = $countones(gate_flops);
    $display("START netlist flops not at state 0: %0d of %0d, RTL watched ones: %0d, netlist watched ones: %0d",
             start_ones, FLOPS, $countones(rtl_watched), $countones(gate_watched));
    last_watched = rtl_watched;
    compare_all();

    // Clock, and compare just before each rising edge, since the inputs change at the falling edge
    while (cycle < cycles) begin
      #1 clk = 1'b1;
      cycle++;
      #5 clk = 1'b0;
      #4;
      compare_all();
      count_activity();
      if (cycle % 1000 == 0) begin
        $display("PROGRESS cycle %0d of %0d, %0d mismatches", cycle, cycles, mismatches);
        $fflush();
      end
    end

    $display("ACTIVITY changes emission %0d row_oeu %0d best_de %0d oj_chain %0d, beats post %0d aln %0d, busy %0d",
             emission_changes, row_oeu_changes, best_de_changes, oj_chain_changes, post_beats, aln_beats,
             busy_cycles);
    $display("TRAFFIC batches started %0d finished %0d, sweeps F %0d R %0d B %0d", batches_started,
             batches_finished, sweeps[0], sweeps[1], sweeps[2]);
    $display("DONE seed %0d cycles %0d mismatches %0d mismatch_cycles %0d first %0d",
             seed, cycles, mismatches, mismatch_cycles, first_cycle);
    $finish;
  end

  // Random stimulus
  always @(negedge clk)
    if (mode == "random")
      drive_random(cycle >= reset_cycles);

  initial begin
    #0;
    if (mode == "traffic")
      traffic();
  end

endmodule
