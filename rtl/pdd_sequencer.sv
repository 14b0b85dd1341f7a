// Sweep sequencer

module pdd_sequencer
  import pdd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [4:0] last_strip,
  input  logic       hold,
  output logic       done,
  output logic       idle,

  output logic       node_read,
  output logic [7:0] node_addr,

  output logic       step_valid,
  output logic [1:0] step_pass,
  output logic [4:0] step_strip,
  output logic [8:0] step_number,
  output logic [7:0] step_node,
  output logic       step_last
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_GAP,
    SEQ_SWEEP
  } seq_t;

  seq_t       mode;
  logic       phase;
  logic [8:0] count;
  logic [1:0] pass;
  logic [4:0] strip;
  logic [4:0] batch_last;
  logic       finishing;
  logic       sweep_end;
  logic       gap_end;
  logic       first_r;

  assign sweep_end = mode == SEQ_SWEEP && phase && count == 9'(SWEEP_STEPS - 1);
  assign gap_end = mode == SEQ_GAP && phase && count >= 9'(SWEEP_GAP - 1);

  // the batch's first R overwrites the previous batch's pointers and records
  assign first_r = pass == PASS_R && strip == batch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SEQ_IDLE;
      phase <= 1'b0;
      count <= '0;
      pass <= PASS_F;
      strip <= '0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      phase <= mode != SEQ_IDLE && !phase;
      case (mode)
        SEQ_IDLE:
          if (start) begin
            mode <= SEQ_GAP;
            count <= '0;
            pass <= PASS_F;
            strip <= '0;
            finishing <= 1'b0;
          end

        SEQ_GAP:
          if (gap_end) begin
            if (finishing) begin
              mode <= SEQ_IDLE;
              done <= 1'b1;
            end else if (!(first_r && hold)) begin
              mode <= SEQ_SWEEP;
              count <= '0;
            end
          end else if (phase) begin
            count <= count + 9'd1;
          end

        default:
          if (sweep_end) begin
            mode <= SEQ_GAP;
            count <= '0;
            // F rises through the strips, then R and B fall
            case (pass)
              PASS_F:
                if (strip == batch_last)
                  pass <= PASS_R;
                else
                  strip <= strip + 5'd1;
              PASS_R:
                pass <= PASS_B;
              default:
                if (strip == 5'd0)
                  finishing <= 1'b1;
                else begin
                  pass <= PASS_R;
                  strip <= strip - 5'd1;
                end
            endcase
          end else if (phase) begin
            count <= count + 9'd1;
          end
      endcase
    end
  end

  always_ff @(posedge clk)
    if (mode == SEQ_IDLE && start)
      batch_last <= last_strip;

  assign idle = mode == SEQ_IDLE;

  // node read leads the step by two cycles
  logic       lead_valid;
  logic [7:0] lead_node;

  assign lead_valid = mode == SEQ_SWEEP && !phase;
  assign lead_node = pass == PASS_B ? ~count[7:0] : count[7:0];
  assign node_read = lead_valid && !count[8];
  assign node_addr = lead_node;

  logic [1:0]  delay_valid;
  logic [1:0][1:0] delay_pass;
  logic [1:0][4:0] delay_strip;
  logic [1:0][8:0] delay_number;
  logic [1:0][7:0] delay_node;
  logic [1:0]  delay_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], lead_valid};
  end

  always_ff @(posedge clk) begin
    if (lead_valid) begin
      delay_pass[0] <= pass;
      delay_strip[0] <= strip;
      delay_number[0] <= count;
      delay_node[0] <= lead_node;
      delay_last[0] <= strip == batch_last;
    end
    if (delay_valid[0]) begin
      delay_pass[1] <= delay_pass[0];
      delay_strip[1] <= delay_strip[0];
      delay_number[1] <= delay_number[0];
      delay_node[1] <= delay_node[0];
      delay_last[1] <= delay_last[0];
    end
  end

  assign step_valid = delay_valid[1];
  assign step_pass = delay_pass[1];
  assign step_strip = delay_strip[1];
  assign step_number = delay_number[1];
  assign step_node = delay_node[1];
  assign step_last = delay_last[1];

endmodule
