// Block testbench: plays a case file into the ingress and checks the egress

module tb_top;
  import pdd_pkg::*;

  localparam int MAX_WORDS = 1 << 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_tdata = '0;
  logic         s_tlast = 1'b0;
  logic         s_tvalid = 1'b0;
  logic         s_tready;
  logic [127:0] m_tdata;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready = 1'b0;
  logic [19:0]  scan_out;

  always #1 clk = !clk;

  pdd_top dut (
    .s_axis_tdata  (s_tdata),
    .s_axis_tlast  (s_tlast),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .m_axis_tdata  (m_tdata),
    .m_axis_tlast  (m_tlast),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .clk           (clk)
  );

  // options
  string case_path;
  int    stall_in;
  int    stall_out;
  int    timeout;
  int    seed;
  int    check_schedule;

  logic [131:0] in_words [0:MAX_WORDS-1];
  logic [131:0] out_words [0:MAX_WORDS-1];
  int    in_count;
  int    out_count;

  int    errors = 0;
  longint cycle = 0;

  function automatic int tag(input logic [131:0] word);
    return int'(word[131:128]);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("ERROR: no +case=PATH");
      $finish;
    end
    if (!$value$plusargs("stall_in=%d", stall_in)) stall_in = 0;
    if (!$value$plusargs("stall_out=%d", stall_out)) stall_out = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("schedule=%d", check_schedule)) check_schedule = 1;
    void'($urandom(seed));
    for (int i = 0; i < MAX_WORDS; i++) begin
      in_words[i] = {4'hF, 128'd0};
      out_words[i] = {4'hF, 128'd0};
    end
    $readmemh({case_path, ".in.hex"}, in_words);
    $readmemh({case_path, ".out.hex"}, out_words);
    in_count = 0;
    while (tag(in_words[in_count]) != 15) in_count++;
    out_count = 0;
    while (tag(out_words[out_count]) != 15) out_count++;
    $display("case %s: %0d input words, %0d expected words", case_path, in_count, out_count);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ingress driver
  int  in_ptr = 0;
  int  idle_left = -1;
  int  reset_left = 0;
  bit  input_done = 1'b0;
  bit  power_up = 1'b1;
  int  power_up_left = 10;
  longint last_progress = 0;

  wire drained_all = dut.drained && dut.u_ingress.count == 2'd0
                     && dut.u_ingress.state == 2'd0 && !s_tvalid;

  always @(posedge clk) begin
    logic [131:0] word;
    if (power_up) begin
      power_up_left--;
      if (power_up_left == 0) begin
        power_up <= 1'b0;
        rst_n <= 1'b1;
      end
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        word = in_words[in_ptr];
        if (tag(word) <= 1) begin
          s_tvalid <= 1'b1;
          s_tdata <= word[127:0];
          s_tlast <= tag(word) == 1;
        end
      end
    end else begin
      if (s_tvalid && s_tready) begin
        in_ptr++;
        last_progress = cycle;
      end
      if (!(s_tvalid && !s_tready)) begin
        s_tvalid <= 1'b0;
        word = in_words[in_ptr];
        case (tag(word))
          0, 1:
            if (stall_in == 0 || ($urandom % 100) >= stall_in) begin
              s_tvalid <= 1'b1;
              s_tdata <= word[127:0];
              s_tlast <= tag(word) == 1;
            end
          2: begin
            if (idle_left < 0)
              idle_left = int'(word[31:0]);
            if (idle_left == 0) begin
              idle_left = -1;
              in_ptr++;
            end else
              idle_left--;
          end
          3:
            if (drained_all)
              in_ptr++;
          14: begin
            rst_n <= 1'b0;
            reset_left = int'(word[31:0]);
            in_ptr++;
          end
          15:
            input_done <= 1'b1;
          default: begin
            fail($sformatf("bad input tag %0d", tag(word)));
            in_ptr++;
          end
        endcase
      end
    end
  end

  // egress checker
  int  out_ptr = 0;
  int  beats = 0;
  int  packets = 0;
  bit  rst_seen_low = 1'b0;

  always @(posedge clk) begin
    logic [131:0] want;
    m_tready <= stall_out == 0 || ($urandom % 100) >= stall_out;
    if (m_tvalid && m_tready) begin
      want = out_words[out_ptr];
      beats++;
      if (m_tlast)
        packets++;
      if (tag(want) > 1)
        fail($sformatf("unexpected beat %032h (expected tag %0d)", m_tdata, tag(want)));
      else begin
        if (want[127:0] !== m_tdata || (tag(want) == 1) !== m_tlast)
          fail($sformatf("beat %0d: got %032h last %0d, want %032h last %0d",
                         out_ptr, m_tdata, m_tlast, want[127:0], tag(want)));
        out_ptr++;
      end
    end
    // after a reset the post-reset section is checked from its start
    if (!rst_n && !power_up)
      rst_seen_low <= 1'b1;
    if (rst_n && rst_seen_low) begin
      rst_seen_low <= 1'b0;
      while (tag(out_words[out_ptr]) != 14 && tag(out_words[out_ptr]) != 15)
        out_ptr++;
      if (tag(out_words[out_ptr]) == 14)
        out_ptr++;
    end
  end

  // reset behaviour at the ports
  int  low_edges = 0;
  int  ready_wait = -1;
  int  resets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      if (low_edges >= 5 && (s_tready || m_tvalid))
        fail("s_axis_tready or m_axis_tvalid high while the reset acts");
      ready_wait <= 0;
    end else begin
      low_edges = 0;
      if (ready_wait >= 0) begin
        if (s_tready) begin
          if (ready_wait != READY_DELAY)
            fail($sformatf("s_axis_tready rose %0d cycles after reset, expected %0d",
                           ready_wait, READY_DELAY));
          else if (!power_up)
            resets++;
          ready_wait <= -1;
        end else
          ready_wait <= ready_wait + 1;
      end
    end
  end

  // queue occupancy and ingress back-pressure
  int  queue_peak = 0;
  longint stall_cycles = 0;

  always @(posedge clk) begin
    if (int'(dut.u_queue.used) > 256)
      fail("envelope queue overflow");
    if (int'(dut.u_queue.used) > queue_peak)
      queue_peak = int'(dut.u_queue.used);
    if (rst_n && dut.u_reset.port_open && s_tvalid && !s_tready)
      stall_cycles++;
  end

  // profile as the ingress applies it; a load can wait behind a batch in the port buffer
  logic [431:0] profile [0:255];
  int  profile_nodes = 0;
  int  packet_type = 0;
  int  packet_beat = 0;

  always @(posedge clk) begin
    int n;
    logic [127:0] data;
    data = dut.u_ingress.head_data;
    if (!dut.top_rst_n)
      packet_beat = 0;
    else if (dut.u_ingress.pop) begin
      if (packet_beat == 0) begin
        packet_type = int'(data[3:0]);
        if (packet_type == 2) begin
          n = int'(data[16:8]);
          profile_nodes = (n == 0 || n > 256) ? 256 : n;
        end
      end else if (packet_type == 2 && packet_beat <= 4 * profile_nodes) begin
        n = (packet_beat - 1) / 4;
        case ((packet_beat - 1) % 4)
          0: profile[n][127:0] = data;
          1: profile[n][255:128] = data;
          2: profile[n][383:256] = data;
          default: profile[n][431:384] = data[47:0];
        endcase
      end
      packet_beat = dut.u_ingress.head_last ? 0 : packet_beat + 1;
    end
  end

  // sweep schedule at the lane pins
  int  batch_length [4];
  int  batch_strips = 0;
  int  batches = 0;
  int  sweep = 0;
  int  sweep_pass;
  int  sweep_strip;
  int  last_step = 0;
  longint last_valid = 0;
  longint batch_begin = -1;
  int  start_min = 1 << 30;
  int  start_max = 0;
  longint pause_cycles = 0;
  int  batch_max = 0;
  int  pauses = 0;
  int  steps_seen = 0;

  function automatic int strips_of(input int length);
    return (length + LANE_PES - 1) / LANE_PES;
  endfunction

  always @(posedge clk) begin
    int spacing;
    int want_pass;
    int want_strip;
    int gap;
    if (!rst_n) begin
      sweep = 0;
      batch_strips = 0;
      batch_begin = -1;
    end else if (check_schedule != 0) begin
      if (dut.u_dispatch.state == 3'd0 && dut.u_dispatch.queue_envelopes != 0
          && dut.u_dispatch.profile_valid && dut.u_dispatch.lane_busy == 0)
        batch_begin = cycle;
      for (int n = 0; n < 4; n++)
        if (dut.env_valid[n] && dut.env_ready[n] && dut.env_first[n])
          batch_length[n] = int'(dut.env_data[n][7:0]);
      for (int n = 1; n < 4; n++)
        if (dut.prof_valid[n] !== dut.prof_valid[0]
            || dut.prof_valid[0] && (dut.prof_pass[n] !== dut.prof_pass[0]
                                     || dut.prof_strip[n] !== dut.prof_strip[0]
                                     || dut.prof_step[n] !== dut.prof_step[0]
                                     || dut.prof_index[n] !== dut.prof_index[0]
                                     || dut.prof_last[n] !== dut.prof_last[0]
                                     || dut.prof_node[n] !== dut.prof_node[0]))
          fail($sformatf("lane %0d out of lockstep", n));
      if (dut.prof_valid[0]) begin
        steps_seen++;
        spacing = int'(cycle - last_valid);
        if (dut.prof_step[0] == 0) begin
          if (sweep == 0) begin
            batch_strips = 0;
            for (int m = 0; m < 4; m++)
              if (strips_of(batch_length[m]) > batch_strips)
                batch_strips = strips_of(batch_length[m]);
            gap = int'(cycle - batch_begin);
            if (gap < start_min) start_min = gap;
            if (gap > start_max) start_max = gap;
          end
          if (sweep < batch_strips) begin
            want_pass = 0;
            want_strip = sweep;
          end else begin
            want_pass = 1 + (sweep - batch_strips) % 2;
            want_strip = batch_strips - 1 - (sweep - batch_strips) / 2;
          end
          if (int'(dut.prof_pass[0]) != want_pass || int'(dut.prof_strip[0]) != want_strip)
            fail($sformatf("sweep %0d is pass %0d strip %0d, expected pass %0d strip %0d",
                           sweep, dut.prof_pass[0], dut.prof_strip[0], want_pass, want_strip));
          if (sweep != 0) begin
            if (sweep == batch_strips && spacing > 2 + 2 * SWEEP_GAP) begin
              pauses++;
              pause_cycles += spacing - 2 - 2 * SWEEP_GAP;
            end else if (spacing != 2 + 2 * SWEEP_GAP)
              fail($sformatf("sweep boundary of %0d cycles, expected %0d", spacing,
                             2 + 2 * SWEEP_GAP));
          end
          sweep_pass = want_pass;
          sweep_strip = want_strip;
        end else begin
          if (int'(dut.prof_step[0]) != last_step + 1 || spacing != 2)
            fail($sformatf("step %0d after %0d, %0d cycles apart", dut.prof_step[0], last_step,
                           spacing));
          if (int'(dut.prof_pass[0]) != sweep_pass || int'(dut.prof_strip[0]) != sweep_strip)
            fail("pass or strip changed inside a sweep");
        end
        if (dut.prof_step[0] < 256) begin
          if (dut.prof_index[0] != (dut.prof_pass[0] == PASS_B ? 8'd255 - dut.prof_step[0][7:0]
                                                              : dut.prof_step[0][7:0]))
            fail($sformatf("step %0d broadcasts slot %0d", dut.prof_step[0], dut.prof_index[0]));
          else if (int'(dut.prof_index[0]) < profile_nodes
                   && dut.prof_node[0] !== profile[dut.prof_index[0]])
            fail($sformatf("node of slot %0d differs from the loaded profile: %0h, want %0h",
                           dut.prof_index[0], dut.prof_node[0], profile[dut.prof_index[0]]));
        end
        if (dut.prof_last[0] != (int'(dut.prof_strip[0]) == batch_strips - 1))
          fail("prof_last wrong");
        last_step = int'(dut.prof_step[0]);
        last_valid = cycle;
        if (dut.prof_step[0] == 9'(SWEEP_STEPS - 1)) begin
          sweep++;
          if (sweep == 3 * batch_strips) begin
            sweep = 0;
            batches++;
            if (int'(cycle - batch_begin) > batch_max)
              batch_max = int'(cycle - batch_begin);
          end
        end
      end
    end
  end

  // end of the run
  int stub_errors;

  always @(posedge clk) begin
    if (input_done && out_ptr >= 0 && tag(out_words[out_ptr]) == 15 && !m_tvalid && drained_all
        || cycle > timeout) begin
      if (cycle > timeout)
        fail($sformatf("time-out, %0d of %0d expected beats seen", out_ptr, out_count));
      stub_errors = 0;
`ifdef LANE_STUB
      stub_errors = dut.u_lane0.errors + dut.u_lane1.errors + dut.u_lane2.errors
                    + dut.u_lane3.errors;
`endif
      errors += stub_errors;
      $display("beats %0d, packets %0d, batches %0d, steps %0d, resets %0d", beats, packets,
               batches, steps_seen, resets);
      if (batches > 0)
        $display("batch start: %0d to %0d cycles from dispatch to the first step", start_min,
                 start_max);
      if (batches > 0)
        $display("longest batch: %0d cycles from dispatch to the last step", batch_max);
      $display("pauses before the first R: %0d, %0d cycles in all", pauses, pause_cycles);
      $display("queue peak %0d words, ingress held off %0d cycles, %0d cycles", queue_peak,
               stall_cycles, cycle);
      if (errors == 0)
        $display("PASS %s", case_path);
      else
        $display("FAIL %s: %0d errors", case_path, errors);
      $finish;
    end
  end

endmodule
