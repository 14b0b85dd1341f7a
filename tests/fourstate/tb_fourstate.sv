// Four-state reset bench

`timescale 1ns/1ps

module tb_fourstate;

  // case file tags
  localparam logic [3:0] TAG_BEAT = 4'h0;
  localparam logic [3:0] TAG_LAST = 4'h1;
  localparam logic [3:0] TAG_RESET = 4'hE;
  localparam logic [3:0] TAG_END = 4'hF;

  localparam int CASE_WORDS = 1 << 14;
  localparam int MAX_SECTIONS = 8;

  // reset timing
  localparam int POWER_UP_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LOW_CYCLES = 6;
  localparam int TAIL_CYCLES = 256;

  // The pin reset passes two synchronizer flops and the top's register, so the port
  // controls are low from the third edge that sees rst_n low.
  localparam int RESET_ACT_CYCLES = 3;

  // Leave every input undriven until the bench sets it, so it starts as X.
  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         scan_en;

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

  always #0.5333 clk = ~clk;

  // options
  string case_name = "";
  bit    skip_reset = 1'b0;
  int    poison_cycle = -1;
  int    max_cycles = 100000;
  int    ready_percent = 75;
  int    stop_cycle = -1;

  // case data
  logic [131:0] in_words [CASE_WORDS];
  logic [131:0] out_words [CASE_WORDS];
  int section_start [MAX_SECTIONS];
  int section_end [MAX_SECTIONS];
  int sections = 0;

  // run state
  int     cycle = 0;
  int     reset_edges = 0;
  int     reset_length = RESET_CYCLES;
  int     since_rise = -1;
  bit     resetting = 1'b0;
  bit     port_checks = 1'b0;
  bit     inner_checks = 1'b0;
  bit     streaming = 1'b0;
  bit     input_done = 1'b0;
  int     in_index = 0;
  int     section = 0;
  bit     section_pending = 1'b0;
  int     out_index = 0;
  int     beats_sent = 0;
  int     beats_checked = 0;
  int     section_seen [MAX_SECTIONS];
  int     tail_left = -1;
  int     errors = 0;
  int     checks = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // Report the first failure of each check, and count the rest.
  localparam int MAX_FAILURES = 128;
  string  failure_name [MAX_FAILURES];
  int     failure_count [MAX_FAILURES];
  int     failure_first [MAX_FAILURES];
  int     failure_kinds = 0;

  task automatic fail_on(input string name, input string text);
    int kind;
    kind = 0;
    while (kind < failure_kinds && failure_name[kind] != name)
      kind++;
    if (kind == failure_kinds && kind < MAX_FAILURES) begin
      failure_name[kind] = name;
      failure_count[kind] = 0;
      failure_first[kind] = cycle;
      failure_kinds++;
      $display("FAIL cycle %0d: %s", cycle, text);
    end
    if (kind < MAX_FAILURES)
      failure_count[kind]++;
    errors++;
  endtask

  task automatic fail(input string text);
    fail_on(text, text);
  endtask

  task automatic known(input logic value, input string name);
    checks++;
    if ($isunknown(value))
      fail_on(name, $sformatf("%s is %b", name, value));
  endtask

  // The enable must be known, and the write enable and address while it is high.
  // The queue and record memories register we and addr without reset, which the enable makes safe.
  task automatic known_ram(input logic ce, input logic we, input logic [7:0] addr, input string name);
    known(ce, {name, ".ce_in"});
    checks++;
    if (ce === 1'b1 && $isunknown({we, addr}))
      fail_on({name, " access"}, $sformatf("%s has we_in %b, addr_in %b while ce_in is 1", name, we, addr));
  endtask

  // read one hex file, one word a line
  task automatic read_words(input string name, input bit expected);
    int fd;
    int count;
    logic [131:0] word;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", name);
      errors++;
      return;
    end
    count = 0;
    while (count < CASE_WORDS && $fscanf(fd, "%h", word) == 1) begin
      if (expected)
        out_words[count] = word;
      else
        in_words[count] = word;
      count++;
    end
    $fclose(fd);
  endtask

  // load the case
  task automatic load_case();
    string in_name;
    string out_name;
    int fd;

    in_name = {case_name, ".in.hex"};
    out_name = {case_name, ".out.hex"};
    foreach (in_words[i]) begin
      in_words[i] = {TAG_END, 128'h0};
      out_words[i] = {TAG_END, 128'h0};
    end
    read_words(in_name, 1'b0);
    read_words(out_name, 1'b1);
    if (errors != 0)
      return;

    // split the expected stream at the reset markers
    section_start[0] = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case (out_words[i][131:128])
        TAG_BEAT, TAG_LAST: ;
        TAG_RESET, TAG_END: begin
          section_end[sections] = i;
          section_seen[sections] = 0;
          sections++;
          if (out_words[i][131:128] == TAG_END)
            break;
          section_start[sections] = i + 1;
        end
        default: begin
          $display("FAIL %s line %0d: tag %h is not allowed", out_name, i + 1, out_words[i][131:128]);
          errors++;
          return;
        end
      endcase
    end
    $display("case %s: %0d expected sections, %0d egress beats after the last reset",
             case_name, sections, section_end[sections - 1] - section_start[sections - 1]);
  endtask

  // egress ready pattern
  function automatic logic next_ready();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < ready_percent;
  endfunction

  // start a reset of the given length
  task automatic begin_reset(input int length);
    reset_length = length < RESET_CYCLES ? RESET_CYCLES : length;
    reset_edges = 0;
    resetting = 1'b1;
    rst_n <= skip_reset ? 1'b1 : 1'b0;
    s_axis_tvalid <= 1'b0;
  endtask

  // present the next ingress beat or act on a tag
  task automatic next_ingress();
    logic [131:0] word;
    word = in_words[in_index];
    case (word[131:128])
      TAG_BEAT, TAG_LAST: begin
        s_axis_tdata <= word[127:0];
        s_axis_tlast <= word[128];
        s_axis_tvalid <= 1'b1;
      end
      TAG_RESET: begin
        $display("progress: cycle %0d, reset of %0d cycles after %0d beats sent", cycle, int'(word[31:0]),
                 beats_sent);
        in_index++;
        begin_reset(int'(word[31:0]));
        section_pending = 1'b1;
      end
      TAG_END: begin
        s_axis_tvalid <= 1'b0;
        if (!input_done)
          $display("progress: cycle %0d, all %0d beats sent", cycle, beats_sent);
        input_done = 1'b1;
      end
      default: begin
        fail($sformatf("input line %0d: tag %h is not allowed", in_index + 1, word[131:128]));
        s_axis_tvalid <= 1'b0;
        input_done = 1'b1;
      end
    endcase
  endtask

  // compare one egress beat
  task automatic take_egress();
    logic [131:0] word;
    int position;
    if (out_index >= section_end[section]) begin
      fail_on("egress beat", $sformatf("egress beat past the end of section %0d: %032h last %b", section,
                                       m_axis_tdata, m_axis_tlast));
      return;
    end
    word = out_words[out_index];
    position = out_index - section_start[section];
    if (m_axis_tdata !== word[127:0] || m_axis_tlast !== word[128])
      fail_on("egress beat", $sformatf("egress beat %0d of section %0d: expected %032h last %b, seen %032h last %b",
                                       position, section, word[127:0], word[128], m_axis_tdata, m_axis_tlast));
    out_index++;
    section_seen[section]++;
    beats_checked++;
    if (m_axis_tlast)
      $display("progress: cycle %0d, %0d egress beats checked", cycle, beats_checked);
  endtask

  // block ports, every cycle once the reset has acted
  task automatic check_ports();
    known(s_axis_tready, "s_axis_tready");
    known(m_axis_tvalid, "m_axis_tvalid");
    known(m_axis_tlast, "m_axis_tlast");
    checks++;
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      fail_on("m_axis_tdata", $sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));

    // check that the ports stay closed in reset and for six cycles after it
    if (resetting && reset_edges >= RESET_ACT_CYCLES
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0))
      fail_on("port open in reset", $sformatf("port open in reset cycle %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                                              reset_edges, s_axis_tready, m_axis_tvalid, m_axis_tlast));
    if (!resetting && since_rise >= 0 && since_rise < READY_LOW_CYCLES && s_axis_tready !== 1'b0)
      fail_on("s_axis_tready after reset", $sformatf("s_axis_tready is %b in cycle %0d after reset", s_axis_tready,
                                                     since_rise + 1));
  endtask

  // lane controls and memory enables
  `define CHECK_LANE(n, lane) \
    known(lane.stat_busy, `"u_lane``n.stat_busy`"); \
    known(lane.stat_tb_busy, `"u_lane``n.stat_tb_busy`"); \
    known(lane.post_valid, `"u_lane``n.post_valid`"); \
    known(lane.aln_valid, `"u_lane``n.aln_valid`"); \
    known(lane.env_ready, `"u_lane``n.env_ready`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[0].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[0].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[0].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 0`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[1].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[1].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[1].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 1`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[2].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[2].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[2].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 2`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[3].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[3].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[3].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 3`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[4].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[4].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[4].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 4`"); \
    known_ram(lane.u_core.u_ckpt.g_ram[5].u_ram.u_ram.ce_in, lane.u_core.u_ckpt.g_ram[5].u_ram.u_ram.we_in, \
              lane.u_core.u_ckpt.g_ram[5].u_ram.u_ram.addr_in, `"u_lane``n checkpoint 5`"); \
    known_ram(lane.u_core.u_tile.g_ram[0].u_ram.u_ram.ce_in, lane.u_core.u_tile.g_ram[0].u_ram.u_ram.we_in, \
              lane.u_core.u_tile.g_ram[0].u_ram.u_ram.addr_in, `"u_lane``n tile 0`"); \
    known_ram(lane.u_core.u_tile.g_ram[1].u_ram.u_ram.ce_in, lane.u_core.u_tile.g_ram[1].u_ram.u_ram.we_in, \
              lane.u_core.u_tile.g_ram[1].u_ram.u_ram.addr_in, `"u_lane``n tile 1`"); \
    known_ram(lane.u_core.u_edge.u_ram.u_ram.ce_in, lane.u_core.u_edge.u_ram.u_ram.we_in, \
              lane.u_core.u_edge.u_ram.u_ram.addr_in, `"u_lane``n edge`"); \
    known_ram(lane.u_pointers.g_bank[0].u_ram.u_ram.ce_in, lane.u_pointers.g_bank[0].u_ram.u_ram.we_in, \
              lane.u_pointers.g_bank[0].u_ram.u_ram.addr_in, `"u_lane``n pointer 0`"); \
    known_ram(lane.u_pointers.g_bank[1].u_ram.u_ram.ce_in, lane.u_pointers.g_bank[1].u_ram.u_ram.we_in, \
              lane.u_pointers.g_bank[1].u_ram.u_ram.addr_in, `"u_lane``n pointer 1`"); \
    known_ram(lane.u_pointers.g_bank[2].u_ram.u_ram.ce_in, lane.u_pointers.g_bank[2].u_ram.u_ram.we_in, \
              lane.u_pointers.g_bank[2].u_ram.u_ram.addr_in, `"u_lane``n pointer 2`"); \
    known_ram(lane.u_pointers.g_bank[3].u_ram.u_ram.ce_in, lane.u_pointers.g_bank[3].u_ram.u_ram.we_in, \
              lane.u_pointers.g_bank[3].u_ram.u_ram.addr_in, `"u_lane``n pointer 3`");

  // internal controls, once every level has left its reset
  task automatic check_inside();
    `CHECK_LANE(0, dut.u_lane0)
    `CHECK_LANE(1, dut.u_lane1)
    `CHECK_LANE(2, dut.u_lane2)
    `CHECK_LANE(3, dut.u_lane3)

    known(dut.profile_valid, "profile_valid");
    known(dut.drained, "drained");
    known(dut.seq_idle, "seq_idle");
    known(dut.step_valid, "step_valid");
    known(dut.job_valid, "job_valid");
    for (int n = 0; n < 4; n++) begin
      known(dut.prof_valid[n], $sformatf("prof_valid[%0d]", n));
      known(dut.env_valid[n], $sformatf("env_valid[%0d]", n));
      known(dut.post_ready[n], $sformatf("post_ready[%0d]", n));
      known(dut.aln_ready[n], $sformatf("aln_ready[%0d]", n));
    end

    known_ram(dut.u_profile.g_ram[0].u_ram.u_ram.ce_in, dut.u_profile.g_ram[0].u_ram.u_ram.we_in,
              dut.u_profile.g_ram[0].u_ram.u_ram.addr_in, "profile 0");
    known_ram(dut.u_profile.g_ram[1].u_ram.u_ram.ce_in, dut.u_profile.g_ram[1].u_ram.u_ram.we_in,
              dut.u_profile.g_ram[1].u_ram.u_ram.addr_in, "profile 1");
    known_ram(dut.u_profile.g_ram[2].u_ram.u_ram.ce_in, dut.u_profile.g_ram[2].u_ram.u_ram.we_in,
              dut.u_profile.g_ram[2].u_ram.u_ram.addr_in, "profile 2");
    known_ram(dut.u_profile.g_ram[3].u_ram.u_ram.ce_in, dut.u_profile.g_ram[3].u_ram.u_ram.we_in,
              dut.u_profile.g_ram[3].u_ram.u_ram.addr_in, "profile 3");
    known_ram(dut.u_queue.u_ram.u_ram.ce_in, dut.u_queue.u_ram.u_ram.we_in, dut.u_queue.u_ram.u_ram.addr_in,
              "envelope queue");
    known_ram(dut.u_post.u_ram.u_ram.ce_in, dut.u_post.u_ram.u_ram.we_in, dut.u_post.u_ram.u_ram.addr_in,
              "posterior records");
  endtask

  // power-up and first reset
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case=PATH given");
      $display("FOURSTATE FAIL");
      $finish;
    end
    skip_reset = $test$plusargs("skip_reset");
    void'($value$plusargs("poison=%d", poison_cycle));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stop=%d", stop_cycle));
    load_case();
    if (errors != 0) begin
      $display("FOURSTATE FAIL");
      $finish;
    end

    repeat (POWER_UP_CYCLES) @(posedge clk);
    $display("progress: cycle %0d, every input X, reset %s", cycle, skip_reset ? "skipped" : "asserted");
    begin_reset(RESET_CYCLES);
  end

  // X checks on settled values
  always @(negedge clk) begin
    if (port_checks)
      check_ports();
    if (inner_checks)
      check_inside();

    // Deposit X into the packer's spare flag, which must then show at the egress controls.
    if (cycle == poison_cycle) begin
      $display("progress: cycle %0d, packer spare_valid set to X", cycle);
      dut.u_packer.spare_valid = 1'bx;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // egress, also in the cycles before a reset acts
    if (streaming) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        take_egress();
      m_axis_tready <= next_ready();
    end

    // reset window
    if (resetting) begin
      reset_edges++;
      if (reset_edges == RESET_ACT_CYCLES && !port_checks) begin
        port_checks = 1'b1;
        $display("progress: cycle %0d, port checks on", cycle);
      end
      if (reset_edges == reset_length) begin
        rst_n <= 1'b1;
        resetting = 1'b0;
        since_rise = 0;

        // move to the next expected section
        if (section_pending) begin
          section_pending = 1'b0;
          if (section + 1 < sections) begin
            section++;
            out_index = section_start[section];
          end else begin
            fail("input has more resets than the expected stream");
          end
        end

        // drive idle inputs after the first reset
        if (!streaming) begin
          s_axis_tdata <= '0;
          s_axis_tlast <= 1'b0;
          s_axis_tvalid <= 1'b0;
          m_axis_tready <= 1'b0;
          scan_in <= '0;
          scan_en <= 1'b0;
          streaming = 1'b1;
          inner_checks = 1'b1;
          $display("progress: cycle %0d, reset released, inputs idle, internal checks on", cycle);
        end
      end
    end else if (streaming) begin
      if (since_rise >= 0)
        since_rise++;

      // ingress
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        in_index++;
        beats_sent++;
        if (beats_sent % 200 == 0)
          $display("progress: cycle %0d, %0d beats sent", cycle, beats_sent);
      end
      if (!input_done && (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1))
        next_ingress();
    end

    // finish
    if (input_done && tail_left < 0 && out_index >= section_end[section]) begin
      $display("progress: cycle %0d, every expected beat checked", cycle);
      tail_left = TAIL_CYCLES;
    end
    if (tail_left > 0)
      tail_left--;
    if (tail_left == 0 || cycle >= max_cycles || cycle == stop_cycle) begin
      if (tail_left != 0)
        fail($sformatf("stopped in cycle %0d with %0d of %0d beats of section %0d checked", cycle,
                       section_seen[section], section_end[section] - section_start[section], section));
      for (int s = 0; s + 1 < sections && s <= section; s++)
        $display("section %0d before reset %0d: %0d of %0d expected beats seen", s, s + 1, section_seen[s],
                 section_end[s] - section_start[s]);
      $display("%0d cycles, %0d beats sent, %0d beats checked, %0d X checks, %0d failures", cycle, beats_sent,
               beats_checked, checks, errors);
      for (int kind = 0; kind < failure_kinds; kind++)
        $display("failed: %s, first in cycle %0d, %0d times", failure_name[kind], failure_first[kind],
                 failure_count[kind]);
      if (errors == 0)
        $display("FOURSTATE PASS");
      else
        $display("FOURSTATE FAIL");
      $finish;
    end
  end

endmodule
