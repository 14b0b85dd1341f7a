// Behavioural lane for top-level tests

module pdd_lane
  import pdd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         prof_valid,
  input  logic [1:0]   prof_pass,
  input  logic [4:0]   prof_strip,
  input  logic [8:0]   prof_step,
  input  logic [7:0]   prof_index,
  input  logic [431:0] prof_node,
  input  logic         prof_last,

  input  logic         env_valid,
  input  logic         env_first,
  input  logic [63:0]  env_data,
  output logic         env_ready,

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

  output logic         post_valid,
  output logic [5:0]   post_addr,
  output logic [63:0]  post_data,
  input  logic         post_ready,

  output logic         aln_valid,
  output logic [15:0]  aln_data,
  output logic         aln_last,
  input  logic         aln_ready,

  output logic         stat_busy,
  output logic         stat_tb_busy,
  output logic [15:0]  stat_total,
  output logic         stat_flag
);

  // Records follow the residue codes, and entries, total and flag follow the id, so that the
  // case generator can predict every beat.

  int stall_percent;
  int errors;

  initial begin
    if (!$value$plusargs("lane_stall=%d", stall_percent))
      stall_percent = 0;
    errors = 0;
  end

  function automatic logic go();
    return stall_percent == 0 || ($urandom % 100) >= stall_percent;
  endfunction

  assign scan_out = '0;

  // pin registers, as in the lane
  logic       rst_q;
  logic       step_valid;
  logic [1:0] step_pass;
  logic [4:0] step_strip;
  logic [8:0] step_number;
  logic       step_last;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    step_valid <= prof_valid;
    step_pass <= prof_pass;
    step_strip <= prof_strip;
    step_number <= prof_step;
    step_last <= prof_last;
  end

  // envelope held by the lane
  int         length;
  int         id;
  int         words_need;
  int         words_got;
  logic [4:0] residue [0:127];

  // record of row i (1-based)
  function automatic logic [31:0] record(input int i);
    int code;
    logic [9:0] match;
    logic [9:0] begin_p;
    logic [9:0] end_p;
    if (i > length)
      return '0;
    code = int'(residue[i - 1]);
    match = 10'((id * 5 + i * 37 + code) & 1023);
    begin_p = code == 1 ? 10'd1023 : code == 3 ? 10'd600 : 10'd0;
    end_p = code == 2 ? 10'd1023 : code == 3 ? 10'd600 : 10'd0;
    return {2'b00, end_p, begin_p, match};
  endfunction

  int post_next;
  int post_end;
  int post_strip;
  int aln_next;
  int tb_length;
  int tb_id;
  logic tb_start;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      env_ready <= 1'b0;
      post_valid <= 1'b0;
      aln_valid <= 1'b0;
      stat_busy <= 1'b0;
      stat_tb_busy <= 1'b0;
      stat_total <= '0;
      stat_flag <= 1'b0;
      length <= 0;
      words_need <= 0;
      words_got <= 0;
      post_next <= 0;
      post_end <= 0;
      aln_next <= 0;
      tb_start <= 1'b0;
    end else begin
      tb_start <= 1'b0;

      // envelope words
      env_ready <= go();
      if (env_valid && env_ready) begin
        if (env_first) begin
          if (stat_busy || words_got != words_need) begin
            $display("STUB ERROR %m: header while busy or words missing");
            errors = errors + 1;
          end
          length <= int'(env_data[7:0]);
          id <= int'(env_data[23:8]);
          words_need <= (int'(env_data[7:0]) + 11) / 12;
          words_got <= 0;
          stat_busy <= env_data[7:0] != 8'd0;
          stat_total <= env_data[23:8] ^ 16'ha5a5;
          stat_flag <= env_data[8];
        end else begin
          if (words_got >= words_need) begin
            $display("STUB ERROR %m: residue word beyond the envelope");
            errors = errors + 1;
          end
          for (int r = 0; r < 12; r++)
            if (words_got * 12 + r < 128)
              residue[words_got * 12 + r] <= env_data[5 * r +: 5];
          words_got <= words_got + 1;
        end
      end

      // sweeps
      if (step_valid && step_number == 9'd0 && step_pass == PASS_F && step_strip == 5'd0
          && words_got != words_need) begin
        $display("STUB ERROR %m: first sweep before the residues arrived");
        errors = errors + 1;
      end
      if (step_valid && step_number == 9'd0 && step_pass == PASS_R && step_last
          && (stat_tb_busy || aln_next != 0)) begin
        $display("STUB ERROR %m: first R sweep while the traceback runs");
        errors = errors + 1;
      end
      if (step_valid && step_pass == PASS_B && step_number == 9'(SWEEP_STEPS - 1)
          && int'(step_strip) * LANE_PES < length && stat_busy) begin
        if (post_next != post_end) begin
          $display("STUB ERROR %m: records of the previous strip not sent");
          errors = errors + 1;
        end
        post_strip <= int'(step_strip);
        post_next <= int'(step_strip) * LANE_PES / 2;
        post_end <= (int'(step_strip) + 1) * LANE_PES / 2 < (length + 1) / 2
                    ? (int'(step_strip) + 1) * LANE_PES / 2 : (length + 1) / 2;
      end

      // posterior records
      if (post_valid && post_ready) begin
        post_valid <= 1'b0;
        if (post_next + 1 == post_end && post_strip == 0) begin
          stat_busy <= 1'b0;
          tb_start <= 1'b1;
        end
        post_next <= post_next + 1;
      end else if (!post_valid && post_next != post_end && go()) begin
        post_valid <= 1'b1;
        post_addr <= 6'(post_next);
        post_data <= {record(2 * post_next + 2), record(2 * post_next + 1)};
      end

      // alignment
      // the traceback keeps its envelope while the next batch loads
      if (tb_start) begin
        stat_tb_busy <= 1'b1;
        aln_next <= 1;
        tb_length <= length;
        tb_id <= id;
      end
      if (aln_valid && aln_ready) begin
        aln_valid <= 1'b0;
        if (aln_last) begin
          aln_next <= 0;
          stat_tb_busy <= 1'b0;
        end else
          aln_next <= aln_next + 1;
      end else if (!aln_valid && aln_next != 0 && go()) begin
        aln_valid <= 1'b1;
        aln_data <= {3'd1, 5'd0, 8'((tb_id + aln_next) & 255)};
        aln_last <= aln_next == tb_length;
      end
    end
  end

endmodule
