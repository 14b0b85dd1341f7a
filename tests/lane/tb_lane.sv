// Lane testbench

module tb_lane;
  import pdd_pkg::*;

  localparam int P = LANE_PES;
  localparam int MAX_BATCHES = 4;
  localparam int TIMEOUT = 400000;

  // clock, reset and cycle count
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // lane ports
  logic         prof_valid = 1'b0;
  logic [1:0]   prof_pass = '0;
  logic [4:0]   prof_strip = '0;
  logic [8:0]   prof_step = '0;
  logic [7:0]   prof_index = '0;
  logic [431:0] prof_node = '0;
  logic         prof_last = 1'b0;
  logic         env_valid = 1'b0;
  logic         env_first = 1'b0;
  logic [63:0]  env_data = '0;
  logic         env_ready;
  logic [8:0]   cfg_nodes = '0;
  logic [15:0]  cfg [11];
  logic         post_valid;
  logic [5:0]   post_addr;
  logic [63:0]  post_data;
  logic         post_ready = 1'b0;
  logic         aln_valid;
  logic [15:0]  aln_data;
  logic         aln_last;
  logic         aln_ready = 1'b0;
  logic         stat_busy;
  logic         stat_tb_busy;
  logic [15:0]  stat_total;
  logic         stat_flag;
  logic [3:0]   scan_out;

  initial
    for (int n = 0; n < 11; n++)
      cfg[n] = '0;

  pdd_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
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
    .env_ready       (env_ready),
    .cfg_nodes       (cfg_nodes),
    .cfg_tnn         (cfg[0]),
    .cfg_tnb         (cfg[1]),
    .cfg_tec         (cfg[2]),
    .cfg_tej         (cfg[3]),
    .cfg_tcc         (cfg[4]),
    .cfg_tct         (cfg[5]),
    .cfg_tjj         (cfg[6]),
    .cfg_tjb         (cfg[7]),
    .cfg_entry       (cfg[8]),
    .cfg_flag_margin (cfg[9]),
    .cfg_flag_near   (cfg[10]),
    .post_valid      (post_valid),
    .post_addr       (post_addr),
    .post_data       (post_data),
    .post_ready      (post_ready),
    .aln_valid       (aln_valid),
    .aln_data        (aln_data),
    .aln_last        (aln_last),
    .aln_ready       (aln_ready),
    .stat_busy       (stat_busy),
    .stat_tb_busy    (stat_tb_busy),
    .stat_total      (stat_total),
    .stat_flag       (stat_flag)
  );

  // case files
  string        case_dir;
  int           gap_steps = SWEEP_GAP;
  int           ready_percent = 60;
  int           seed = 1;
  logic [31:0]  params [1 + 32 * MAX_BATCHES];
  logic [431:0] profile [MAX_BATCHES][256];
  logic [63:0]  env_words [MAX_BATCHES][12];
  logic [64:0]  post_expect [MAX_BATCHES][64];
  logic [15:0]  aln_expect [MAX_BATCHES][128];
  int           batches;
  logic [431:0] profile_file [256];
  logic [63:0]  env_file [12];
  logic [64:0]  post_file [64];
  logic [15:0]  aln_file [128];
  logic [128:0] edge_file [80];
  logic [128:0] edge_expect [MAX_BATCHES][80];
  int           errors = 0;

  function automatic int param(int batch, int index);
    return int'(params[1 + 32 * batch + index]);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, text);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case= given");
      $finish;
    end
    void'($value$plusargs("gap=%d", gap_steps));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({case_dir, "/params.hex"}, params);
    batches = int'(params[0]);
    for (int b = 0; b < batches; b++) begin
      $readmemh($sformatf("%s/b%0d_prof.hex", case_dir, b), profile_file);
      $readmemh($sformatf("%s/b%0d_env.hex", case_dir, b), env_file);
      $readmemh($sformatf("%s/b%0d_post.hex", case_dir, b), post_file);
      $readmemh($sformatf("%s/b%0d_aln.hex", case_dir, b), aln_file);
      profile[b] = profile_file;
      env_words[b] = env_file;
      post_expect[b] = post_file;
      aln_expect[b] = aln_file;
      aln_length[b] = param(b, 0);
      $readmemh($sformatf("%s/b%0d_edge.hex", case_dir, b), edge_file);
      edge_expect[b] = edge_file;
    end
  end

  // random ready on the output ports, driven from registers as the top does
  always @(posedge clk) begin
    post_ready <= rst_n && ($urandom_range(99) < ready_percent);
    aln_ready <= rst_n && ($urandom_range(99) < ready_percent);
  end

  // check posterior words
  int post_batch = 0;
  bit post_seen [MAX_BATCHES][64];
  int post_count [MAX_BATCHES];

  initial
    for (int b = 0; b < MAX_BATCHES; b++)
      post_count[b] = 0;

  always @(posedge clk) begin
    if (rst_n && post_valid && post_ready) begin
      logic [64:0] expect_word;
      expect_word = post_expect[post_batch][post_addr];
      if (!expect_word[64])
        fail($sformatf("batch %0d: posterior word %0d sent for no live row", post_batch, post_addr));
      else if (post_data !== expect_word[63:0])
        fail($sformatf("batch %0d: posterior word %0d is %016h, model %016h", post_batch, post_addr,
                       post_data, expect_word[63:0]));
      if (post_seen[post_batch][post_addr])
        fail($sformatf("batch %0d: posterior word %0d sent twice", post_batch, post_addr));
      post_seen[post_batch][post_addr] = 1;
      post_count[post_batch]++;
    end
  end

  // check the lane's own edge-word writes, to tell its faults from the array's and the traceback's
  // Record words carry only rows up to L, and traceback words are compared on positions below L.
  int edge_batch = 0;

  always @(posedge clk) begin
    if (rst_n && dut.s0_req && dut.s0_gnt && dut.s0_we && dut.s0_addr >= 8'd128 && dut.s0_addr < 8'd208) begin
      logic [128:0] expect_word;
      logic [127:0] mask;
      int           word;
      word = int'(dut.s0_addr) - 128;
      expect_word = edge_expect[edge_batch][word];
      mask = '1;
      if (word >= 64)
        for (int p = 0; p < 8; p++)
          if (8 * (word - 64) + p >= param(edge_batch, 0))
            mask[16 * p +: 16] = '0;
      if (!expect_word[128])
        fail($sformatf("batch %0d: edge word %0d written past L", edge_batch, word + 128));
      else if ((dut.s0_wdata & mask) !== (expect_word[127:0] & mask))
        fail($sformatf("batch %0d: edge word %0d is %032h, model %032h", edge_batch, word + 128,
                       dut.s0_wdata & mask, expect_word[127:0] & mask));
    end
  end

  // report traceback activity
  always @(posedge clk)
    if (rst_n && stat_tb_busy !== tb_busy_seen) begin
      $display("[%0d] traceback %s", cycle, stat_tb_busy ? "running" : "done");
      tb_busy_seen = stat_tb_busy;
    end

  // print the array's row results
  bit debug = 0;
  logic tb_busy_seen = 1'b0;

  initial
    debug = $test$plusargs("debug");

  always @(posedge clk)
    if (debug && dut.rr_valid && dut.rr_pass == PASS_B)
      $display("[%0d] B row pe %0d strip %0d: S %0d msum %0d OB %0d entry %0d", cycle, dut.rr_pe,
               dut.u_special.b_strip, $signed(dut.rr_s), dut.rr_msum, $signed(dut.rr_ob), dut.rr_entry);

  always @(posedge clk)
    if (debug && dut.p_valid && dut.p_step == 9'd0 && dut.p_pass == PASS_F)
      $display("[%0d] F sweep %0d starts, row_be[0] %0d row_be[7] %0d", cycle, dut.p_strip,
               $signed(dut.row_be[15:0]), $signed(dut.row_be[127:112]));

  always @(posedge clk)
    if (debug && dut.rr_valid && dut.rr_pass == PASS_F)
      $display("[%0d] F row result pe %0d", cycle, dut.rr_pe);

  logic [P*16-1:0] row_be_seen;

  always @(posedge clk) begin
    if (debug && dut.row_be !== row_be_seen)
      for (int j = 0; j < P; j++)
        if (dut.row_be[16 * j +: 16] !== row_be_seen[16 * j +: 16])
          $display("[%0d] row_be[%0d] becomes %0d", cycle, j, $signed(dut.row_be[16 * j +: 16]));
    row_be_seen <= dut.row_be;
  end

  // check alignment entries, batch after batch
  int aln_batch = 0;
  int aln_index = 0;
  int aln_total = 0;
  int aln_length [MAX_BATCHES];

  always @(posedge clk) begin
    if (rst_n && aln_valid && aln_ready) begin
      while (aln_batch < batches && aln_index >= aln_length[aln_batch]) begin
        aln_batch++;
        aln_index = 0;
      end
      if (aln_batch >= batches) begin
        fail($sformatf("alignment entry %04h past the last batch", aln_data));
      end else begin
        if (aln_data !== aln_expect[aln_batch][aln_index])
          fail($sformatf("batch %0d: alignment entry %0d is %04h, model %04h", aln_batch, aln_index, aln_data,
                         aln_expect[aln_batch][aln_index]));
        if (aln_last !== (aln_index == aln_length[aln_batch] - 1))
          fail($sformatf("batch %0d: aln_last %0d at entry %0d", aln_batch, aln_last, aln_index));
        aln_index++;
      end
      aln_total++;
    end
  end

  // step to just after the next rising edge, where the bench drives its inputs
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // send one envelope word, holding it until the lane takes it
  task automatic send_word(logic first, logic [63:0] data);
    while ($urandom_range(3) == 0)
      tick();
    env_valid = 1'b1;
    env_first = first;
    env_data = data;
    while (!env_ready)
      tick();
    tick();
    env_valid = 1'b0;
  endtask

  // assert reset for the specification's minimum length; the lane must show no ready or valid meanwhile
  task automatic lane_reset();
    $display("[%0d] reset", cycle);
    rst_n = 1'b0;
    prof_valid = 1'b0;
    env_valid = 1'b0;
    for (int n = 0; n < RESET_MIN_CYCLES; n++) begin
      tick();
      if (n >= 2 && (env_ready || post_valid || aln_valid || stat_busy || stat_tb_busy))
        fail("a port is active while the lane is in reset");
    end
    rst_n = 1'b1;

    // a traceback cut by the reset keeps only the entries already taken
    if (aln_batch < batches && aln_index > 0) begin
      aln_length[aln_batch] = aln_index;
      $display("[%0d] batch %0d: traceback cut after %0d entries", cycle, aln_batch, aln_index);
    end
    for (int b = aln_batch + (aln_index > 0 ? 1 : 0); b < current_batch; b++)
      aln_length[b] = 0;
  endtask

  // broadcast one sweep of node steps, then the gap
  // A batch whose reset sweep comes is cut by a reset in that sweep's step 100 and abandoned.
  int  sweep_count;
  bit  abandoned;
  int  current_batch;

  task automatic sweep(int batch, logic [1:0] pass, int strip, int strips);
    sweep_count++;
    for (int t = 0; t < 256 + P - 1; t++) begin
      logic [7:0] index;
      if (t == 100 && sweep_count == param(batch, 16)) begin
        lane_reset();
        abandoned = 1'b1;
        return;
      end
      index = pass == PASS_B ? 8'(255 - t) : 8'(t);
      prof_valid = 1'b1;
      prof_pass = pass;
      prof_strip = 5'(strip);
      prof_step = 9'(t);
      prof_index = index;
      if (t < 256)
        prof_node = profile[batch][index];
      prof_last = strip == strips - 1;
      tick();
      prof_valid = 1'b0;
      tick();
    end
    repeat (2 * gap_steps)
      tick();
  endtask

  // play the top for each batch
  int batch_start [MAX_BATCHES];
  int batch_end [MAX_BATCHES];
  int sweeps_start [MAX_BATCHES];
  int sweeps_end [MAX_BATCHES];

  initial begin
    repeat (10)
      tick();
    rst_n = 1'b1;
    repeat (8)
      tick();

    for (int b = 0; b < batches; b++) begin
      int length;
      int strips;
      length = param(b, 0);
      strips = param(b, 1);

      // wait for the previous batch to leave the lane
      while (stat_busy)
        tick();
      cfg_nodes = 9'(param(b, 2));
      for (int n = 0; n < 11; n++)
        cfg[n] = 16'(param(b, 3 + n));
      $display("[%0d] batch %0d: L %0d, %0d strips, M %0d", cycle, b, length, strips, param(b, 2));

      // envelope words
      current_batch = b;
      sweep_count = 0;
      abandoned = 1'b0;
      batch_start[b] = cycle;
      edge_batch = b;
      send_word(1'b1, env_words[b][0]);
      for (int w = 0; w < (length + 11) / 12; w++)
        send_word(1'b0, env_words[b][1 + w]);
      repeat (12)
        tick();

      // forward strips
      sweeps_start[b] = cycle;
      for (int s = 0; s < strips && !abandoned; s++)
        sweep(b, PASS_F, s, strips);
      if (abandoned) begin
        drop_batch(b);
        continue;
      end
      $display("[%0d] batch %0d: forward done", cycle, b);

      // the first R waits for the previous traceback and posterior records
      while (stat_tb_busy || (b > 0 && post_count[b - 1] < expected_posts(b - 1)))
        tick();
      post_batch = b;

      // recompute and backward strips
      for (int s = strips - 1; s >= 0 && !abandoned; s--) begin
        sweep(b, PASS_R, s, strips);
        if (!abandoned)
          sweep(b, PASS_B, s, strips);
      end
      if (abandoned) begin
        drop_batch(b);
        continue;
      end
      sweeps_end[b] = cycle;
      $display("[%0d] batch %0d: backward done", cycle, b);

      // status once the batch has left the lane
      while (stat_busy)
        tick();
      batch_end[b] = cycle;
      if (stat_total !== 16'(param(b, 14)))
        fail($sformatf("batch %0d: stat_total %0d, model %0d", b, $signed(stat_total), $signed(16'(param(b, 14)))));
      if (stat_flag !== 1'(param(b, 15)))
        fail($sformatf("batch %0d: stat_flag %0d, model %0d", b, stat_flag, param(b, 15)));
      if (post_count[b] != expected_posts(b))
        fail($sformatf("batch %0d: %0d posterior words, model %0d", b, post_count[b], expected_posts(b)));
      $display("[%0d] batch %0d: %0d cycles from header to last record, %0d cycles of sweeps", cycle, b,
               batch_end[b] - batch_start[b], sweeps_end[b] - sweeps_start[b]);
    end

    // wait for the last traceback
    while (stat_tb_busy)
      tick();
    repeat (20)
      tick();
    if (aln_total != expected_aln())
      fail($sformatf("%0d alignment entries, model %0d", aln_total, expected_aln()));

    if (errors == 0)
      $display("PASS %s", case_dir);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  end

  // a batch cut by reset gives no more records or entries
  function automatic void drop_batch(int batch);
    $display("[%0d] batch %0d: abandoned after reset", cycle, batch);
    aln_length[batch] = 0;
    post_count[batch] = 0;
    for (int a = 0; a < 64; a++)
      post_expect[batch][a][64] = 1'b0;
  endfunction

  function automatic int expected_posts(int batch);
    int count;
    count = 0;
    for (int a = 0; a < 64; a++)
      count += int'(post_expect[batch][a][64]);
    return count;
  endfunction

  function automatic int expected_aln();
    int count;
    count = 0;
    for (int b = 0; b < batches; b++)
      count += aln_length[b];
    return count;
  endfunction

  // stop a hung run
  always @(posedge clk) begin
    if (cycle > TIMEOUT) begin
      $display("FAIL %s: timeout at cycle %0d", case_dir, cycle);
      $finish;
    end
  end

endmodule
