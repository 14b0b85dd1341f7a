// Traceback unit testbench

`timescale 1ns / 1ps

module tb_traceback;
  import pdd_pkg::*;

  localparam int WALK_TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // pointer stream
  logic         ptr_valid;
  logic [4:0]   ptr_strip;
  logic [8:0]   ptr_diag;
  logic [31:0]  ptr_bits;

  // pointer read port, shared by the image check and the walk
  logic         tb_ce;
  logic [9:0]   tb_addr;
  logic [127:0] tb_rdata;
  logic         walk_ce;
  logic [9:0]   walk_addr;
  logic         check_ce;
  logic [9:0]   check_addr;
  logic         checking;

  // traceback
  logic         start;
  logic [7:0]   length;
  logic [8:0]   nodes;
  logic         busy;
  logic         s1_req;
  logic         s1_we;
  logic [7:0]   s1_addr;
  logic [127:0] s1_wdata;
  logic         s1_gnt;
  logic [127:0] s1_rdata;
  logic         aln_valid;
  logic [15:0]  aln_data;
  logic         aln_last;
  logic         aln_ready;

  assign tb_ce = checking ? check_ce : walk_ce;
  assign tb_addr = checking ? check_addr : walk_addr;

  pdd_ptr_store u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .ptr_valid (ptr_valid),
    .ptr_strip (ptr_strip),
    .ptr_diag  (ptr_diag),
    .ptr_bits  (ptr_bits),
    .tb_ce     (tb_ce),
    .tb_addr   (tb_addr),
    .tb_rdata  (tb_rdata)
  );

  pdd_traceback u_walk (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .length    (length),
    .nodes     (nodes),
    .busy      (busy),
    .tb_ce     (walk_ce),
    .tb_addr   (walk_addr),
    .tb_rdata  (tb_rdata),
    .s1_req    (s1_req),
    .s1_we     (s1_we),
    .s1_addr   (s1_addr),
    .s1_wdata  (s1_wdata),
    .s1_gnt    (s1_gnt),
    .s1_rdata  (s1_rdata),
    .aln_valid (aln_valid),
    .aln_data  (aln_data),
    .aln_last  (aln_last),
    .aln_ready (aln_ready)
  );

  // case files
  logic [63:0]  stream [8192];
  logic [127:0] image [1024];
  logic [127:0] records [16];
  logic [15:0]  expected [128];
  logic [31:0]  info [4];

  string case_name;
  string case_dir;
  int    grant_max;
  int    ready_percent;
  int    reset_after;
  int    hold_cycles;
  int    errors;
  int    received;
  bit    walking;

  // walk timing, in cycles from the edge that takes start
  int    now;
  int    start_time;
  bit    started;
  int    walk_end;
  int    busy_fall;
  int    taken_at_end;

  // report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %s: %s", case_name, message);
  endtask

  // side port 1 with random grant delays
  int          wait_count;
  int          wait_target;
  logic [7:0]  held_addr;
  logic        held_we;
  logic [127:0] held_wdata;
  logic        held_req;

  assign s1_gnt = s1_req && wait_count >= wait_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 0;
      held_req <= 1'b0;
    end else begin
      if (s1_req && !s1_gnt)
        wait_count <= wait_count + 1;
      if (s1_gnt) begin
        wait_count <= 0;
        // A bound of 0 grants every request at once, which gives the walk's own cycle count.
        if (grant_max == 0)
          wait_target <= 0;
        else
          wait_target <= ($urandom % 4 == 0) ? $urandom % (grant_max + 1) : $urandom % 3;
      end
      if (held_req && (!s1_req || s1_addr != held_addr || s1_we != held_we || (held_we && s1_wdata != held_wdata)))
        fail("side port request dropped or changed before its grant");
      held_req <= s1_req && !s1_gnt;
      held_addr <= s1_addr;
      held_we <= s1_we;
      held_wdata <= s1_wdata;
    end
  end

  // edge words that the walk may touch
  // Records are read-only and entry words must be written in this walk before they are read back.
  logic [127:0] edge_words [EDGE_REC_BASE:EDGE_ALN_BASE + 15];
  bit           entry_written [16];

  function automatic bit is_record(input logic [7:0] address);
    return int'(address) >= EDGE_REC_BASE && int'(address) < EDGE_ALN_BASE;
  endfunction

  function automatic bit is_entry(input logic [7:0] address);
    return int'(address) >= EDGE_ALN_BASE && int'(address) < EDGE_ALN_BASE + 16;
  endfunction

  // scramble the entry words for a new walk
  task automatic fill_entry_words();
    for (int w = 0; w < 16; w++) begin
      edge_words[EDGE_ALN_BASE + w] = {$urandom, $urandom, $urandom, $urandom};
      entry_written[w] = 1'b0;
    end
  endtask

  // check a written entry word against the expected entries
  task automatic check_entry_word(input int w, input logic [127:0] data);
    for (int slot = 0; slot < 8; slot++) begin
      int n = 8 * w + slot;
      if (n < int'(info[0]) && data[16 * slot +: 16] != expected[n])
        fail($sformatf("entry word %0d slot %0d is %04h, expected %04h", EDGE_ALN_BASE + w, slot,
                       data[16 * slot +: 16], expected[n]));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && s1_req && !held_req && !is_entry(s1_addr) && (s1_we || !is_record(s1_addr)))
      fail($sformatf("side port %s of edge word %0d", s1_we ? "write" : "read", s1_addr));
    if (start && rst_n && length != 8'd0 && !busy)
      fill_entry_words();
    s1_rdata <= {$urandom, $urandom, $urandom, $urandom};
    if (rst_n && s1_gnt) begin
      if (s1_we && is_entry(s1_addr)) begin
        edge_words[s1_addr] = s1_wdata;
        entry_written[4'(s1_addr - 8'(EDGE_ALN_BASE))] = 1'b1;
        check_entry_word(int'(s1_addr) - EDGE_ALN_BASE, s1_wdata);
        if (started && walk_end < 0 && int'(s1_addr) - EDGE_ALN_BASE == (int'(info[0]) - 1) / 8) begin
          walk_end = now - start_time;
          taken_at_end = received;
        end
      end else if (!s1_we && is_entry(s1_addr)) begin
        if (!entry_written[4'(s1_addr - 8'(EDGE_ALN_BASE))])
          fail($sformatf("entry word %0d read before it was written", s1_addr));
        s1_rdata <= edge_words[s1_addr];
      end else if (!s1_we && is_record(s1_addr)) begin
        s1_rdata <= edge_words[s1_addr];
      end
    end
  end

  // count cycles from the start of the walk
  always @(posedge clk) begin
    now <= now + 1;
    if (walking && start && rst_n && length != 8'd0 && !busy) begin
      start_time <= now;
      started <= 1'b1;
    end
    if (started && busy_fall < 0 && !busy)
      busy_fall <= now - start_time;
  end

  // random back-pressure on the entries, or none taken while the hold lasts
  logic holding;

  assign holding = hold_cycles > 0 && walking && (!started || now - start_time < hold_cycles);

  always @(posedge clk)
    aln_ready <= ($urandom % 100) < ready_percent && !holding;

  // check every entry and its hold under back-pressure
  logic        stall_valid;
  logic [15:0] stall_data;
  logic        stall_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_valid <= 1'b0;
    end else begin
      if (stall_valid && (!aln_valid || aln_data != stall_data || aln_last != stall_last))
        fail("entry changed while not taken");
      stall_valid <= aln_valid && !aln_ready;
      stall_data <= aln_data;
      stall_last <= aln_last;
      if (aln_valid && aln_ready && walking) begin
        if (received >= int'(info[0]))
          fail("entry beyond L");
        else if (aln_data != expected[received])
          fail($sformatf("residue %0d entry %04h expected %04h", received + 1, aln_data, expected[received]));
        if (aln_last != (received == int'(info[0]) - 1))
          fail($sformatf("residue %0d last %0d", received + 1, aln_last));
        received <= received + 1;
      end
    end
  end

  // load the pointer store the way the core does
  task automatic drive_stream();
    for (int n = 0; n < int'(info[3]); n++) begin
      repeat (int'(stream[n][63:56])) begin
        @(negedge clk);
        ptr_valid = 1'b0;
        ptr_strip = 5'($urandom);
        ptr_diag = 9'($urandom);
        ptr_bits = $urandom;
      end
      @(negedge clk);
      ptr_valid = 1'b1;
      ptr_strip = stream[n][52:48];
      ptr_diag = stream[n][40:32];
      ptr_bits = stream[n][31:0];
    end
    @(negedge clk);
    ptr_valid = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // read the pointer memories back through the traceback port
  task automatic check_image();
    checking = 1'b1;
    for (int w = 0; w <= int'(info[2]); w++) begin
      @(negedge clk);
      if (w > 0 && tb_rdata !== image[w - 1])
        fail($sformatf("pointer word %0d is %032h, expected %032h", w - 1, tb_rdata, image[w - 1]));
      check_ce = w < int'(info[2]);
      check_addr = 10'(w);
    end
    @(negedge clk);
    checking = 1'b0;
  endtask

  task automatic reset_lane();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_MIN_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // start the walk and wait for it
  task automatic run_walk(input int stop_after);
    received = 0;
    started = 1'b0;
    walk_end = -1;
    busy_fall = -1;
    taken_at_end = 0;
    walking = 1'b1;
    @(negedge clk);
    start = 1'b1;
    length = 8'(info[0]);
    nodes = 9'(info[1]);
    @(negedge clk);
    start = 1'b0;
    length = 8'($urandom);
    nodes = 9'($urandom);
    for (int cycle = 0; cycle < WALK_TIMEOUT; cycle++) begin
      @(posedge clk);
      if (stop_after > 0 && cycle == stop_after)
        break;
      if (busy_fall >= 0)
        break;
      if (cycle == WALK_TIMEOUT - 1)
        fail($sformatf("walk still busy after %0d cycles", WALK_TIMEOUT));
    end
    walking = 1'b0;
  endtask

  initial begin
    errors = 0;
    walking = 1'b0;
    checking = 1'b0;
    check_ce = 1'b0;
    start = 1'b0;
    ptr_valid = 1'b0;
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case given");
    if (!$value$plusargs("dir=%s", case_dir))
      case_dir = "build/trace/cases";
    if (!$value$plusargs("grant=%d", grant_max))
      grant_max = 40;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 60;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 0;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 0;
    $readmemh({case_dir, "/", case_name, ".stream.hex"}, stream);
    $readmemh({case_dir, "/", case_name, ".image.hex"}, image);
    $readmemh({case_dir, "/", case_name, ".rec.hex"}, records);
    for (int w = 0; w < 16; w++)
      edge_words[EDGE_REC_BASE + w] = records[w];
    fill_entry_words();
    now = 0;
    started = 1'b0;
    busy_fall = -1;
    walk_end = -1;
    $readmemh({case_dir, "/", case_name, ".aln.hex"}, expected);
    $readmemh({case_dir, "/", case_name, ".info.hex"}, info);
    wait_target = 0;
    reset_lane();

    // check that an empty envelope starts nothing
    @(negedge clk);
    start = 1'b1;
    length = 8'd0;
    @(negedge clk);
    start = 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (busy || s1_req || walk_ce)
        fail("walk started with L = 0");
    end

    drive_stream();
    $display("%s: stream of %0d steps written", case_name, info[3]);
    check_image();
    $display("%s: %0d pointer words read back", case_name, info[2]);

    // reset in mid-walk, then walk again from the start
    if (reset_after > 0) begin
      run_walk(reset_after);
      $display("%s: reset after %0d walk cycles and %0d entries", case_name, reset_after, received);
      reset_lane();
      @(negedge clk);
      if (busy || aln_valid || s1_req)
        fail("walk state survived reset");
    end

    run_walk(0);
    if (received != int'(info[0]))
      fail($sformatf("%0d entries for L %0d", received, info[0]));
    if (busy)
      fail("busy after the last entry");
    if (walk_end < 0)
      fail("the word of the last entry was never written");
    if (hold_cycles > 0 && (walk_end < 0 || walk_end >= hold_cycles))
      fail($sformatf("last entry written after %0d cycles, not within the %0d cycles of aln_ready low",
                     walk_end, hold_cycles));

    // check that the engine stays quiet once busy has fallen
    repeat (8) begin
      @(negedge clk);
      if (busy || aln_valid || s1_req || walk_ce)
        fail("traceback active after busy fell");
    end
    $display("%s: L %0d M %0d, walk end %0d cycles, busy falls %0d cycles, %0d of %0d entries taken at walk end",
             case_name, info[0], info[1], walk_end, busy_fall, taken_at_end, received);
    if (errors == 0)
      $display("PASS %s", case_name);
    else
      $display("FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
