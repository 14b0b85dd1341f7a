// Checkpoint store

module pdd_ckpt_ctrl
  import pdd_pkg::*;
#(
  parameter int P = LANE_PES
) (
  input  logic         clk,
  input  logic         rst_n,

  // broadcast step, for reads issued in the p_valid cycle
  input  logic         p_valid,
  input  logic [1:0]   p_pass,
  input  logic [4:0]   p_strip,
  input  logic [8:0]   p_step,

  // sweep state
  input  logic [8:0]   step_en,
  input  logic [8:0]   step_early,
  input  logic [8:0]   step_mid,
  input  logic [8:0]   step_late,
  input  logic [1:0]   sweep_pass,
  input  logic [4:0]   sweep_strip,
  input  logic [8:0]   cfg_nodes,

  // last row of the strip {D, I, M} and the row above the strip
  input  logic [47:0]  last_cell,
  output logic [47:0]  top_row
);

  localparam int RAMS = CKPT_RAMS;
  localparam int SEL_W = (RAMS > 1) ? $clog2(RAMS) : 1;
  localparam logic [47:0] MINF_CELL = {MINF, MINF, MINF};

  // Eight nodes of {D, I, M} fill three words. Reads go out in the p_valid
  // cycles of steps 0, 2 and 5 of each group and writes in odd cycles, so one
  // memory never sees both in a cycle.

  // read the strip above in steps 0, 2 and 5 of a group
  logic        read_hit;
  logic [1:0]  read_part;
  logic [11:0] read_word;

  always_comb begin
    case (p_step[2:0])
      3'd0:    read_part = 2'd0;
      3'd2:    read_part = 2'd1;
      default: read_part = 2'd2;
    endcase
  end

  assign read_hit = p_valid && p_pass != PASS_B && p_strip != 5'd0 && !p_step[8]
                 && (p_step[2:0] == 3'd0 || p_step[2:0] == 3'd2 || p_step[2:0] == 3'd5);
  assign read_word = 12'd96 * ({7'd0, p_strip} - 12'd1) + 12'd3 * {7'd0, p_step[7:3]} + {10'd0, read_part};

  // write the strip's last row, PE P-1's node u + 1 in step u + P - 1
  logic [9:0]   write_node;
  logic         write_active;
  logic [2:0]   write_slot;
  logic [127:0] write_data;
  logic [111:0] image;

  assign write_node = {1'b0, step_late} - 10'(P - 1);
  assign write_active = step_en[5] && sweep_pass == PASS_F && step_late >= 9'(P - 1) && write_node < 10'd256;
  assign write_slot = write_node[2:0];

  // Form the write word and enables a cycle ahead from the step in stage 1,
  // which moves to stage 2 as the write cycle begins, so the memory pins come
  // straight from registers.
  logic [9:0]      ahead_node;
  logic [2:0]      ahead_slot;
  logic [1:0]      ahead_part;
  logic            ahead_hit;
  logic [11:0]     ahead_word;
  logic [7:0]      write_address;
  logic [RAMS-1:0] write_select;

  assign ahead_node = {1'b0, step_mid} - 10'(P - 1);
  assign ahead_slot = ahead_node[2:0];
  assign ahead_part = (ahead_slot == 3'd2) ? 2'd0 : (ahead_slot == 3'd5) ? 2'd1 : 2'd2;
  assign ahead_hit = step_en[4] && sweep_pass == PASS_F && step_mid >= 9'(P - 1) && ahead_node < 10'd256
                  && (ahead_slot == 3'd2 || ahead_slot == 3'd5 || ahead_slot == 3'd7);
  assign ahead_word = 12'd96 * {7'd0, sweep_strip} + 12'd3 * {7'd0, ahead_node[7:3]} + {10'd0, ahead_part};

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_select <= '0;
    else
      for (int m = 0; m < RAMS; m++)
        write_select[m] <= ahead_hit && ahead_word[11:8] == 4'(m);
  end

  always_ff @(posedge clk) begin
    if (step_en[4])
      write_address <= ahead_word[7:0];
  end

  always_comb begin
    case (write_slot)
      3'd2:    write_data = {last_cell[31:0], image[95:0]};
      3'd5:    write_data = {last_cell[15:0], image[111:0]};
      default: write_data = {last_cell, image[79:0]};
    endcase
  end

  // assemble words, slot by slot
  always_ff @(posedge clk) begin
    if (write_active) begin
      case (write_slot)
        3'd0: image[47:0] <= last_cell;
        3'd1: image[95:48] <= last_cell;
        3'd2: image[15:0] <= last_cell[47:32];
        3'd3: image[63:16] <= last_cell;
        3'd4: image[111:64] <= last_cell;
        3'd5: image[31:0] <= last_cell[47:16];
        3'd6: image[79:32] <= last_cell;
        default: ;
      endcase
    end
  end

  // select memories by word
  logic [127:0]     ram_rdata [RAMS];
  logic [SEL_W-1:0] read_sel_q;
  logic [127:0]     read_data;

  for (genvar m = 0; m < RAMS; m++) begin : g_ram
    logic ce;
    logic we;

    assign we = write_select[m];
    assign ce = we || (read_hit && read_word[11:8] == 4'(m));

    pdd_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (we ? write_address : read_word[7:0]),
      .wdata (write_data),
      .rdata (ram_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_hit)
      read_sel_q <= SEL_W'(read_word[11:8]);
  end

  assign read_data = ram_rdata[read_sel_q];

  // feed the row above, PE -1's node t + 1 in step t, from the read data or the word held
  logic [127:0] held;
  logic [47:0]  node_cell;
  logic         node_ok;

  always_comb begin
    case (step_early[2:0])
      3'd0:    node_cell = read_data[47:0];
      3'd1:    node_cell = held[95:48];
      3'd2:    node_cell = {read_data[15:0], held[127:96]};
      3'd3:    node_cell = held[63:16];
      3'd4:    node_cell = held[111:64];
      3'd5:    node_cell = {read_data[31:0], held[127:112]};
      3'd6:    node_cell = held[79:32];
      default: node_cell = held[127:80];
    endcase
  end

  assign node_ok = !step_early[8] && step_early < cfg_nodes && sweep_strip != 5'd0;

  always_ff @(posedge clk) begin
    if (step_en[1] && sweep_pass != PASS_B && sweep_strip != 5'd0
        && (step_early[2:0] == 3'd0 || step_early[2:0] == 3'd2 || step_early[2:0] == 3'd5))
      held <= read_data;
  end

  // The row above must read MINF before the first step of every F and R sweep,
  // so it is reset and loaded with MINF past node 256.
  always_ff @(posedge clk) begin
    if (!rst_n)
      top_row <= MINF_CELL;
    else if (step_en[1] && sweep_pass != PASS_B)
      top_row <= node_ok ? node_cell : MINF_CELL;
  end

endmodule
