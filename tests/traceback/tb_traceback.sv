// Traceback unit testbench

`timescale 1ns / 1ps

module tb_traceback;
  import pdd_pkg::*;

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
  int    errors;
  int    received;
  int    walk_cycles;
  int    walk_steps;
  bit    walking;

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
        wait_target <= ($urandom % 4 == 0) ? $urandom % (grant_max + 1) : $urandom % 3;
      end
      if (s1_req && (s1_we || s1_addr < 8'(EDGE_REC_BASE) || s1_addr > 8'(EDGE_REC_BASE + 15)))
        fail($sformatf("side port access we %0d addr %0d", s1_we, s1_addr));
      if (held_req && (!s1_req || s1_addr != held_addr))
        fail("side port request dropped or changed before its grant");
      held_req <= s1_req && !s1_gnt;
      held_addr <= s1_addr;
    end
    if (s1_gnt)
      s1_rdata <= records[s1_addr - 8'(EDGE_REC_BASE)];
    else
      s1_rdata <= {$urandom, $urandom, $urandom, $urandom};
  end

  // random back-pressure on the entries
  always @(posedge clk)
    aln_ready <= ($urandom % 100) < ready_percent;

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

  // count cycles and walk steps
  always @(posedge clk) begin
    if (walking)
      walk_cycles <= walk_cycles + 1;
    if (walking && u_walk.advance)
      walk_steps <= walk_steps + 1;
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
    walk_cycles = 0;
    walk_steps = 0;
    walking = 1'b1;
    @(negedge clk);
    start = 1'b1;
    length = 8'(info[0]);
    nodes = 9'(info[1]);
    @(negedge clk);
    start = 1'b0;
    length = 8'($urandom);
    nodes = 9'($urandom);
    for (int cycle = 0; cycle < 400000; cycle++) begin
      @(posedge clk);
      if (stop_after > 0 && cycle == stop_after)
        break;
      if (!busy && received > 0)
        break;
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
    $readmemh({case_dir, "/", case_name, ".stream.hex"}, stream);
    $readmemh({case_dir, "/", case_name, ".image.hex"}, image);
    $readmemh({case_dir, "/", case_name, ".rec.hex"}, records);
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
    $display("%s: L %0d M %0d, %0d entries and %0d steps in %0d cycles (%.2f a residue, %.2f a step)",
             case_name, info[0], info[1], received, walk_steps, walk_cycles, real'(walk_cycles) / real'(info[0]),
             real'(walk_cycles) / real'(walk_steps));
    if (errors == 0)
      $display("PASS %s", case_name);
    else
      $display("FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
