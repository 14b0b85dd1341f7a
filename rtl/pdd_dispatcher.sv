// Envelope dispatcher

module pdd_dispatcher
  import pdd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             profile_valid,

  input  logic [8:0]       queue_head,
  input  logic [7:0]       queue_envelopes,
  output logic             queue_read,
  output logic [7:0]       queue_read_addr,
  input  logic [63:0]      queue_read_data,
  output logic             queue_release,
  output logic [8:0]       queue_release_head,
  output logic [2:0]       queue_release_count,

  output logic [3:0]       env_push,
  output logic             env_push_first,
  output logic [63:0]      env_push_data,
  input  logic [3:0]       env_taken,

  input  logic [3:0]       lane_busy,
  input  logic [3:0][15:0] lane_total,
  input  logic [3:0]       lane_flag,
  input  logic             post_idle,

  output logic             seq_start,
  output logic [4:0]       seq_last_strip,
  input  logic             seq_done,

  input  logic             job_free,
  output logic             job_valid,
  output logic             job_error,
  output logic [3:0]       job_used,
  output logic [3:0][15:0] job_id,
  output logic [3:0][7:0]  job_length,
  output logic [3:0][15:0] job_total,
  output logic [3:0]       job_flag,

  output logic             idle
);

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_ERROR_READ,
    DISPATCH_ERROR_JOB,
    DISPATCH_LOAD,
    DISPATCH_START,
    DISPATCH_RUN,
    DISPATCH_END
  } dispatch_t;

  dispatch_t       state;
  logic [2:0]      batch_size;
  logic [2:0]      header_lane;
  logic [8:0]      header_addr;
  logic            header_wait;
  logic            load_first;
  logic [3:0][8:0] lane_addr;
  logic [3:0][3:0] lane_left;
  logic [3:0][1:0] credit;
  logic [3:0][15:0] lane_id;
  logic [3:0][7:0] lane_length;
  logic [4:0]      strips;

  // read tags follow the queue's three-cycle read
  logic [2:0]      tag_valid;
  logic [2:0][1:0] tag_lane;
  logic [2:0]      tag_header;

  logic            data_valid;
  logic [1:0]      data_lane;
  logic            data_header;
  logic [7:0]      data_length;
  logic [3:0]      data_words;
  logic [4:0]      data_strips;

  assign data_valid = tag_valid[2];
  assign data_lane = tag_lane[2];
  assign data_header = tag_header[2];
  assign data_length = queue_read_data[7:0];
  assign data_words = queue_read_data[27:24];
  assign data_strips = queue_read_data[36:32];

  // pick this cycle's queue read
  logic [3:0] room;
  logic       header_go;
  logic [3:0] word_go;
  logic       issue;
  logic [1:0] issue_lane;
  logic       issue_header;

  always_comb begin
    for (int n = 0; n < 4; n++)
      room[n] = credit[n] != 2'd0;
    header_go = state == DISPATCH_LOAD && !header_wait && header_lane < batch_size
                && room[header_lane[1:0]];
    for (int n = 0; n < 4; n++)
      word_go[n] = state == DISPATCH_LOAD && lane_left[n] != 4'd0 && room[n];

    issue = 1'b0;
    issue_lane = '0;
    issue_header = 1'b0;
    queue_read_addr = header_addr[7:0];
    if (state == DISPATCH_IDLE && queue_envelopes != 8'd0 && !profile_valid) begin
      issue = 1'b1;
      queue_read_addr = queue_head[7:0];
    end else if (header_go) begin
      issue = 1'b1;
      issue_lane = header_lane[1:0];
      issue_header = 1'b1;
    end else begin
      for (int n = 3; n >= 0; n--)
        if (word_go[n]) begin
          issue = 1'b1;
          issue_lane = 2'(n);
          queue_read_addr = 8'(lane_addr[n]);
        end
    end
  end

  assign queue_read = issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[1:0], issue};
  end

  always_ff @(posedge clk) begin
    tag_lane <= {tag_lane[1:0], issue_lane};
    tag_header <= {tag_header[1:0], issue_header};
  end

  // envelope words to the lanes; an empty header for every lane without one
  always_comb begin
    env_push = '0;
    env_push_first = 1'b1;
    env_push_data = '0;
    if (load_first) begin
      for (int n = 0; n < 4; n++)
        env_push[n] = 3'(n) >= batch_size;
    end else if (state == DISPATCH_LOAD && data_valid) begin
      env_push[data_lane] = 1'b1;
      env_push_first = data_header;
      env_push_data = data_header ? {40'd0, queue_read_data[23:0]} : queue_read_data;
    end
  end

  logic load_finished;

  always_comb begin
    load_finished = state == DISPATCH_LOAD && !load_first && header_lane == batch_size
                    && tag_valid == 3'd0;
    for (int n = 0; n < 4; n++)
      if (lane_left[n] != 4'd0 || credit[n] != 2'd2)
        load_finished = 1'b0;
  end

  logic end_ready;

  assign end_ready = state == DISPATCH_END && lane_busy == 4'd0 && post_idle && job_free;

  // batch and error control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISPATCH_IDLE;
      load_first <= 1'b0;
      header_wait <= 1'b0;
      header_lane <= '0;
      lane_left <= '0;
      credit <= {4{2'd2}};
    end else begin
      load_first <= 1'b0;

      // two words a lane may wait in its boundary registers
      for (int n = 0; n < 4; n++)
        credit[n] <= credit[n]
                     - 2'(issue && state == DISPATCH_LOAD && issue_lane == 2'(n))
                     - 2'(load_first && 3'(n) >= batch_size)
                     + 2'(env_taken[n]);
      case (state)
        DISPATCH_IDLE:
          if (queue_envelopes != 8'd0) begin
            if (!profile_valid)
              state <= DISPATCH_ERROR_READ;
            else if (lane_busy == 4'd0) begin
              state <= DISPATCH_LOAD;
              load_first <= 1'b1;
              header_lane <= '0;
              header_wait <= 1'b0;
            end
          end

        DISPATCH_ERROR_READ:
          if (data_valid)
            state <= DISPATCH_ERROR_JOB;

        DISPATCH_ERROR_JOB:
          if (job_free)
            state <= DISPATCH_IDLE;

        DISPATCH_LOAD: begin
          if (header_go)
            header_wait <= 1'b1;
          for (int n = 0; n < 4; n++)
            if (word_go[n] && issue && !issue_header && issue_lane == 2'(n))
              lane_left[n] <= lane_left[n] - 4'd1;
          if (data_valid && data_header) begin
            header_wait <= 1'b0;
            header_lane <= header_lane + 3'd1;
            lane_left[data_lane] <= data_words;
          end
          if (load_finished)
            state <= DISPATCH_START;
        end

        DISPATCH_START:
          state <= DISPATCH_RUN;

        DISPATCH_RUN:
          if (seq_done)
            state <= DISPATCH_END;

        default:
          if (end_ready)
            state <= DISPATCH_IDLE;
      endcase
    end
  end

  // batch contents
  always_ff @(posedge clk) begin
    if (state == DISPATCH_IDLE) begin
      batch_size <= queue_envelopes > 8'd4 ? 3'd4 : queue_envelopes[2:0];
      header_addr <= queue_head;
      strips <= 5'd1;
    end
    if (state == DISPATCH_LOAD) begin
      for (int n = 0; n < 4; n++)
        if (word_go[n] && issue && !issue_header && issue_lane == 2'(n))
          lane_addr[n] <= lane_addr[n] + 9'd1;
      if (data_valid && data_header) begin
        lane_addr[data_lane] <= header_addr + 9'd1;
        header_addr <= header_addr + 9'd1 + 9'(data_words);
        if (data_strips > strips)
          strips <= data_strips;
      end
    end
    if (data_valid && data_header || state == DISPATCH_ERROR_READ && data_valid) begin
      lane_id[data_lane] <= queue_read_data[23:8];
      lane_length[data_lane] <= data_length;
    end
    if (state == DISPATCH_ERROR_READ && data_valid)
      header_addr <= queue_head + 9'd1 + 9'(data_words);
    if (load_first)
      for (int n = 0; n < 4; n++)
        if (3'(n) >= batch_size) begin
          lane_id[n] <= '0;
          lane_length[n] <= '0;
        end
  end

  assign queue_release = state == DISPATCH_START || state == DISPATCH_ERROR_JOB && job_free;
  assign queue_release_head = header_addr;
  assign queue_release_count = state == DISPATCH_ERROR_JOB ? 3'd1 : batch_size;

  assign seq_start = state == DISPATCH_START;
  assign seq_last_strip = strips - 5'd1;

  // results of a finished batch, or one error record
  always_comb begin
    job_valid = end_ready || state == DISPATCH_ERROR_JOB && job_free;
    job_error = state == DISPATCH_ERROR_JOB;
    for (int n = 0; n < 4; n++)
      job_used[n] = job_error ? n == 0 : 3'(n) < batch_size;
    job_id = lane_id;
    job_length = lane_length;
    job_total = lane_total;
    job_flag = lane_flag;
  end

  assign idle = state == DISPATCH_IDLE;

endmodule
