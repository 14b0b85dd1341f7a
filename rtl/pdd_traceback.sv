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

  // traceback records and alignment entries through side port 1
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
  localparam int ENTRY_BITS = 11;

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

  typedef enum logic [1:0] {
    SIDE_RECORD,
    SIDE_WRITE,
    SIDE_STREAM
  } side_t;

  // Position holds p in N, J and C and i - 1 in M, I and D, so every entry is for residue pos + 1.
  walk_t      mode;
  logic [7:0] pos;
  logic [7:0] node;
  logic [7:0] diag;
  logic [7:0] last_pos;
  logic [7:0] last_node;
  logic       active;
  logic       start_walk;

  // pointer word cache
  logic [127:0] ptr_word;
  logic [9:0]   ptr_tag;
  logic         ptr_known;
  logic         ptr_wait;
  logic [9:0]   wait_tag;
  logic [9:0]   ptr_addr;
  logic [9:0]   ahead_addr;
  logic         ptr_hit;
  logic         ptr_coming;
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

  // D run across a pointer word
  logic [7:0] run_left;
  logic [3:0] run_pd;
  logic [3:0] run_final;
  logic [3:0] run_stop;
  logic       run_found;
  logic [1:0] run_slot;
  logic [7:0] run_node;
  logic [7:0] run_diag;

  // entry buffer
  logic [6:0]            entry_count;
  logic [ENTRY_BITS-1:0] collect [8];
  logic                  word_full;
  logic [3:0]            write_word;
  logic [4:0]            words_written;
  logic [4:0]            stream_word;
  logic                  stream_wait;
  logic                  stream_due;
  logic [ENTRY_BITS-1:0] out_entry [8];
  logic                  out_full;
  logic [2:0]            out_slot;
  logic [7:0]            out_index;
  logic                  send;
  side_t                 side_kind;

  assign start_walk = mode == WALK_IDLE && !active && start && length != 8'd0;

  // look up the current pointer
  assign ptr_addr = {pos[6:3], diag[7:2]};
  assign ptr_hit = ptr_known && ptr_tag == ptr_addr;
  assign ptr_coming = ptr_wait && wait_tag == ptr_addr;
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

  // An entry waits while the collected word before it is not yet written.
  assign begins = (mode == WALK_N && rec_nb) || (mode == WALK_J && rec_jb);
  assign emits = mode == WALK_M || mode == WALK_I || mode == WALK_C || ((mode == WALK_N || mode == WALK_J) && !begins);
  assign advance = data_ready && (!emits || !word_full);

  assign at_last = pos == last_pos;
  assign at_last_node = node >= last_node;
  assign beyond_last_node = node > last_node;
  assign strip_end = pos[2:0] == 3'd7;

  // decode the pointer move of an M or I step
  // A move to a node above M ends the domain at the current row instead. An I move keeps k,
  // which lies above M only after a begin at a corrupt entry node.
  always_comb begin
    move = MOVE_M;
    if (mode == WALK_M)
      move = move_t'(pointer[1:0]);
    else if (mode == WALK_I && pointer[2])
      move = MOVE_I;
    if ((move == MOVE_M || move == MOVE_D) && at_last_node)
      move = MOVE_END;
    if (move == MOVE_I && beyond_last_node)
      move = MOVE_END;
  end

  // find where a D run leaves the word
  // The run stops at the first cell from the current diagonal on whose pd is 0 or whose node is the last.
  always_comb begin
    run_left = last_node - node;
    for (int slot = 0; slot < 4; slot++) begin
      run_pd[slot] = ptr_word[4 * (8 * slot + int'(pos[2:0])) + 3];
      run_final[slot] = run_left <= 8'(slot) - 8'(diag[1:0]);
      run_stop[slot] = 2'(slot) >= diag[1:0] && (!run_pd[slot] || run_final[slot]);
    end
    run_found = run_stop != 4'd0;
    run_slot = 2'd3;
    for (int slot = 3; slot >= 0; slot--)
      if (run_stop[slot])
        run_slot = 2'(slot);
    run_node = node + 8'(run_slot) - 8'(diag[1:0]);
    run_diag = {diag[7:2], run_slot};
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
      if (start_walk)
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
          WALK_M, WALK_I: begin
            case (move)
              MOVE_M:  mode <= WALK_M;
              MOVE_I:  mode <= WALK_I;
              MOVE_D:  mode <= WALK_D;
              default: mode <= WALK_END;
            endcase
          end
          WALK_D: begin
            if (run_found && run_final[run_slot])
              mode <= WALK_END;
            else if (run_found)
              mode <= WALK_M;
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
    if (start_walk) begin
      pos <= 8'd0;
      last_pos <= length - 8'd1;
      last_node <= 8'(nodes - 9'd1);
    end else if (mode != WALK_IDLE && advance) begin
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
        WALK_M, WALK_I: begin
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
        WALK_D: begin
          if (run_found && run_final[run_slot]) begin
            node <= run_node;
          end else if (run_found) begin
            pos <= pos + 8'd1;
            node <= run_node + 8'd1;
            diag <= strip_end ? run_diag - 8'd6 : run_diag + 8'd2;
          end else begin
            node <= node + 8'd4 - 8'(diag[1:0]);
            diag <= {diag[7:2] + 6'd1, 2'd0};
          end
        end
        default: begin
          pos <= pos;
        end
      endcase
    end
  end

  // fetch pointer words
  // A D run reads the word after the last one fetched in every cycle, so that it crosses one word a cycle.
  assign ahead_addr = ptr_wait ? {wait_tag[9:6], wait_tag[5:0] + 6'd1} : {ptr_addr[9:6], ptr_addr[5:0] + 6'd1};

  always_comb begin
    tb_ce = 1'b0;
    tb_addr = ptr_addr;
    if (need_ptr && !ptr_hit && !ptr_coming) begin
      tb_ce = 1'b1;
    end else if (mode == WALK_D) begin
      tb_ce = 1'b1;
      tb_addr = ahead_addr;
    end
  end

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
      wait_tag <= tb_addr;
  end

  always_ff @(posedge clk) begin
    if (ptr_wait) begin
      ptr_word <= tb_rdata;
      ptr_tag <= wait_tag;
    end
  end

  // collect entries eight to a word
  always_ff @(posedge clk) begin
    if (start_walk)
      entry_count <= '0;
    else if (mode != WALK_IDLE && advance && emits)
      entry_count <= entry_count + 7'd1;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_collect
    always_ff @(posedge clk)
      if (mode != WALK_IDLE && advance && emits && entry_count[2:0] == 3'(slot))
        collect[slot] <= {entry_state, (mode == WALK_M || mode == WALK_I) ? node : 8'd0};
  end

  always_ff @(posedge clk) begin
    if (mode != WALK_IDLE && advance && emits && (entry_count[2:0] == 3'd7 || at_last))
      write_word <= entry_count[6:3];
  end

  always_comb begin
    s1_wdata = '0;
    for (int slot = 0; slot < 8; slot++)
      s1_wdata[16 * slot +: 16] = {collect[slot][10:8], 5'd0, collect[slot][7:0]};
  end

  // share side port 1
  // A collected word goes first, since the walk waits for it, then a record the walk needs, then a word for the stream.
  assign stream_due = active && !out_full && stream_word != words_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_req <= 1'b0;
      rec_wait <= 1'b0;
      stream_wait <= 1'b0;
      word_full <= 1'b0;
    end else begin
      rec_wait <= s1_req && s1_gnt && side_kind == SIDE_RECORD;
      stream_wait <= s1_req && s1_gnt && side_kind == SIDE_STREAM;
      if (s1_req && s1_gnt && side_kind == SIDE_WRITE)
        word_full <= 1'b0;
      else if (mode != WALK_IDLE && advance && emits && (entry_count[2:0] == 3'd7 || at_last))
        word_full <= 1'b1;
      if (s1_req && s1_gnt)
        s1_req <= 1'b0;
      else if (!s1_req && !rec_wait && !stream_wait && (word_full || (need_rec && !rec_hit) || stream_due))
        s1_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_req && !rec_wait && !stream_wait) begin
      if (word_full) begin
        side_kind <= SIDE_WRITE;
        s1_we <= 1'b1;
        s1_addr <= 8'(EDGE_ALN_BASE) + 8'(write_word);
      end else if (need_rec && !rec_hit) begin
        side_kind <= SIDE_RECORD;
        s1_we <= 1'b0;
        s1_addr <= 8'(EDGE_REC_BASE) + 8'(pos[6:3]);
      end else begin
        side_kind <= SIDE_STREAM;
        s1_we <= 1'b0;
        s1_addr <= 8'(EDGE_ALN_BASE) + 8'(stream_word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_known <= 1'b0;
    else if (mode == WALK_IDLE)
      rec_known <= 1'b0;
    else if (rec_wait)
      rec_known <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rec_wait) begin
      rec_tag <= s1_addr[3:0];
      for (int slot = 0; slot < 8; slot++)
        rec_word[slot] <= s1_rdata[16*slot +: RECORD_BITS];
    end
  end

  // count written and streamed words
  always_ff @(posedge clk) begin
    if (start_walk) begin
      words_written <= '0;
      stream_word <= '0;
    end else if (s1_req && s1_gnt) begin
      if (side_kind == SIDE_WRITE)
        words_written <= words_written + 5'd1;
      if (side_kind == SIDE_STREAM)
        stream_word <= stream_word + 5'd1;
    end
  end

  // unpack a streamed word
  always_ff @(posedge clk) begin
    if (stream_wait)
      for (int slot = 0; slot < 8; slot++)
        out_entry[slot] <= {s1_rdata[16 * slot + 13 +: 3], s1_rdata[16 * slot +: 8]};
  end

  // send entries in order, each held until it is taken
  assign send = out_full && (!aln_valid || aln_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      out_full <= 1'b0;
      aln_valid <= 1'b0;
    end else begin
      if (start_walk)
        active <= 1'b1;
      else if (aln_valid && aln_ready && aln_last)
        active <= 1'b0;
      if (stream_wait)
        out_full <= 1'b1;
      else if (send && (out_slot == 3'd7 || out_index == last_pos))
        out_full <= 1'b0;
      if (send)
        aln_valid <= 1'b1;
      else if (aln_ready)
        aln_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk)
      out_index <= '0;
    else if (send)
      out_index <= out_index + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (stream_wait)
      out_slot <= '0;
    else if (send)
      out_slot <= out_slot + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      aln_data <= {out_entry[out_slot][10:8], 5'd0, out_entry[out_slot][7:0]};
      aln_last <= out_index == last_pos;
    end
  end

  assign busy = active;

endmodule
