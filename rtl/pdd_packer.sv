// Result packer and egress port

module pdd_packer
  import pdd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             job_valid_in,
  input  logic             job_error_in,
  input  logic [3:0]       job_used_in,
  input  logic [3:0][15:0] job_id_in,
  input  logic [3:0][7:0]  job_length_in,
  input  logic [3:0][15:0] job_total_in,
  input  logic [3:0]       job_flag_in,
  output logic             job_free,
  output logic             inputs_done,

  output logic             define_start,
  output logic [1:0]       define_lane,
  output logic [7:0]       define_length,
  input  logic             domain_valid,
  input  logic [7:0]       domain_start,
  input  logic [7:0]       domain_end,
  input  logic [17:0]      domain_sum,
  output logic             domain_ready,
  input  logic             define_done,

  input  logic [3:0]       aln_held,
  input  logic [3:0][15:0] aln_data,
  input  logic [3:0]       aln_last,
  output logic [3:0]       aln_take,

  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  output logic             idle
);

  typedef enum logic [2:0] {
    PACK_IDLE,
    PACK_ERROR,
    PACK_HEADER,
    PACK_DOMAINS,
    PACK_ALIGN,
    PACK_ALIGN_BEAT,
    PACK_NEXT
  } pack_t;

  // job held until its last beat has left
  logic             job_valid;
  logic             job_error;
  logic [3:0]       job_used;
  logic [3:0][15:0] job_id;
  logic [3:0][7:0]  job_length;
  logic [3:0][15:0] job_total;
  logic [3:0]       job_flag;

  assign job_free = !job_valid;

  always_ff @(posedge clk)
    if (job_valid_in && job_free) begin
      job_error <= job_error_in;
      job_used <= job_used_in;
      job_id <= job_id_in;
      job_length <= job_length_in;
      job_total <= job_total_in;
      job_flag <= job_flag_in;
    end

  pack_t           state;
  logic [1:0]      lane;
  logic [7:0]      domain_index;
  logic [2:0]      entry_count;
  logic [4:0]      align_beat;
  logic            align_last;
  logic [6:0][2:0] entry_states;
  logic [6:0][7:0] entry_nodes;
  logic            inputs_taken;

  // next lane with an envelope
  logic       started;
  logic       more_lanes;
  logic [1:0] next_lane;

  always_comb begin
    more_lanes = 1'b0;
    next_lane = lane;
    for (int n = 3; n >= 0; n--)
      if (job_used[n] && (!started || 2'(n) > lane)) begin
        more_lanes = 1'b1;
        next_lane = 2'(n);
      end
  end

  // beat for the current step
  logic         egress_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_go;

  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    case (state)
      PACK_ERROR: begin
        beat_valid = 1'b1;
        beat_last = 1'b1;
        beat_data[3:0] = REC_ERROR;
        beat_data[23:8] = job_id[0];
        beat_data[31:24] = job_length[0];
        beat_data[39:32] = 8'd1;
      end
      PACK_HEADER: begin
        beat_valid = 1'b1;
        beat_data[3:0] = REC_HEADER;
        beat_data[23:8] = job_id[lane];
        beat_data[31:24] = job_length[lane];
        beat_data[47:32] = job_total[lane];
        beat_data[48] = job_flag[lane];
      end
      PACK_DOMAINS: begin
        beat_valid = domain_valid;
        beat_data[3:0] = REC_DOMAIN;
        beat_data[23:8] = job_id[lane];
        beat_data[31:24] = domain_index;
        beat_data[39:32] = domain_start;
        beat_data[47:40] = domain_end;
        beat_data[65:48] = domain_sum;
        beat_data[66] = job_flag[lane];
      end
      PACK_ALIGN_BEAT: begin
        beat_valid = 1'b1;
        beat_last = align_last;
        beat_data[3:0] = REC_ALIGN;
        beat_data[15:8] = 8'(align_beat);
        for (int i = 0; i < 7; i++)
          if (3'(i) < entry_count)
            beat_data[16 * i + 16 +: 16] = {entry_states[i], 5'd0, entry_nodes[i]};
      end
      default: ;
    endcase
  end

  assign beat_go = beat_valid && egress_ready;

  // alignment entries from the current lane
  logic       entry_take;
  logic [15:0] entry_data;
  logic       entry_last;

  // The lane's buffer is released one cycle after its entry is copied, from a register,
  // because the buffers sit near the lanes.
  logic entry_taken;

  assign entry_take = state == PACK_ALIGN && aln_held[lane] && !entry_taken;
  assign entry_data = aln_data[lane];
  assign entry_last = aln_last[lane];

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_taken <= 1'b0;
    else
      entry_taken <= entry_take;
  end

  always_comb begin
    aln_take = '0;
    aln_take[lane] = entry_taken;
  end

  assign define_start = state == PACK_HEADER && beat_go;
  assign define_lane = lane;
  assign define_length = job_length[lane];
  assign domain_ready = state == PACK_DOMAINS && beat_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACK_IDLE;
      job_valid <= 1'b0;
      inputs_taken <= 1'b0;
    end else begin
      case (state)
        PACK_IDLE:
          if (job_valid_in) begin
            job_valid <= 1'b1;
            inputs_taken <= 1'b0;
            if (job_error_in)
              state <= PACK_ERROR;
            else
              state <= PACK_NEXT;
          end

        PACK_ERROR:
          if (beat_go) begin
            job_valid <= 1'b0;
            state <= PACK_IDLE;
          end

        PACK_HEADER:
          if (beat_go)
            state <= PACK_DOMAINS;

        PACK_DOMAINS:
          if (define_done)
            state <= PACK_ALIGN;

        PACK_ALIGN:
          if (entry_take && (entry_last || entry_count == 3'd6)) begin
            state <= PACK_ALIGN_BEAT;
            if (entry_last && !more_lanes)
              inputs_taken <= 1'b1;
          end

        PACK_ALIGN_BEAT:
          if (beat_go && align_last)
            state <= PACK_NEXT;
          else if (beat_go)
            state <= PACK_ALIGN;

        default:
          if (more_lanes)
            state <= PACK_HEADER;
          else begin
            job_valid <= 1'b0;
            state <= PACK_IDLE;
          end
      endcase
    end
  end

  // lane being packed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      lane <= '0;
    end else if (state == PACK_IDLE)
      started <= 1'b0;
    else if (state == PACK_NEXT && more_lanes) begin
      started <= 1'b1;
      lane <= next_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PACK_HEADER) begin
      domain_index <= '0;
      entry_count <= '0;
      align_beat <= '0;
      align_last <= 1'b0;
    end else begin
      if (domain_ready)
        domain_index <= domain_index + 8'd1;
      if (entry_take) begin
        entry_count <= entry_count + 3'd1;
        align_last <= entry_last;
      end
      if (state == PACK_ALIGN_BEAT && beat_go) begin
        entry_count <= '0;
        align_beat <= align_beat + 5'd1;
      end
    end
  end

  // entries past the count are masked when the beat is formed
  // Bits 12:8 of an entry are always 0, so only the state and node are kept.
  for (genvar i = 0; i < 7; i++) begin : g_entry
    always_ff @(posedge clk)
      if (entry_take && entry_count == 3'(i)) begin
        entry_states[i] <= entry_data[15:13];
        entry_nodes[i] <= entry_data[7:0];
      end
  end

  assign inputs_done = !job_valid || job_error || inputs_taken;

  // egress port register and spare
  logic         spare_valid;
  logic         spare_last;
  logic         out_free;

  assign egress_ready = !spare_valid;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      m_axis_tvalid <= 1'b0;
    else if (out_free)
      m_axis_tvalid <= spare_valid || beat_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else if (out_free)
      spare_valid <= 1'b0;
    else if (beat_go)
      spare_valid <= 1'b1;
  end

  // Tie the beat bits that are 0 in every record type instead of registering them. These are bits 7:3,
  // since every type code is below 8, and bits 12:8 of entries 3 to 6, where no header or domain field lies.
  localparam logic [127:0] BEAT_ZERO = 128'h1f00_1f00_1f00_1f00_0000_0000_0000_00f8;

  for (genvar b = 0; b < 128; b++) begin : g_tdata
    if (BEAT_ZERO[b]) begin : g_tied
      assign m_axis_tdata[b] = 1'b0;
    end else begin : g_held
      logic port_bit;
      logic spare_bit;

      always_ff @(posedge clk)
        if (out_free && (spare_valid || beat_go))
          port_bit <= spare_valid ? spare_bit : beat_data[b];

      always_ff @(posedge clk)
        if (!out_free && beat_go)
          spare_bit <= beat_data[b];

      assign m_axis_tdata[b] = port_bit;
    end
  end

  // clear TLAST in reset so that no egress control is unknown
  always_ff @(posedge clk)
    if (!rst_n || !port_rst_n)
      m_axis_tlast <= 1'b0;
    else if (out_free && (spare_valid || beat_go))
      m_axis_tlast <= spare_valid ? spare_last : beat_last;

  always_ff @(posedge clk)
    if (!out_free && beat_go)
      spare_last <= beat_last;

  assign idle = !job_valid && !m_axis_tvalid && !spare_valid;

endmodule
