// Wollongong-PDD top-level testbench

module pdd_top_tb;
  import pdd_pkg::*;

  // case file tags
  localparam logic [3:0] TAG_BEAT = 4'h0;
  localparam logic [3:0] TAG_LAST = 4'h1;
  localparam logic [3:0] TAG_IDLE = 4'h2;
  localparam logic [3:0] TAG_DRAIN = 4'h3;
  localparam logic [3:0] TAG_RESET = 4'hE;
  localparam logic [3:0] TAG_END = 4'hF;

  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_SECTIONS = 64;
  localparam int MAX_MARKS = 256;
  localparam int MAX_PHASES = 256;

  // reset timing
  localparam int RESET_CYCLES = 8;
  localparam int READY_LOW_CYCLES = 6;
  localparam int PORT_WAIT_LIMIT = 4096;
  localparam realtime RESET_SKEW = 0.05;

  // The reset reaches the logic at the third edge that sees the pin low. Outputs are sampled
  // before each edge's update, so they are judged low from the fourth edge of a reset.
  localparam int RESET_ACT_CYCLES = 3;

  // reset modes: the pin moves at an edge, or, with the egress stalled on a last beat and a
  // beat offered on the ingress, half a cycle after an edge or just before one
  localparam int RESET_AT_EDGE = 0;
  localparam int RESET_HALF = 1;
  localparam int RESET_BEFORE = 2;

  // one full-size batch, with room for batch start and traceback
  localparam int STRIP_COUNT = (128 + LANE_PES - 1) / LANE_PES;
  localparam int BATCH_CYCLES = 6 * STRIP_COUNT * (256 + LANE_PES - 1 + 4) + 4096;
  localparam int STALL_LIMIT = 2 * BATCH_CYCLES;
  localparam int TAIL_CYCLES = 4096;

  // egress ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // ingress phases
  localparam int PHASE_RESET = 0;
  localparam int PHASE_RUN = 1;
  localparam int PHASE_DONE = 2;
  localparam int PHASE_TAIL = 3;
  localparam int PHASE_PORT_WAIT = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         scan_en = 1'b0;

  pdd_top dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .clk           (clk)
  );

  // Give every scalar a start value, because gate runs randomize uninitialised variables.
  logic [131:0] in_words [CASE_WORDS];
  logic [131:0] out_words [CASE_WORDS];

  string test_name = "";
  string ready_name = "always";
  int    ready_mode = READY_ALWAYS;
  bit    gaps = 1'b0;
  int    seed = 1;
  bit    loaded = 1'b0;
  bit    failed = 1'b0;

  // expected stream by section
  int section_start [MAX_SECTIONS];
  int section_end [MAX_SECTIONS];
  int section_packet_count [MAX_SECTIONS];
  int packet_end [CASE_WORDS];
  int out_beats = 0;
  int out_packets = 0;
  int in_beats = 0;
  int in_length = 0;
  int idle_total = 0;
  int reset_total = 0;
  bit skip_first_section = 1'b0;

  // case information
  int info_envelopes = -1;
  int info_full_size = -1;
  int info_cycles = -1;
  longint cycle_limit = 0;

  // run state
  longint cycle = 0;
  int     phase = PHASE_RESET;
  int     in_index = 0;
  int     idle_left = -1;
  int     reset_length = RESET_CYCLES;
  int     reset_mode = RESET_AT_EDGE;
  int     reset_edges = 0;
  int     port_wait = 0;
  int     lost_beats = 0;
  int     since_rise = 0;
  bit     judging = 1'b0;
  bit     reset_mapped = 1'b0;
  int     section = 0;
  int     out_index = 0;
  int     beats_sent = 0;
  int     beats_checked = 0;
  int     tail_left = 0;
  int     stall_cycles = 0;
  longint bench_stall_cycles = 0;
  int     progress_step = 1;
  int     progress_next = 1;
  logic [31:0] random_state = 32'h1;
  int     ready_left = 0;

  // ingress packet parser
  bit     in_header = 1'b1;
  int     in_type = 0;
  int     in_count = 0;
  int     in_need = 0;
  int     envelopes_complete = 0;
  int     full_size_sent = 0;
  bit     barrier = 1'b0;
  int     barrier_envelopes = 0;
  int     barrier_quiet = 0;

  // egress packet tracking
  bit     out_first = 1'b1;
  int     packets_seen = 0;
  bit     hold_pending = 1'b0;
  logic [127:0] hold_data = '0;
  logic   hold_last = 1'b0;
  bit     hold_ready = 1'b0;

  // batches of the sustained workload, each headed by a marked result packet
  int     mark_count = 0;
  int     mark_next = 0;
  int     mark_packet [MAX_MARKS];
  int     mark_phase [MAX_MARKS];
  int     section_first_packet [MAX_SECTIONS];
  string  phase_name [MAX_PHASES];
  bit     phase_used [MAX_PHASES];
  longint phase_last [MAX_PHASES];
  longint phase_worst [MAX_PHASES];
  int     phase_intervals [MAX_PHASES];

  // queue-full evidence
  int     full_streak = 0;
  int     full_streak_best = 0;
  int     full_outstanding = 0;

  // clock from the period that sign-off passes
  realtime half_period = 0.5333;
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // Keep the first failure only, so that BENCH FAIL stays the last line.
  task automatic finish_fail(input string reason);
    if (!failed) begin
      $display("%s", reason);
      $display("cycle %0d, beats sent %0d, beats checked %0d", cycle, beats_sent, beats_checked);
    end
    failed = 1'b1;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // ASCII name, high byte first, without its leading zeros
  function automatic string text_of(input logic [119:0] bits);
    string text;
    text = "";
    for (int b = 14; b >= 0; b--)
      if (bits[8 * b +: 8] != 8'h00)
        text = $sformatf("%s%c", text, bits[8 * b +: 8]);
    return text;
  endfunction

  // beats expected once the first count envelopes of the section are answered
  function automatic int expected_through(input int count);
    int first;
    first = section_start[section];
    if (count > section_packet_count[section])
      return section_end[section];
    if (count == 0)
      return first;
    return packet_end[first + count - 1];
  endfunction

  // load the case
  task automatic load_case();
    string in_name;
    string out_name;
    string info_name;
    string line;
    string key;
    string text;
    int value;
    int packet;
    int fd;
    int in_resets;
    int out_resets;
    int packet_index;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
      return;
    end
    if ($value$plusargs("ready=%s", ready_name)) begin
      if (ready_name == "always")
        ready_mode = READY_ALWAYS;
      else if (ready_name == "random")
        ready_mode = READY_RANDOM;
      else if (ready_name == "stall")
        ready_mode = READY_STALL;
      else begin
        finish_fail($sformatf("unknown +ready=%s", ready_name));
        return;
      end
    end
    if ($value$plusargs("seed=%d", seed))
      gaps = 1'b1;
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;

    in_name = {"tests/cases/", test_name, ".in.hex"};
    out_name = {"tests/cases/", test_name, ".out.hex"};
    info_name = {"tests/cases/", test_name, ".info"};

    // check the files before reading them
    fd = $fopen(in_name, "r");
    if (fd == 0) begin
      finish_fail({"cannot open ", in_name});
      return;
    end
    $fclose(fd);
    fd = $fopen(out_name, "r");
    if (fd == 0) begin
      finish_fail({"cannot open ", out_name});
      return;
    end
    $fclose(fd);

    for (int n = 0; n < MAX_PHASES; n++) begin
      phase_name[n] = "";
      phase_used[n] = 1'b0;
      phase_last[n] = -1;
      phase_worst[n] = 0;
      phase_intervals[n] = 0;
    end

    // read the information file, with the workload's phases and the packets that head its batches
    fd = $fopen(info_name, "r");
    if (fd == 0) begin
      finish_fail({"cannot open ", info_name});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "%s", key) != 1)
        continue;
      if (key == "phase") begin
        if ($sscanf(line, "%s %d %s", key, value, text) != 3 || value <= 0 || value >= MAX_PHASES) begin
          finish_fail({info_name, ": cannot read ", line});
          return;
        end
        phase_name[value] = text;
        phase_used[value] = 1'b1;
      end else if (key == "batch") begin
        if ($sscanf(line, "%s %d %d", key, value, packet) != 3 || value <= 0 || value >= MAX_PHASES
            || !phase_used[value] || mark_count >= MAX_MARKS
            || (mark_count > 0 && packet <= mark_packet[mark_count - 1])) begin
          finish_fail({info_name, ": cannot read ", line});
          return;
        end
        mark_phase[mark_count] = value;
        mark_packet[mark_count] = packet;
        mark_count++;
      end else if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "envelopes")
          info_envelopes = value;
        else if (key == "full_size")
          info_full_size = value;
        else if (key == "cycles")
          info_cycles = value;
      end
    end
    $fclose(fd);
    if (info_envelopes < 0 || info_full_size < 0 || info_cycles < 0) begin
      finish_fail({info_name, " lacks envelopes, full_size or cycles"});
      return;
    end

    // mark every word as the end so that a short file cannot run into stale data
    for (int i = 0; i < CASE_WORDS; i++) begin
      in_words[i] = {TAG_END, 128'h0};
      out_words[i] = {TAG_END, 128'h0};
    end
    $readmemh(in_name, in_words);
    $readmemh(out_name, out_words);

    // scan the input
    in_resets = 0;
    in_length = -1;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case (in_words[i][131:128])
        TAG_BEAT, TAG_LAST:
          in_beats++;
        TAG_IDLE:
          idle_total += int'(in_words[i][31:0]);
        TAG_DRAIN: ;
        TAG_RESET: begin
          in_resets++;
          reset_total += int'(in_words[i][31:0]) + RESET_CYCLES;
        end
        TAG_END:
          in_length = i;
        default: begin
          finish_fail($sformatf("%s line %0d: unknown tag %h", in_name, i + 1, in_words[i][131:128]));
          return;
        end
      endcase
      if (in_length >= 0)
        break;
    end
    if (in_length < 0) begin
      finish_fail({in_name, " has no end tag"});
      return;
    end

    // split the expected stream into sections at the reset tags
    out_resets = 0;
    section_start[0] = 0;
    section_first_packet[0] = 0;
    packet_index = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      logic [3:0] tag;
      tag = out_words[i][131:128];
      if (tag == TAG_BEAT || tag == TAG_LAST) begin
        out_beats++;
        if (tag == TAG_LAST) begin
          packet_end[section_start[out_resets] + packet_index] = i + 1;
          packet_index++;
          out_packets++;
        end
      end else if (tag == TAG_RESET || tag == TAG_END) begin
        section_end[out_resets] = i;
        section_packet_count[out_resets] = packet_index;
        if (tag == TAG_END)
          break;
        out_resets++;
        if (out_resets >= MAX_SECTIONS) begin
          finish_fail("too many reset markers");
          return;
        end
        section_start[out_resets] = i + 1;
        section_first_packet[out_resets] = out_packets;
        packet_index = 0;
      end else begin
        finish_fail($sformatf("%s line %0d: tag %h is not allowed", out_name, i + 1, tag));
        return;
      end
      if (i == CASE_WORDS - 1) begin
        finish_fail({out_name, " has no end tag"});
        return;
      end
    end

    // pair the reset markers of the two files
    if (in_resets == out_resets)
      skip_first_section = 1'b0;
    else if (in_resets == out_resets + 1 && in_words[0][131:128] == TAG_RESET)
      skip_first_section = 1'b1;
    else begin
      finish_fail($sformatf("%0d resets in the input but %0d in the expected stream", in_resets, out_resets));
      return;
    end
    if (!skip_first_section && in_words[0][131:128] == TAG_RESET && section_end[0] != section_start[0]) begin
      finish_fail("expected beats before the first reset");
      return;
    end

    // Allow twice the scheduled cycles, slow handshakes, idles and resets.
    // Cycles in which the bench itself holds back the egress are added as they happen.
    cycle_limit = 2 * longint'(info_cycles) + 16 * (in_beats + out_beats) + idle_total + reset_total
                  + TAIL_CYCLES;

    // take the first reset from the file, or the shortest legal one
    if (in_words[0][131:128] == TAG_RESET) begin
      reset_length = int'(in_words[0][31:0]);
      reset_mapped = !skip_first_section;
      in_index = 1;
    end else begin
      reset_length = RESET_CYCLES;
      reset_mapped = 1'b0;
      in_index = 0;
    end
    if (reset_length < RESET_CYCLES)
      reset_length = RESET_CYCLES;

    progress_step = out_beats / 4 + 1;
    progress_next = progress_step;
    $display("test %s: %0d ingress beats, %0d egress beats in %0d packets, %0d resets, ready %s%s",
             test_name, in_beats, out_beats, out_packets, in_resets, ready_name,
             gaps ? $sformatf(", ingress gaps, seed %0d", seed) : "");
    $display("case: %0d envelopes, %0d full-size, cycle limit %0d", info_envelopes, info_full_size, cycle_limit);
  endtask

  initial begin
    load_case();
    if (failed) begin
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
  end

  // parse one accepted ingress beat
  task automatic take_ingress(input logic [127:0] data, input logic last);
    int length;
    if (in_header) begin
      in_type = int'(data[3:0]);
      in_count = 1;
      if (in_type == 3) begin
        length = int'(data[31:24]);
        if (length == 0 || length > 128)
          length = 128;
        in_need = 1 + ceil_div(length, 24);
        if (length == 128)
          full_size_sent++;
      end else if (in_type == 1 || in_type == 2) begin
        if (envelopes_complete > packets_seen) begin
          barrier = 1'b1;
          barrier_envelopes = envelopes_complete;
        end
      end
    end else begin
      in_count++;
    end
    in_header = last;
    if (last) begin
      if (in_type == 3 && in_count >= in_need)
        envelopes_complete++;
      if (in_type == 1 || in_type == 2)
        barrier_quiet = 32;
    end
  endtask

  // compare one egress beat
  task automatic take_egress(input logic [127:0] data, input logic last);
    logic [131:0] word;
    int position;
    if (out_index >= section_end[section]) begin
      finish_fail($sformatf("egress beat %0d of section %0d is past the end of the expected stream: %032h last %0b",
                            out_index - section_start[section], section, data, last));
      return;
    end
    word = out_words[out_index];
    position = out_index - section_start[section];
    if (data !== word[127:0] || last !== word[128])
      finish_fail($sformatf("egress beat %0d of section %0d (packet %0d): expected %032h last %0b, seen %032h last %0b",
                            position, section, packets_seen, word[127:0], word[128], data, last));

    if (out_first && mark_next < mark_count
        && mark_packet[mark_next] == section_first_packet[section] + packets_seen)
      take_mark(data);
    out_first = last;
    if (last)
      packets_seen++;
    out_index++;
    beats_checked++;
    if (beats_checked >= progress_next && !failed) begin
      $display("progress: cycle %0d, beats sent %0d of %0d, beats checked %0d of %0d",
               cycle, beats_sent, in_beats, beats_checked, out_beats);
      progress_next += progress_step;
    end
  endtask

  // time the batch that a marked envelope heads against the phase's batch before it
  task automatic take_mark(input logic [127:0] data);
    int phase;
    longint interval;
    phase = mark_phase[mark_next];
    mark_next++;
    if (data[3:0] != 4'd1 || data[31:24] != 8'd128) begin
      finish_fail($sformatf("workload %s: marked packet %0d begins %032h, not a full-size result header",
                            phase_name[phase], mark_packet[mark_next - 1], data));
      return;
    end
    if (phase_last[phase] >= 0) begin
      interval = cycle - phase_last[phase];
      $display("workload %s: batch of envelope %04h, result header %0d cycles after the batch before",
               phase_name[phase], data[23:8], interval);
      if (interval > phase_worst[phase])
        phase_worst[phase] = interval;
      phase_intervals[phase]++;
    end
    phase_last[phase] = cycle;
  endtask

  // worst batch period over every phase
  task automatic report_workload();
    longint worst;
    worst = 0;
    if (mark_next != mark_count) begin
      finish_fail($sformatf("workload: %0d of %0d marked result packets seen", mark_next, mark_count));
      return;
    end
    for (int n = 0; n < MAX_PHASES; n++) begin
      if (phase_used[n]) begin
        if (phase_intervals[n] == 0) begin
          finish_fail($sformatf("workload %s: no pair of full-size batches to measure", phase_name[n]));
          return;
        end
        $display("workload %s: worst %0d cycles over %0d batch periods", phase_name[n], phase_worst[n],
                 phase_intervals[n]);
        if (phase_worst[n] > worst)
          worst = phase_worst[n];
      end
    end
    $display("%0d full-size envelopes, %0d marked batches", full_size_sent, mark_count);
    $display("FIGURE envelope_cycles %0d", worst);
    $display("FIGURE lane_pes %0d", LANE_PES);
  endtask

  // choose the next ingress action, after any accepted beat has been taken
  task automatic drive_ingress(input bit no_gap);
    logic [131:0] word;
    logic [31:0] draw;
    bit decided;
    decided = 1'b0;
    while (!decided) begin
      word = in_words[in_index];
      case (word[131:128])
        TAG_BEAT, TAG_LAST: begin
          draw = next_random();
          if (gaps && !no_gap && draw[1:0] == 2'b00) begin
            s_axis_tvalid <= 1'b0;
          end else begin
            s_axis_tdata <= word[127:0];
            s_axis_tlast <= word[128];
            s_axis_tvalid <= 1'b1;
          end
          decided = 1'b1;
        end
        TAG_IDLE: begin
          if (idle_left < 0)
            idle_left = int'(word[31:0]);
          if (idle_left == 0) begin
            idle_left = -1;
            in_index++;
          end else begin
            idle_left--;
            s_axis_tvalid <= 1'b0;
            decided = 1'b1;
          end
        end
        TAG_DRAIN: begin
          if (envelopes_complete > section_packet_count[section])
            finish_fail($sformatf("input line %0d: %0d envelopes sent but section %0d expects only %0d packets",
                                  in_index + 1, envelopes_complete, section, section_packet_count[section]));
          if (out_index >= expected_through(envelopes_complete)) begin
            in_index++;
          end else begin
            s_axis_tvalid <= 1'b0;
            decided = 1'b1;
          end
        end
        TAG_RESET: begin
          reset_length = int'(word[31:0]);
          if (reset_length < RESET_CYCLES)
            reset_length = RESET_CYCLES;
          reset_mode = int'(word[35:32]);
          reset_mapped = 1'b1;
          reset_edges = 0;
          s_axis_tvalid <= 1'b0;
          in_header = 1'b1;
          barrier = 1'b0;
          in_index++;
          if (reset_mode == RESET_AT_EDGE) begin
            rst_n <= 1'b0;
            phase = PHASE_RESET;
            $display("progress: cycle %0d, reset for %0d cycles after %0d beats sent", cycle, reset_length,
                     beats_sent);
          end else if (reset_mode == RESET_HALF || reset_mode == RESET_BEFORE) begin
            if (in_words[in_index][131:128] != TAG_BEAT && in_words[in_index][131:128] != TAG_LAST)
              finish_fail($sformatf("input line %0d: a port reset must be followed by a beat", in_index));
            hold_ready = 1'b1;
            port_wait = 0;
            phase = PHASE_PORT_WAIT;
            $display("progress: cycle %0d, m_axis_tready held low for a reset behind packet %0d", cycle,
                     packets_seen);
          end else begin
            finish_fail($sformatf("input line %0d: unknown reset mode %0d", in_index, reset_mode));
          end
          decided = 1'b1;
        end
        default: begin
          s_axis_tvalid <= 1'b0;
          phase = PHASE_DONE;
          decided = 1'b1;
        end
      endcase
    end
  endtask

  // drive the pin half a cycle after this edge, or just before the next one
  task automatic set_reset_pin(input logic value);
    realtime delay;
    delay = reset_mode == RESET_HALF ? half_period : 2.0 * half_period - RESET_SKEW;
    fork
      begin
        #(delay);
        rst_n = value;
      end
    join_none
  endtask

  // Reset with the last beat of a packet held on the egress and a beat offered on the ingress
  // throughout, which the logic must not take once the reset has reached it.
  task automatic start_port_reset();
    int last_word;
    string fall;
    last_word = section_end[section] - 1;
    if (out_index != last_word || m_axis_tdata !== out_words[last_word][127:0]) begin
      finish_fail($sformatf("port reset: egress holds %032h, expected %032h, the last beat of section %0d",
                            m_axis_tdata, out_words[last_word][127:0], section));
      return;
    end
    s_axis_tdata <= in_words[in_index][127:0];
    s_axis_tlast <= in_words[in_index][128];
    s_axis_tvalid <= 1'b1;
    set_reset_pin(1'b0);
    reset_edges = 0;
    lost_beats = 0;
    phase = PHASE_RESET;
    if (reset_mode == RESET_HALF)
      fall = "half a cycle after this edge";
    else
      fall = "just before the next edge";
    $display("progress: cycle %0d, reset for %0d cycles from %s, last beat %032h held on the egress, ingress beat offered",
             cycle, reset_length, fall, m_axis_tdata);
  endtask

  // egress ready pattern
  task automatic drive_ready();
    logic [31:0] draw;
    draw = next_random();
    if (hold_ready)
      m_axis_tready <= 1'b0;
    else case (ready_mode)
      READY_ALWAYS:
        m_axis_tready <= 1'b1;
      READY_RANDOM:
        m_axis_tready <= draw[0];
      default: begin
        if (ready_left == 0) begin
          if (m_axis_tready) begin
            m_axis_tready <= 1'b0;
            ready_left = 2000 + int'(draw % 6000);
          end else begin
            m_axis_tready <= 1'b1;
            ready_left = 1 + int'(draw % 16);
          end
        end else begin
          ready_left--;
        end
      end
    endcase
  endtask

  always @(posedge clk) begin
    bit in_fire;
    bit out_fire;
    bit no_gap;

    if (loaded) begin
      cycle++;
      in_fire = s_axis_tvalid && s_axis_tready;
      out_fire = m_axis_tvalid && m_axis_tready;
      no_gap = 1'b0;

      // reset window checks
      if (!rst_n) begin
        reset_edges++;
        if (reset_mode != RESET_AT_EDGE)
          $display("progress: cycle %0d, reset cycle %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                   cycle, reset_edges, s_axis_tready, m_axis_tvalid, m_axis_tlast);
        if (reset_edges > RESET_ACT_CYCLES) begin
          judging = 1'b1;
          if (s_axis_tready !== 1'b0)
            finish_fail($sformatf("s_axis_tready is %b in reset cycle %0d", s_axis_tready, reset_edges));
          if (m_axis_tvalid !== 1'b0)
            finish_fail($sformatf("m_axis_tvalid is %b in reset cycle %0d", m_axis_tvalid, reset_edges));
          if (m_axis_tlast !== 1'b0)
            finish_fail($sformatf("m_axis_tlast is %b in reset cycle %0d", m_axis_tlast, reset_edges));
        end
      end else if (since_rise < READY_LOW_CYCLES) begin
        since_rise++;
        if (judging && s_axis_tready !== 1'b0)
          finish_fail($sformatf("s_axis_tready is %b in cycle %0d after reset", s_axis_tready, since_rise));
        if (judging && m_axis_tvalid !== 1'b0)
          finish_fail($sformatf("m_axis_tvalid is %b in cycle %0d after reset", m_axis_tvalid, since_rise));
      end

      if (judging) begin
        // egress protocol
        if ($isunknown(m_axis_tvalid))
          finish_fail("m_axis_tvalid is unknown");
        if (rst_n && hold_pending) begin
          if (m_axis_tvalid !== 1'b1)
            finish_fail("m_axis_tvalid fell before the beat was taken");
          if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
            finish_fail($sformatf("egress beat changed while stalled: %032h last %0b became %032h last %0b",
                                  hold_data, hold_last, m_axis_tdata, m_axis_tlast));
        end
        hold_pending = rst_n && m_axis_tvalid && !m_axis_tready;
        hold_data = m_axis_tdata;
        hold_last = m_axis_tlast;
        if (phase == PHASE_TAIL && m_axis_tvalid)
          finish_fail($sformatf("egress beat after the end: %032h last %0b", m_axis_tdata, m_axis_tlast));
        if (out_fire)
          take_egress(m_axis_tdata, m_axis_tlast);
      end

      // A beat taken in the reset window is lost with the reset, and the bench offers it again.
      if (in_fire && phase == PHASE_RESET) begin
        lost_beats++;
        if (reset_edges > RESET_ACT_CYCLES)
          finish_fail($sformatf("ingress beat taken in reset cycle %0d, after the reset reached the logic",
                                reset_edges));
        else
          $display("progress: cycle %0d, ingress beat taken in reset cycle %0d and lost", cycle, reset_edges);
      end else if (in_fire) begin
        take_ingress(s_axis_tdata, s_axis_tlast);
        in_index++;
        beats_sent++;
      end

      // queue-full evidence
      if (barrier && packets_seen >= barrier_envelopes)
        barrier = 1'b0;
      if (barrier_quiet > 0)
        barrier_quiet--;
      if (judging && rst_n && since_rise >= READY_LOW_CYCLES && s_axis_tvalid && !s_axis_tready
          && !barrier && barrier_quiet == 0
          && ((in_header && s_axis_tdata[3:0] == 4'd3) || (!in_header && in_type == 3))) begin
        full_streak++;
        if (full_streak > full_streak_best) begin
          full_streak_best = full_streak;
          full_outstanding = envelopes_complete - packets_seen;
        end
      end else begin
        full_streak = 0;
      end

      // watchdog
      if (in_fire || out_fire)
        stall_cycles = 0;
      else if (m_axis_tvalid && !m_axis_tready)
        bench_stall_cycles++;
      else if (rst_n && (s_axis_tvalid || out_index < expected_through(envelopes_complete)
                         || phase == PHASE_DONE))
        stall_cycles++;
      if (stall_cycles > STALL_LIMIT)
        finish_fail($sformatf("no progress for %0d cycles, %0d of %0d input lines done, %0d egress beats of section %0d checked",
                              stall_cycles, in_index, in_length, out_index - section_start[section], section));
      if (cycle > cycle_limit + bench_stall_cycles)
        finish_fail($sformatf("run passed its limit of %0d cycles", cycle_limit + bench_stall_cycles));

      // next ingress action
      case (phase)
        PHASE_PORT_WAIT: begin
          port_wait++;
          if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && s_axis_tready === 1'b1)
            start_port_reset();
          else if (port_wait > PORT_WAIT_LIMIT)
            finish_fail($sformatf("port reset: no last beat held on the egress with s_axis_tready high in %0d cycles",
                                  PORT_WAIT_LIMIT));
        end
        PHASE_RESET: begin
          if (reset_edges >= reset_length) begin
            if (reset_mode == RESET_AT_EDGE)
              rst_n <= 1'b1;
            else
              set_reset_pin(1'b1);
            reset_edges = 0;
            since_rise = 0;
            hold_pending = 1'b0;
            hold_ready = 1'b0;
            if (reset_mode != RESET_AT_EDGE)
              $display("progress: cycle %0d, reset released, %0d ingress beats lost in it", cycle, lost_beats);
            if (reset_mapped) begin
              section++;
              out_index = section_start[section];
              out_first = 1'b1;
              envelopes_complete = 0;
              packets_seen = 0;
            end
            phase = PHASE_RUN;
            no_gap = 1'b1;
          end
        end
        PHASE_DONE: begin
          s_axis_tvalid <= 1'b0;
          if (out_index >= section_end[section]) begin
            $display("progress: cycle %0d, all %0d beats sent and %0d checked", cycle, beats_sent, beats_checked);
            phase = PHASE_TAIL;
            tail_left = TAIL_CYCLES;
          end
        end
        PHASE_TAIL: begin
          tail_left--;
          if (tail_left == 0 && !failed) begin
            if (test_name == "queue_full" && full_streak_best < 64)
              finish_fail($sformatf("queue_full: s_axis_tready never held low on a full queue (longest stall %0d cycles)",
                                    full_streak_best));
            else if (test_name == "queue_full")
              $display("queue_full: longest stall %0d cycles with %0d envelopes unanswered",
                       full_streak_best, full_outstanding);
            if (mark_count > 0)
              report_workload();
            if (!failed) begin
              $display("%0d beats sent, %0d beats checked, %0d cycles", beats_sent, beats_checked, cycle);
              $display("BENCH PASS");
              $finish;
            end
          end
        end
        default: ;
      endcase
      if (phase == PHASE_RUN && (!s_axis_tvalid || in_fire))
        drive_ingress(no_gap);

      drive_ready();

      if (failed) begin
        $display("BENCH FAIL");
        loaded = 1'b0;
        $finish;
      end
    end
  end

endmodule
