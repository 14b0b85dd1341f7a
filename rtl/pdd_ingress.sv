// Packet ingress

module pdd_ingress
  import pdd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              port_open,

  input  logic [127:0]      s_axis_tdata,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  input  logic              drained,

  output logic              queue_write,
  output logic [63:0]       queue_data,
  input  logic              queue_write_ready,
  output logic              queue_commit,
  output logic              queue_rollback,
  input  logic              queue_room,

  output logic              profile_write,
  output logic [1:0]        profile_beat,
  output logic [7:0]        profile_addr,
  output logic [127:0]      profile_data,
  output logic              profile_valid,

  output logic [8:0]        cfg_nodes,
  output logic [12:0][15:0] cfg_regs,
  output logic              cfg_load
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PROFILE,
    PARSE_ENVELOPE,
    PARSE_DROP
  } parse_t;

  // reset values: flag margin 8, flag nearness 64, thresholds 512, scores 0
  function automatic logic [15:0] cfg_reset(input int index);
    return index >= 11 ? 16'd512 : index == 10 ? 16'd64 : index == 9 ? 16'd8 : 16'd0;
  endfunction

  // port buffer, written straight from the pins; the head is always slot 0
  logic [1:0][128:0] slot;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;
  logic              pop;

  assign push = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk)
    if (pop && (count == 2'd2 || push) || count == 2'd0 && push)
      slot[0] <= count == 2'd2 ? slot[1] : {s_axis_tlast, s_axis_tdata};

  always_ff @(posedge clk)
    if (push && count == 2'd1 && !pop)
      slot[1] <= {s_axis_tlast, s_axis_tdata};

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= port_open && count_next != 2'd2;
  end

  // head beat fields
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [3:0]   head_type;
  logic [8:0]   head_nodes;
  logic [7:0]   head_length;

  assign head_valid = count != 2'd0;
  assign {head_last, head_data} = slot[0];
  assign head_type = head_data[3:0];

  // out-of-range sizes count as the largest
  always_comb begin
    head_nodes = head_data[16:8];
    if (head_nodes == 9'd0 || head_nodes > 9'd256)
      head_nodes = 9'd256;
    head_length = head_data[31:24];
    if (head_length == 8'd0 || head_length > 8'd128)
      head_length = 8'd128;
  end

  // counts that the dispatcher needs at once, kept in the queue's header word
  logic [3:0] head_words;
  logic [4:0] head_strips;

  // ceil(L/12) as (L + 11) * 171 >> 11, exact for L up to 128
  logic [14:0] words_scaled;

  assign words_scaled = 15'(head_length + 8'd11) * 15'd171;
  assign head_words = 4'(words_scaled >> 11);
  assign head_strips = 5'((head_length + 8'(LANE_PES - 1)) / 8'(LANE_PES));

  // parser state
  parse_t     state;
  logic [7:0] load_node;
  logic [1:0] load_beat;
  logic [7:0] load_last;
  logic [3:0] words_left;
  logic       upper_half;
  logic       cfg_write;
  logic       load_start;
  logic       load_done;

  assign load_done = load_node == load_last && load_beat == 2'd3;

  // decide this cycle's actions
  always_comb begin
    pop = 1'b0;
    cfg_write = 1'b0;
    load_start = 1'b0;
    queue_write = 1'b0;
    queue_commit = 1'b0;
    queue_rollback = 1'b0;
    profile_write = 1'b0;
    queue_data = {27'd0, head_strips, 4'd0, head_words, head_data[23:8], head_length};

    case (state)
      PARSE_HEADER:
        if (head_valid) begin
          case (head_type)
            PKT_CONFIG:
              if (drained) begin
                cfg_write = 1'b1;
                pop = 1'b1;
              end
            PKT_PROFILE:
              if (drained) begin
                load_start = 1'b1;
                pop = 1'b1;
              end
            PKT_ENVELOPE:
              if (head_last)
                pop = 1'b1;
              else if (queue_room) begin
                queue_write = 1'b1;
                pop = queue_write_ready;
              end
            default:
              pop = 1'b1;
          endcase
        end

      PARSE_PROFILE:
        if (head_valid) begin
          profile_write = 1'b1;
          pop = 1'b1;
        end

      PARSE_ENVELOPE: begin
        queue_data = upper_half ? {4'd0, head_data[119:60]} : {4'd0, head_data[59:0]};
        if (head_valid) begin
          queue_write = 1'b1;
          if (queue_write_ready) begin
            pop = upper_half || words_left == 4'd1;
            queue_commit = words_left == 4'd1;
            queue_rollback = pop && head_last && words_left != 4'd1;
          end
        end
      end

      default:
        pop = head_valid;
    endcase
  end

  assign profile_beat = load_beat;
  assign profile_addr = load_node;
  assign profile_data = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      profile_valid <= 1'b0;
      cfg_load <= 1'b1;
    end else begin
      cfg_load <= cfg_write || load_start;
      case (state)
        PARSE_HEADER:
          if (pop) begin
            if (load_start)
              profile_valid <= 1'b0;
            if (head_last)
              state <= PARSE_HEADER;
            else if (load_start)
              state <= PARSE_PROFILE;
            else if (head_type == PKT_ENVELOPE)
              state <= PARSE_ENVELOPE;
            else
              state <= PARSE_DROP;
          end

        PARSE_PROFILE:
          if (pop) begin
            if (load_done) begin
              profile_valid <= 1'b1;
              if (head_last)
                state <= PARSE_HEADER;
              else
                state <= PARSE_DROP;
            end else if (head_last) begin
              state <= PARSE_HEADER;
            end
          end

        PARSE_ENVELOPE:
          if (queue_commit && head_last)
            state <= PARSE_HEADER;
          else if (queue_commit)
            state <= PARSE_DROP;
          else if (queue_rollback)
            state <= PARSE_HEADER;

        default:
          if (pop && head_last)
            state <= PARSE_HEADER;
      endcase
    end
  end

  // profile load position
  always_ff @(posedge clk) begin
    if (load_start) begin
      load_node <= '0;
      load_beat <= '0;
      load_last <= 8'(head_nodes - 9'd1);
    end else if (profile_write) begin
      load_beat <= load_beat + 2'd1;
      if (load_beat == 2'd3)
        load_node <= load_node + 8'd1;
    end
  end

  // envelope word count
  always_ff @(posedge clk) begin
    if (state == PARSE_HEADER) begin
      words_left <= head_words;
      upper_half <= 1'b0;
    end else if (queue_write && queue_write_ready) begin
      words_left <= words_left - 4'd1;
      upper_half <= !pop;
    end
  end

  // configuration registers
  for (genvar i = 0; i < 13; i++) begin : g_cfg
    always_ff @(posedge clk) begin
      if (!rst_n)
        cfg_regs[i] <= cfg_reset(i);
      else if (cfg_write && head_data[15:8] == 8'(i))
        cfg_regs[i] <= head_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_nodes <= '0;
    else if (load_start)
      cfg_nodes <= head_nodes;
  end

endmodule
