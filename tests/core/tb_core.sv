// Lane core unit testbench

module tb_core;
  import pdd_pkg::*;

  localparam int P = LANE_PES;
  localparam int STEPS = 256 + P - 1;
  localparam int LAST = STEPS - 1;

  // clock and cycle count
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // core ports
  logic            p_valid = 1'b0;
  logic [1:0]      p_pass = '0;
  logic [4:0]      p_strip = '0;
  logic [8:0]      p_step = '0;
  logic [7:0]      p_index = '0;
  logic [431:0]    p_node = '0;
  logic            p_last = 1'b0;
  logic [8:0]      cfg_nodes = 9'd256;
  logic [P*5-1:0]  strip_res;
  logic [P-1:0]    strip_valid;
  logic [P*16-1:0] row_be = '0;
  logic [P*16-1:0] row_bke = '0;
  logic [P*16-1:0] row_oeu = '0;
  logic [15:0]     total = '0;
  logic            s0_req = 1'b0;
  logic            s0_we = 1'b0;
  logic [7:0]      s0_addr = '0;
  logic [127:0]    s0_wdata = '0;
  logic            s0_gnt;
  logic [127:0]    s0_rdata;
  logic            s1_req = 1'b0;
  logic            s1_we = 1'b0;
  logic [7:0]      s1_addr = '0;
  logic [127:0]    s1_wdata = '0;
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
  logic [P*4-1:0]  ptr_bits;

  pdd_lane_core #(.P(P)) dut (.*);

  // case files
  string       case_dir;
  logic [15:0]  header [0:63];
  logic [431:0] profile [0:256*8-1];
  logic [63:0]  rows [0:128*8-1];
  logic [79:0]  expect_rows [0:128*8-1];
  logic [31:0]  expect_ptr [0:16*STEPS*8-1];

  // batch in the lane
  int batch = 0;
  int length = 0;

  // residue store: rows of the broadcast strip, from p_strip whatever its cycle
  always_comb begin
    for (int j = 0; j < P; j++) begin
      int row;
      row = int'(p_strip) * P + j;
      strip_valid[j] = row < length;
      strip_res[j*5 +: 5] = rows[batch*128 + (row % 128)][52:48];
    end
  end

  // expectations, queued at each sweep start with their cycle
  typedef struct packed {
    int          at;
    int          pe;
    int          pass;
    logic [79:0] value;
  } row_t;

  typedef struct packed {
    int          at;
    int          strip;
    int          diag;
    logic [31:0] bits;
  } ptr_t;

  row_t rr_queue [$];
  ptr_t ptr_queue [$];
  int   end_queue [$];
  int   errors = 0;
  int   rows_checked = 0;
  int   ptrs_checked = 0;
  int   ends_checked = 0;
  int   side_checked = 0;

  // drive one idle cycle with junk on the broadcast
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      p_valid = 1'b0;
      p_pass = 2'($urandom);
      p_strip = 5'($urandom);
      p_step = 9'($urandom);
      p_index = 8'($urandom);
      p_last = 1'($urandom);
      p_node = {14{$urandom}};
    end
  endtask

  // one sweep of 256 + P - 1 steps, two cycles a step
  task automatic sweep(input int pass, input int strip, input bit last);
    int base;
    int rows_base;

    rows_base = batch * 128 + strip * P;
    for (int t = 0; t < STEPS; t++) begin
      @(negedge clk);
      if (t == 0) begin
        base = cycle;

        // row constants of the strip, held through the sweep
        for (int j = 0; j < P; j++) begin
          row_be[j*16 +: 16] = rows[rows_base + j][15:0];
          row_bke[j*16 +: 16] = rows[rows_base + j][31:16];
          row_oeu[j*16 +: 16] = rows[rows_base + j][47:32];
        end

        // row results, sweep end and pointer words
        for (int n = 0; n < P; n++) begin
          int j;
          row_t entry;
          j = (pass == 2) ? P - 1 - n : n;
          if (pass != 1 && strip * P + j < length) begin
            entry.at = (pass == 0) ? base + 2 * (255 + j) + 6 : base + 2 * (255 + P - 1 - j) + 10;
            entry.pe = j;
            entry.pass = pass;
            entry.value = expect_rows[rows_base + j];
            rr_queue.push_back(entry);
          end
        end
        end_queue.push_back(base + 2 * LAST + ((pass == 2) ? 11 : 7));
        if (pass == 2) begin
          for (int s = 0; s < STEPS; s++) begin
            ptr_t word;
            word.at = base + 2 * s + 8;
            word.strip = strip;
            word.diag = STEPS - s;
            word.bits = expect_ptr[(batch * 16 + strip) * STEPS + STEPS - s - 1];
            ptr_queue.push_back(word);
          end
        end
      end

      p_valid = 1'b1;
      p_pass = 2'(pass);
      p_strip = 5'(strip);
      p_step = 9'(t);
      p_last = last;
      if (t < 256) begin
        p_index = (pass == 2) ? 8'(255 - t) : 8'(t);
        p_node = profile[batch * 256 + int'(p_index)];
      end else begin
        p_index = 8'($urandom);
        p_node = {14{$urandom}};
      end
      idle(1);
    end
  endtask

  // check row results, pointer words and sweep ends against the queues
  always begin
    @(negedge clk);
    #4;
    if (rst_n && rr_valid) begin
      row_t want;
      logic [79:0] got;
      if (rr_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected row result from PE %0d", cycle, rr_pe);
        errors++;
      end else begin
        want = rr_queue.pop_front();
        got = (want.pass == 0) ? {64'd0, rr_e} : {rr_entry, rr_ob, rr_msum, rr_s, 16'd0};
        if (want.pass == 0)
          want.value = {64'd0, want.value[15:0]};
        else
          want.value[15:0] = 16'd0;
        if (cycle != want.at || int'(rr_pe) != want.pe || int'(rr_pass) != want.pass || got !== want.value) begin
          $display("ERROR cycle %0d: row result PE %0d pass %0d %h, expected cycle %0d PE %0d pass %0d %h",
                   cycle, rr_pe, rr_pass, got, want.at, want.pe, want.pass, want.value);
          errors++;
        end
        rows_checked++;
      end
    end
    if (rst_n && ptr_valid) begin
      ptr_t want;
      if (ptr_queue.size() == 0) begin
        $display("ERROR cycle %0d: unexpected pointer word", cycle);
        errors++;
      end else begin
        want = ptr_queue.pop_front();
        if (cycle != want.at || int'(ptr_strip) != want.strip || int'(ptr_diag) != want.diag || ptr_bits !== want.bits) begin
          if (errors < 20)
            $display("ERROR cycle %0d: pointer strip %0d diagonal %0d %h, expected cycle %0d strip %0d diagonal %0d %h",
                     cycle, ptr_strip, ptr_diag, ptr_bits, want.at, want.strip, want.diag, want.bits);
          errors++;
        end
        ptrs_checked++;
      end
    end
    if (rst_n && sweep_end) begin
      if (end_queue.size() == 0 || end_queue[0] != cycle) begin
        $display("ERROR cycle %0d: unexpected sweep end", cycle);
        errors++;
      end else begin
        void'(end_queue.pop_front());
        ends_checked++;
      end
    end
    if (rr_queue.size() > 0 && cycle > rr_queue[0].at) begin
      $display("ERROR cycle %0d: missing row result for PE %0d", cycle, rr_queue[0].pe);
      errors++;
      void'(rr_queue.pop_front());
    end
    if (ptr_queue.size() > 0 && cycle > ptr_queue[0].at) begin
      $display("ERROR cycle %0d: missing pointer word", cycle);
      errors++;
      void'(ptr_queue.pop_front());
    end
  end

  // side port users: random word traffic on 128 to 255, checked against a shadow copy
  logic [127:0] shadow [128:255];
  bit           known [128:255];

  task automatic side_user(input int port);
    bit           pending = 0;
    bit           reading = 0;
    logic [7:0]   address = '0;
    bit           check = 0;
    logic [127:0] read_want = '0;
    bit           granted;
    logic [127:0] data;

    forever begin

      // start a request when idle, held until granted
      @(negedge clk);
      if (!pending) begin
        if (port == 0) s0_req = 1'b0; else s1_req = 1'b0;
        if (rst_n && $urandom_range(0, 3) == 0) begin
          pending = 1;
          reading = $urandom_range(0, 1) == 1;
          address = 8'($urandom_range(128, 255));
          if (port == 0) begin
            s0_req = 1'b1;
            s0_we = !reading;
            s0_addr = address;
            s0_wdata = {4{$urandom}};
          end else begin
            s1_req = 1'b1;
            s1_we = !reading;
            s1_addr = address;
            s1_wdata = {4{$urandom}};
          end
        end
      end

      // sample late in the cycle
      #4;
      granted = (port == 0) ? s0_gnt : s1_gnt;
      data = (port == 0) ? s0_rdata : s1_rdata;

      // read data comes in the cycle after the grant
      if (check) begin
        if (data !== read_want) begin
          $display("ERROR cycle %0d: side %0d read %h, expected %h", cycle, port, data, read_want);
          errors++;
        end
        side_checked++;
        check = 0;
      end

      if (pending && granted) begin
        if (port == 1 && s0_req) begin
          $display("ERROR cycle %0d: side 1 granted over side 0", cycle);
          errors++;
        end
        if (reading) begin
          check = known[address];
          read_want = shadow[address];
        end else begin
          shadow[address] = (port == 0) ? s0_wdata : s1_wdata;
          known[address] = 1;
        end
        pending = 0;
      end
    end
  endtask

  initial side_user(0);
  initial side_user(1);

  // main sequence
  initial begin
    int batches;
    int gap;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "build/core/core_main";
    $readmemh({case_dir, "/header.hex"}, header);
    $readmemh({case_dir, "/profile.hex"}, profile);
    $readmemh({case_dir, "/rows.hex"}, rows);
    $readmemh({case_dir, "/expect.hex"}, expect_rows);
    $readmemh({case_dir, "/pointer.hex"}, expect_ptr);
    batches = int'(header[0]);
    $display("case %s, %0d batches", case_dir, batches);

    idle(10);
    @(negedge clk);
    rst_n = 1'b1;
    idle(5);

    for (batch = 0; batch < batches; batch++) begin
      int strips;
      cfg_nodes = 9'(header[1 + 4 * batch]);
      length = int'(header[2 + 4 * batch]);
      strips = int'(header[3 + 4 * batch]);
      total = header[4 + 4 * batch];
      $display("batch %0d: M = %0d, L = %0d, %0d strips, cycle %0d", batch, cfg_nodes, length, strips, cycle);

      // forward over every strip, then recompute and backward from the last
      for (int s = 0; s < strips; s++) begin
        sweep(0, s, s == strips - 1);
        gap = 2 * SWEEP_GAP + $urandom_range(0, 3);
        idle(gap);
      end
      for (int s = strips - 1; s >= 0; s--) begin
        sweep(1, s, s == strips - 1);
        idle(2 * SWEEP_GAP);
        sweep(2, s, s == strips - 1);
        gap = 2 * SWEEP_GAP + $urandom_range(0, 3);
        idle(gap);
      end
      $display("batch %0d done at cycle %0d, %0d rows and %0d pointer words checked, %0d errors",
               batch, cycle, rows_checked, ptrs_checked, errors);
      idle(20);
    end

    idle(40);
    if (rr_queue.size() != 0 || ptr_queue.size() != 0 || end_queue.size() != 0) begin
      $display("ERROR: %0d row results, %0d pointer words, %0d sweep ends never came",
               rr_queue.size(), ptr_queue.size(), end_queue.size());
      errors++;
    end
    $display("rows %0d, pointer words %0d, sweep ends %0d, side reads %0d",
             rows_checked, ptrs_checked, ends_checked, side_checked);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
