// Domain definer

module pdd_definer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  lane,
  input  logic [7:0]  length,
  input  logic [15:0] begin_thr,
  input  logic [15:0] end_thr,

  output logic        read,
  output logic [7:0]  read_addr,
  input  logic        read_ready,
  input  logic [63:0] read_data,

  output logic        domain_valid,
  output logic [7:0]  domain_start,
  output logic [7:0]  domain_end,
  output logic [17:0] domain_sum,
  input  logic        domain_ready,

  output logic        done,
  output logic        idle
);

  typedef enum logic [2:0] {
    DEFINE_IDLE,
    DEFINE_READ,
    DEFINE_WAIT,
    DEFINE_CAPTURE,
    DEFINE_ROW,
    DEFINE_DONE
  } define_t;

  define_t     state;
  logic [5:0]  word_index;
  logic [1:0][9:0] word_match;
  logic        upper;
  logic [7:0]  row;
  logic        open;
  logic [7:0]  open_start;
  logic [17:0] open_sum;

  // one record: {0, flag, end, begin, match}
  logic [1:0]  begin_hit;
  logic [1:0]  end_hit;
  logic [9:0]  match;
  logic        opening;
  logic        now_open;
  logic        closing;
  logic [7:0]  start_next;
  logic [17:0] sum_next;
  logic        row_go;

  assign match = word_match[upper];
  assign opening = !open && begin_hit[upper];
  assign now_open = open || opening;
  assign closing = now_open && (end_hit[upper] || row == length);
  assign start_next = opening ? row : open_start;
  assign sum_next = (opening ? 18'd0 : open_sum) + (now_open ? {8'd0, match} : 18'd0);
  assign row_go = state == DEFINE_ROW && !domain_valid;

  assign read = state == DEFINE_READ;
  assign read_addr = {lane, word_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DEFINE_IDLE;
      domain_valid <= 1'b0;
    end else begin
      if (domain_valid && domain_ready)
        domain_valid <= 1'b0;
      else if (row_go && closing)
        domain_valid <= 1'b1;
      case (state)
        DEFINE_IDLE,
        DEFINE_DONE:
          if (start)
            state <= DEFINE_READ;
        DEFINE_READ:
          if (read_ready)
            state <= DEFINE_WAIT;
        DEFINE_WAIT:
          state <= DEFINE_CAPTURE;
        DEFINE_CAPTURE:
          state <= DEFINE_ROW;
        default:
          if (row_go) begin
            if (row == length)
              state <= DEFINE_DONE;
            else if (upper)
              state <= DEFINE_READ;
          end
      endcase
    end
  end

  // scan position and the open domain
  always_ff @(posedge clk) begin
    if (start) begin
      word_index <= '0;
      upper <= 1'b0;
      row <= 8'd1;
      open <= 1'b0;
    end else if (row_go) begin
      upper <= !upper;
      row <= row + 8'd1;
      if (upper)
        word_index <= word_index + 6'd1;
      open <= now_open && !closing;
      open_start <= start_next;
      open_sum <= sum_next;
    end
  end

  // compare both rows with the thresholds as the word arrives
  always_ff @(posedge clk)
    if (state == DEFINE_CAPTURE) begin
      for (int h = 0; h < 2; h++) begin
        word_match[h] <= read_data[32 * h +: 10];
        begin_hit[h] <= {6'd0, read_data[32 * h + 10 +: 10]} >= begin_thr;
        end_hit[h] <= {6'd0, read_data[32 * h + 20 +: 10]} >= end_thr;
      end
    end

  always_ff @(posedge clk)
    if (row_go && closing) begin
      domain_start <= start_next;
      domain_end <= row;
      domain_sum <= sum_next;
    end

  assign done = state == DEFINE_DONE && !domain_valid;
  assign idle = state == DEFINE_IDLE || done;

endmodule
