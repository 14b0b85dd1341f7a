// Traceback engine

module pdd_traceback
  import pdd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   length,
  input  logic [8:0]   nodes,
  output logic         busy,

  // pointer words
  output logic         tb_ce,
  output logic [9:0]   tb_addr,
  input  logic [127:0] tb_rdata,

  // traceback records through side port 1
  output logic         s1_req,
  output logic         s1_we,
  output logic [7:0]   s1_addr,
  output logic [127:0] s1_wdata,
  input  logic         s1_gnt,
  input  logic [127:0] s1_rdata,

  // alignment entries
  output logic         aln_valid,
  output logic [15:0]  aln_data,
  output logic         aln_last,
  input  logic         aln_ready
);

  localparam int P = LANE_PES;
  localparam int RECORD_BITS = 11;

  // Pointer word addressing takes the strip and PE from the row, eight rows a strip.
  if (P != 8) begin : g_size_check
    $error("pdd_traceback addresses pointer and record words for LANE_PES = 8");
  end

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_N,
    WALK_J,
    WALK_C,
    WALK_M,
    WALK_I,
    WALK_D,
    WALK_END
  } walk_t;

  typedef enum logic [1:0] {
    MOVE_M,
    MOVE_I,
    MOVE_D,
    MOVE_END
  } move_t;

  // Position holds p in N, J and C and i - 1 in M, I and D, so every entry is for residue pos + 1.
  walk_t      mode;
  logic [7:0] pos;
  logic [7:0] node;
  logic [7:0] diag;
  logic [7:0] last_pos;
  logic [7:0] last_node;

  // pointer word cache
  logic [127:0] ptr_word;
  logic [9:0]   ptr_tag;
  logic         ptr_known;
  logic         ptr_wait;
  logic [9:0]   ptr_addr;
  logic         ptr_hit;
  logic [3:0]   pointer;

  // record word cache
  logic [RECORD_BITS-1:0] rec_word [8];
  logic [3:0]             rec_tag;
  logic                   rec_known;
  logic                   rec_wait;
  logic                   rec_hit;
  logic [RECORD_BITS-1:0] record;
  logic [7:0]             rec_entry;
  logic                   rec_nb;
  logic                   rec_jb;
  logic                   rec_ej;

  // step decode
  logic       need_ptr;
  logic       need_rec;
  logic       data_ready;
  logic       begins;
  logic       emits;
  logic       advance;
  logic       at_last;
  logic       at_last_node;
  logic       beyond_last_node;
  logic       strip_end;
  logic [2:0] entry_state;
  move_t      move;

  // look up the current pointer
  assign ptr_addr = {pos[6:3], diag[7:2]};
  assign ptr_hit = ptr_known && !ptr_wait && ptr_tag == ptr_addr;
  assign pointer = ptr_word[4*{diag[1:0], pos[2:0]} +: 4];

  // look up the current position's record
  assign rec_hit = rec_known && rec_tag == pos[6:3];
  assign record = rec_word[pos[2:0]];
  assign rec_entry = record[7:0];
  assign rec_nb = record[8];
  assign rec_jb = record[9];
  assign rec_ej = record[10];

  assign need_ptr = mode == WALK_M || mode == WALK_I || mode == WALK_D;
  assign need_rec = mode == WALK_N || mode == WALK_J || mode == WALK_END;
  assign data_ready = need_ptr ? ptr_hit : (need_rec ? rec_hit : mode == WALK_C);

  assign begins = (mode == WALK_N && rec_nb) || (mode == WALK_J && rec_jb);
  assign emits = mode == WALK_M || mode == WALK_I || mode == WALK_C || ((mode == WALK_N || mode == WALK_J) && !begins);
  assign advance = data_ready && (!emits || !aln_valid || aln_ready);

  assign at_last = pos == last_pos;
  assign at_last_node = node >= last_node;
  assign beyond_last_node = node > last_node;
  assign strip_end = pos[2:0] == 3'd7;

  // decode the pointer move
  // A move to a node above M ends the domain at the current row instead. An I move keeps k,
  // which lies above M only after a begin at a corrupt entry node.
  always_comb begin
    move = MOVE_M;
    if (mode == WALK_M)
      move = move_t'(pointer[1:0]);
    else if (mode == WALK_I && pointer[2])
      move = MOVE_I;
    else if (mode == WALK_D && pointer[3])
      move = MOVE_D;
    if ((move == MOVE_M || move == MOVE_D) && at_last_node)
      move = MOVE_END;
    if (move == MOVE_I && beyond_last_node)
      move = MOVE_END;
  end

  always_comb begin
    case (mode)
      WALK_N:  entry_state = ST_N;
      WALK_J:  entry_state = ST_J;
      WALK_C:  entry_state = ST_C;
      WALK_M:  entry_state = ST_M;
      default: entry_state = ST_I;
    endcase
  end

  // walk one step
  // The walk stops on the entry of residue L, so no state is ever entered at a row beyond L.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WALK_IDLE;
    end else if (mode == WALK_IDLE) begin
      if (start && length != 8'd0)
        mode <= WALK_N;
    end else if (advance) begin
      if (emits && at_last) begin
        mode <= WALK_IDLE;
      end else begin
        case (mode)
          WALK_N, WALK_J: begin
            if (begins)
              mode <= WALK_M;
          end
          WALK_M, WALK_I, WALK_D: begin
            case (move)
              MOVE_M:  mode <= WALK_M;
              MOVE_I:  mode <= WALK_I;
              MOVE_D:  mode <= WALK_D;
              default: mode <= WALK_END;
            endcase
          end
          WALK_END: begin
            if (rec_ej)
              mode <= WALK_J;
            else
              mode <= WALK_C;
          end
          default: begin
            mode <= mode;
          end
        endcase
      end
    end
  end

  // move the position and node
  // Diagonal d = k + j moves by 2 to the next row's M, by 1 to its I or to D, and restarts at k when the strip ends.
  always_ff @(posedge clk) begin
    if (mode == WALK_IDLE) begin
      pos <= 8'd0;
      last_pos <= length - 8'd1;
      last_node <= 8'(nodes - 9'd1);
    end else if (advance) begin
      case (mode)
        WALK_N, WALK_J: begin
          if (begins) begin
            node <= rec_entry;
            diag <= rec_entry + 8'd1 + 8'(pos[2:0]);
          end else begin
            pos <= pos + 8'd1;
          end
        end
        WALK_C, WALK_END: begin
          pos <= pos + 8'd1;
        end
        WALK_M, WALK_I, WALK_D: begin
          case (move)
            MOVE_M: begin
              pos <= pos + 8'd1;
              node <= node + 8'd1;
              diag <= strip_end ? diag - 8'd6 : diag + 8'd2;
            end
            MOVE_I: begin
              pos <= pos + 8'd1;
              diag <= strip_end ? diag - 8'd7 : diag + 8'd1;
            end
            MOVE_D: begin
              node <= node + 8'd1;
              diag <= diag + 8'd1;
            end
            default: begin
              pos <= pos;
            end
          endcase
        end
        default: begin
          pos <= pos;
        end
      endcase
    end
  end

  // fetch pointer words
  // The read is issued from the missing pointer's own address, so nothing moves until the word is in.
  assign tb_ce = need_ptr && !ptr_hit && !ptr_wait;
  assign tb_addr = ptr_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_wait <= 1'b0;
      ptr_known <= 1'b0;
    end else begin
      ptr_wait <= tb_ce;
      if (mode == WALK_IDLE)
        ptr_known <= 1'b0;
      else if (ptr_wait)
        ptr_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_ce)
      ptr_tag <= ptr_addr;
  end

  always_ff @(posedge clk) begin
    if (ptr_wait)
      ptr_word <= tb_rdata;
  end

  // fetch record words on side port 1
  assign s1_we = 1'b0;
  assign s1_wdata = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_req <= 1'b0;
      rec_wait <= 1'b0;
      rec_known <= 1'b0;
    end else begin
      if (s1_req && s1_gnt)
        s1_req <= 1'b0;
      else if (need_rec && !rec_hit && !rec_wait)
        s1_req <= 1'b1;
      rec_wait <= s1_req && s1_gnt;
      if (mode == WALK_IDLE)
        rec_known <= 1'b0;
      else if (rec_wait)
        rec_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (need_rec && !rec_hit && !s1_req && !rec_wait)
      s1_addr <= 8'(EDGE_REC_BASE) + 8'(pos[6:3]);
  end

  always_ff @(posedge clk) begin
    if (rec_wait) begin
      rec_tag <= s1_addr[3:0];
      for (int slot = 0; slot < 8; slot++)
        rec_word[slot] <= s1_rdata[16*slot +: RECORD_BITS];
    end
  end

  // hold each entry until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      aln_valid <= 1'b0;
    else if (advance && emits)
      aln_valid <= 1'b1;
    else if (aln_ready)
      aln_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (advance && emits) begin
      aln_data <= {entry_state, 5'd0, (mode == WALK_M || mode == WALK_I) ? node : 8'd0};
      aln_last <= at_last;
    end
  end

  assign busy = mode != WALK_IDLE || aln_valid;

endmodule
