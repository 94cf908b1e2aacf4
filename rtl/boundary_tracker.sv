// Follows MPA FPDU boundaries from row to row, one boundary per cycle, and owns the framing half of the context.
module boundary_tracker
  import taconite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en = 1'b0,

  // FRAMER STREAM INPUT
  input  logic         frow_valid,
  input  logic         frow_ready,
  input  logic         frow_ready_free,           // frow_ready for a free marker strip output register
  input  logic         frow_ready_held,           // and for a held one
  input  framer_cmd_t  frow_cmd,
  input  logic         frow_sos,
  input  logic [7:0]   frow_conn,
  output logic         frow_hold,

  // FRAMING HALF PORT
  output logic         fctx_req,
  output logic         fctx_we,
  output logic [7:0]   fctx_addr,
  output logic [127:0] fctx_wdata,
  input  logic [127:0] fctx_rdata,

  // MARKER STRIP STAGES
  input  logic         s0_reads,
  input  logic [7:0]   s0_conn,
  input  logic         s1_valid,
  input  framer_cmd_t  s1_cmd,
  input  logic [7:0]   s1_conn,
  input  logic         s1_sos,
  input  logic [127:0] s1_data,
  output logic         s1_go,
  output logic         s1_fresh,
  output logic [127:0] s1_ctx,
  output logic         s1_candidate,
  output logic         s1_markers_on,
  output logic [8:0]   s1_marker_base,
  input  logic         s1_moving,
  input  logic         s1_moving_free,            // s1_moving for a free marker strip output register
  input  logic         s1_moving_held,            // and for a held one
  output logic         s1_outside,                // INSTALL or REMOVE of a connection outside the run, see below
  input  logic         s2_valid,
  input  framer_cmd_t  s2_cmd,
  input  logic [7:0]   s2_conn,
  input  logic         s2_markers_on,
  input  logic [8:0]   s2_marker_base,
  input  logic         s2_sos,
  input  logic [5:0]   s2_bytes,
  input  logic [7:0]   s2_first_byte,

  input  logic         in_valid,
  input  logic         in_valid_copy,             // kept copy of in_valid for the compares a cycle ahead
  output logic         in_take,
  input  framer_cmd_t  in_cmd,
  input  logic [7:0]   in_conn,
  input  logic [26:0]  in_rseq,
  input  logic         in_sos,
  input  logic         in_eos,
  input  logic         in_replay,
  input  logic         in_hunt,
  input  logic [31:0]  in_timestamp,
  input  logic [255:0] in_data,
  input  logic         in_fresh,
  input  logic [127:0] in_ctx,
  input  logic         in_candidate,
  input  logic         in_markers_on,
  input  logic [8:0]   in_marker_base,
  input  logic [5:0]   in_count,
  input  logic [255:0] in_cbyte,
  input  logic         in_join,                   // the next row's first byte follows the row's bytes
  input  logic [5:0]   in_room,
  input  logic [7:0]   in_tail,
  input  logic [4:0]   in_first_lane,
  input  logic [4:0]   in_last_lane,
  input  logic [5:0]   in_mk_rel,
  input  logic [2:0]   in_mk_len,
  input  logic [31:0]  in_marker_mask,
  input  logic         in_ptr_valid,
  input  logic [31:0]  in_marker_seq,
  input  logic [31:0]  in_marker_target,
  input  logic         in_split_valid,
  input  logic [7:0]   in_split_high,

  // CANDIDATE VERDICT AND WRITE-BACK
  input  logic         verdict_ok,                // CRC result of the pass five cycles back
  input  logic         wb_valid,
  input  logic [7:0]   wb_conn,
  input  logic [127:0] wb_ctx,

  // PASS OUTPUT
  output logic         pass_valid,
  output framer_cmd_t  pass_cmd,
  output logic [7:0]   pass_conn,
  output logic [7:0]   next_conn,                 // pass_conn of the next cycle, for the decoder's table match
  output logic         pass_fresh,
  output logic         pass_outside,              // the pass is an INSTALL or REMOVE outside the run
  output logic [127:0] pass_snapshot,             // bits 127 and 26:12 carry decoder copies, see below
  output logic         pass_row,                  // pass_valid with a row
  output logic         pass_command,              // pass_valid with an INSTALL, REMOVE or RESYNC
  output logic [4:0]   pass_header_count,         // snapshot header count, 31 read as 16
  output logic         pass_header_looked,        // snapshot header complete and looked up
  output logic         pass_header_open,          // snapshot header begun and not complete
  output logic [255:0] pass_data,
  output logic [255:0] pass_cbyte,
  output logic [5:0]   pass_mk_rel,
  output logic [2:0]   pass_mk_len,
  output logic [31:0]  pass_marker_mask,
  output logic         pass_lose,
  output logic [5:0]   pass_count,
  output logic [4:0]   pass_first_lane,
  output logic [6:0]   pass_after_marker,         // first lane after the marker, for the CRC check
  output logic [4:0]   pass_last_lane,
  output logic [26:0]  pass_rseq,
  output logic         pass_eos,
  output logic         pass_row_done,
  output logic         pass_framing,
  output logic         pass_synced,
  output logic         pass_end_valid,
  output logic [5:0]   pass_end_pos,              // lane after the last byte, 0 for the previous row end
  output logic         pass_end_here,
  output logic [4:0]   pass_end_lo_lane,
  output logic         pass_end_candidate,
  output logic [31:0]  pass_end_timestamp,
  output logic         pass_end_replay,
  output logic [6:0]   pass_end_field_lo,         // lane of the first CRC field byte, two's complement
  output logic         pass_start_valid,
  output logic [5:0]   pass_start_index,
  output logic [5:0]   pass_cur_feed,
  output logic         pass_open_valid,
  output logic         pass_open_here,
  output logic [4:0]   pass_open_lo_lane,
  output logic [6:0]   pass_open_field_lo,
  output logic         pass_field_row_valid,      // the open field lies in the row, by the FPDU length read there
  output logic         pass_field_row_past,       // and past the marker
  output logic [8:0]   pass_field_row_lane,       // its first lane when not past the marker
  output logic [8:0]   pass_field_row_lane_past,  // and when past it
  output logic         pass_field_held_valid,     // the open field lies by the held count
  output logic [8:0]   pass_field_held_lane,      // its first lane, two's complement
  output logic         pass_wb,
  output logic [127:0] pass_ctx,

  output logic         feedback_valid,
  output feedback_t    feedback,
  output logic         resync_event
);

  localparam int BUFFER_DEPTH = 6;
  localparam int LANE_COPIES = 9;                // lane select copies, see BOUNDARY LOOP

  // FRAMING CONTEXT EXTRA FIELDS (in framing_ctx_t spare)
  localparam int SPARE_HUNTING = 26;
  localparam int SPARE_SYNC_WAIT = 25;

  framing_ctx_t  in_fctx;
  assign in_fctx = framing_ctx_t'(in_ctx);

  // WRITE BUFFER
  logic [BUFFER_DEPTH-1:0]        buffer_valid;
  logic [7:0]                     buffer_conn [BUFFER_DEPTH];
  logic [127:0]                   buffer_data [BUFFER_DEPTH];
  logic [3:0]                     pending;      // runs accepted whose write-back has not arrived
  logic [BUFFER_DEPTH-1:0]        buffer_valid_next;
  logic [3:0]                     pending_next;
  logic                           read_req;
  logic                           frow_start;

  assign frow_start = (frow_cmd == CMD_ROW) ? frow_sos
                    : ((frow_cmd == CMD_INSTALL) || (frow_cmd == CMD_REMOVE) || (frow_cmd == CMD_RESYNC));
  assign read_req = frow_valid && frow_ready && (((frow_cmd == CMD_ROW) && frow_sos) || (frow_cmd == CMD_RESYNC));

  // The buffer count is registered as a full flag from the next state of the buffer, so that frow_hold, and the
  // marker strip ready behind it, do not wait for the count.
  logic                           buffer_full;

  assign frow_hold = frow_valid && frow_start && buffer_full;

  // DRAIN PLAN
  // The entry to drain is chosen one cycle ahead, so that the framing port address and data start from flops. An
  // entry is left in place while a row that may still need it is in the first two marker strip stages, and while its
  // write-back arrives. The plan covers the rows and the write-back of the next cycle, and only entries that are
  // valid now, so an entry written in this cycle waits one cycle longer.
  logic [BUFFER_DEPTH-1:0]        drain_select;          // one-hot, for the port address and the buffer upkeep
  logic [BUFFER_DEPTH-1:0]        drain_data_select;     // copy for the 128-bit data select
  logic                           drain_ready;
  logic                           drain;
  logic                           frow_reads;

  assign frow_reads = frow_valid && (((frow_cmd == CMD_ROW) && frow_sos) || (frow_cmd == CMD_RESYNC));
  assign drain = !read_req && drain_ready;

  always_comb begin
    logic [7:0] drain_conn;
    drain_conn = 8'd0;
    fctx_wdata = 128'd0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      drain_conn = drain_conn | (buffer_conn[entry] & {8{drain_select[entry]}});
      fctx_wdata = fctx_wdata | (buffer_data[entry] & {128{drain_data_select[entry]}});
    end
    fctx_addr = (frow_ready && frow_reads) ? frow_conn : drain_conn;
  end

  assign fctx_req = read_req || drain;
  assign fctx_we = drain;

  // A write-back lands on the entry of its connection, or on a free one. The free entry is found with and without
  // this cycle's drain, and the drain, which waits for the marker strip ready, only chooses between the two.
  logic [BUFFER_DEPTH-1:0]        buffer_match;
  logic [BUFFER_DEPTH-1:0]        write_if_kept;
  logic [BUFFER_DEPTH-1:0]        write_if_drained;
  logic [BUFFER_DEPTH-1:0]        write_select;          // one-hot

  always_comb begin
    write_if_kept = '0;
    write_if_drained = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      buffer_match[entry] = buffer_valid[entry] && (buffer_conn[entry] == wb_conn);
      if (!buffer_valid[entry]) begin
        write_if_kept = BUFFER_DEPTH'(1) << entry;
      end
      if (!buffer_valid[entry] || drain_select[entry]) begin
        write_if_drained = BUFFER_DEPTH'(1) << entry;
      end
    end
    if (buffer_match != '0) begin
      write_if_kept = buffer_match;
      write_if_drained = buffer_match;
    end
    write_select = {BUFFER_DEPTH{wb_valid}} & (drain ? write_if_drained : write_if_kept);
  end

  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_valid_next[entry] = (buffer_valid[entry] && !(drain && drain_select[entry])) || write_select[entry];
    end
    pending_next = pending + {3'd0, frow_valid && frow_ready && frow_start} - {3'd0, wb_valid};
  end

  // The full flag counts the entries and pending runs after this cycle for both values of the marker strip ready,
  // which comes late, and the ready only chooses between the two. A drain waits while a run start reads a context,
  // and a write-back without an entry of its own takes a free or a drained entry.
  logic                           full_if_idle;
  logic                           full_if_taken;

  always_comb begin
    logic [4:0] held;
    logic       drain_idle;
    logic       drain_taken;
    logic       any_free;
    logic       new_entry;
    held = 5'({1'b0, pending} + {4'd0, !wb_valid}) - 5'd1;
    any_free = 1'b0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      held = held + {4'd0, buffer_valid[entry]};
      any_free = any_free || !buffer_valid[entry];
    end
    new_entry = wb_valid && (buffer_match == '0);
    drain_idle = drain_ready;
    drain_taken = drain_ready && !frow_reads;
    full_if_idle = 5'(held - {4'd0, drain_idle} + {4'd0, new_entry && (any_free || drain_idle)})
                   >= 5'(BUFFER_DEPTH);
    full_if_taken = 5'(held - {4'd0, drain_taken} + {4'd0, new_entry && (any_free || drain_taken)}
                       + {4'd0, frow_valid && frow_start}) >= 5'(BUFFER_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      pending <= 4'd0;
      buffer_full <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      pending <= pending_next;
      buffer_full <= frow_ready ? full_if_taken : full_if_idle;
    end
  end

  // each buffer entry loads through its own clock gate instead of a hold multiplexer
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic         entry_clk;
    logic [7:0]   conn_q;
    logic [127:0] data_q;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write_select[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      conn_q <= wb_conn;
      data_q <= wb_ctx;
    end

    assign buffer_conn[entry] = conn_q;
    assign buffer_data[entry] = data_q;
  end

  // FETCHED CONTEXTS (read data may arrive while its row is held)
  logic [1:0]    read_delay;
  logic [127:0]  fetched_first;
  logic [127:0]  fetched_second;
  logic [1:0]    fetched_count;
  logic          fetch_pop;
  logic [127:0]  fetched_head;

  logic [1:0]    fetched_next;
  logic          fetched_none;                   // copy of fetched_count == 0 for the marker fields

  assign fetched_head = (fetched_count == 2'd0) ? fctx_rdata : fetched_first;

  always_comb begin
    case ({read_delay[1], fetch_pop})
      2'b10: fetched_next = fetched_count + 2'd1;
      2'b01: fetched_next = fetched_count - 2'd1;
      default: fetched_next = fetched_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= 2'b00;
      fetched_count <= 2'd0;
    end else begin
      read_delay <= {read_delay[0], read_req};
      fetched_count <= fetched_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_none <= 1'b1;
    end else begin
      fetched_none <= (fetched_next == 2'd0);
    end
  end

  logic          head_load;
  logic          tail_load;
  logic          head_clk;
  logic          tail_clk;

  assign head_load = (fetch_pop && (fetched_count == 2'd2))
                     || (read_delay[1] && (fetch_pop ? (fetched_count == 2'd1) : (fetched_count == 2'd0)));
  assign tail_load = read_delay[1] && (fetch_pop ? (fetched_count == 2'd2) : (fetched_count != 2'd0));

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    fetched_first <= (fetch_pop && (fetched_count == 2'd2)) ? fetched_second : fctx_rdata;
  end

  always_ff @(posedge tail_clk) begin
    fetched_second <= fctx_rdata;
  end

  // SECOND STAGE: CONTEXT SOURCE
  logic          last_valid;
  logic [7:0]    last_conn;
  logic          in_owning;
  logic          s1_owning;
  logic          s1_start;
  logic          s1_reads;
  logic          prev_valid;
  logic [7:0]    prev_conn;
  logic          s1_live;
  logic          conflict;
  logic [BUFFER_DEPTH-1:0] s1_match;
  logic [127:0]  s1_buffered;
  logic          s1_buffer_hit;
  logic [5:0]    flight_valid;
  logic [7:0]    flight_conn [6];
  logic          busy;
  logic          busy_bytes;                     // copy of busy for the row byte selects
  logic          busy_row;                       // copy of busy for the sequence, connection and timestamp
  logic          busy_lane;                      // copy of busy for the lane fields
  logic          busy_count;                     // copy of busy for the row count and marker position
  logic          busy_pass;                      // copy of busy for the pass enables
  logic          idle_pass;                      // copy of idle for the first pass of a row
  logic          row_start;                      // copy of !busy for the state that a pass loads
  logic [2:0]    wait_count;
  logic          idle;                           // !busy && (wait_count == 0), a flop of its own
  logic          held_owning;
  framing_ctx_t  live;
  logic          s1_command;
  logic          s1_owner;                       // s1_owning && !s1_outside
  logic          strip_outside;                  // s1_outside carried with the marker strip's third stage
  logic          in_outside;                     // and its output register
  logic          in_writes;                      // in_valid && in_owning, outside commands too
  logic          outside_same;                   // an outside command of the second stage's connection in the third
  logic          command_valid;                  // FORWARDED COMMAND, see below
  logic [7:0]    command_conn;
  logic [127:0]  command_ctx;
  logic          command_hit;                    // command_conn is the second stage's connection

  assign in_owning = (in_cmd == CMD_ROW) || (in_cmd == CMD_INSTALL) || (in_cmd == CMD_REMOVE)
                     || (in_cmd == CMD_RESYNC);
  assign s1_owning = (s1_cmd == CMD_ROW) || (s1_cmd == CMD_INSTALL) || (s1_cmd == CMD_REMOVE)
                     || (s1_cmd == CMD_RESYNC);
  assign s1_start = (s1_cmd == CMD_ROW) ? s1_sos : s1_owning;
  assign s1_reads = ((s1_cmd == CMD_ROW) && s1_sos) || (s1_cmd == CMD_RESYNC);
  // the newest context owner ahead of the second stage: third stage, then the tracker input, then the last taken
  logic          s2_owning;
  logic          in_claim;                       // in_valid && in_owning without outside commands, a flop

  assign s2_owning = s2_valid && !strip_outside
                     && ((s2_cmd == CMD_ROW) || (s2_cmd == CMD_INSTALL) || (s2_cmd == CMD_REMOVE)
                         || (s2_cmd == CMD_RESYNC));

  // The owner test of the marker strip output is loaded with that output, so that the marker strip valid, with its
  // wide load tree, stays off s1_go and the context read address behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_claim <= 1'b0;
      in_outside <= 1'b0;
      in_writes <= 1'b0;
    end else if (!in_valid || in_take) begin
      in_claim <= s2_owning;
      in_outside <= strip_outside;
      in_writes <= s2_valid && ((s2_cmd == CMD_ROW) || (s2_cmd == CMD_INSTALL) || (s2_cmd == CMD_REMOVE)
                                || (s2_cmd == CMD_RESYNC));
    end
  end

  assign prev_valid = s2_owning || in_claim || last_valid;
  assign prev_conn = s2_owning ? s2_conn : (in_claim ? in_conn : last_conn);

  // SECOND STAGE COMPARES, ONE CYCLE AHEAD
  // The connection compares of the second stage are made while its row is still in the first stage, so that the
  // context select starts from flops. s1_same: the owning item ahead of the row has its connection. s1_match: the
  // write buffer entry that holds its connection, after this cycle's write-back and drain.
  logic          s1_load;
  logic          s1_same;
  logic          s1_reading;                     // s1_valid && s1_reads
  logic          wb_is_s0;
  logic          wb_is_s1;
  logic          flight_hit;                     // a context owner in flight behind the tracker
  logic          pass_same;                      // the tracker's row
  logic          in_same;                        // the marker strip output

  assign s1_load = !s1_valid || s1_moving;
  assign wb_is_s0 = (wb_conn == s0_conn);
  assign wb_is_s1 = (wb_conn == s1_conn);

  logic [BUFFER_DEPTH-1:0] s1_match_next;
  logic [BUFFER_DEPTH-1:0] s1_match_marker;     // copy for the marker fields
  logic                    s1_marker_hit;       // s1_match_marker != 0

  // The match is formed for both values of the marker strip ready, which decides the drain, and of s1_load, and
  // the two select at the last gates. The hit flag is reduced for each of the four cases before the same selects.
  // The ready and s1_load both wait for the strip output register, which is free when it is empty or taken, and
  // whose valid drives a wide tree. They are taken for a free and for a held register, and the kept valid copy
  // chooses between the two results in the last gate.
  logic          hit_load_ready;
  logic          hit_load_idle;
  logic          hit_hold_ready;
  logic          hit_hold_idle;
  logic          s1_marker_hit_next;
  logic          slot_free;                      // the marker strip output register loads in this cycle
  logic          load_free;                      // s1_load with that register free
  logic          load_held;                      // and with it held

  assign slot_free = !in_valid_copy || idle;
  assign load_free = !s1_valid || s1_moving_free;
  assign load_held = !s1_valid || s1_moving_held;

  always_comb begin
    logic hit_free;
    logic hit_held;
    hit_load_ready = 1'b0;
    hit_load_idle = 1'b0;
    hit_hold_ready = 1'b0;
    hit_hold_idle = 1'b0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      logic s0_if_kept;
      logic s0_if_drained;
      logic s1_if_kept;
      logic s1_if_drained;
      logic s0_if_ready;
      logic s0_if_idle;
      logic s1_if_ready;
      logic s1_if_idle;
      logic match_free;
      logic match_held;
      s0_if_kept = (wb_valid && write_if_kept[entry]) ? wb_is_s0
                   : (buffer_valid[entry] && (buffer_conn[entry] == s0_conn));
      s0_if_drained = (wb_valid && write_if_drained[entry]) ? wb_is_s0
                      : (buffer_valid[entry] && !drain_select[entry] && (buffer_conn[entry] == s0_conn));
      s1_if_kept = (wb_valid && write_if_kept[entry]) ? wb_is_s1
                   : (buffer_valid[entry] && (buffer_conn[entry] == s1_conn));
      s1_if_drained = (wb_valid && write_if_drained[entry]) ? wb_is_s1
                      : (buffer_valid[entry] && !drain_select[entry] && (buffer_conn[entry] == s1_conn));
      s0_if_ready = (drain_ready && !frow_reads) ? s0_if_drained : s0_if_kept;
      s0_if_idle = drain_ready ? s0_if_drained : s0_if_kept;
      s1_if_ready = (drain_ready && !frow_reads) ? s1_if_drained : s1_if_kept;
      s1_if_idle = drain_ready ? s1_if_drained : s1_if_kept;
      match_free = load_free ? (frow_ready_free ? s0_if_ready : s0_if_idle)
                             : (frow_ready_free ? s1_if_ready : s1_if_idle);
      match_held = load_held ? (frow_ready_held ? s0_if_ready : s0_if_idle)
                             : (frow_ready_held ? s1_if_ready : s1_if_idle);
      s1_match_next[entry] = slot_free ? match_free : match_held;
      hit_load_ready = hit_load_ready || s0_if_ready;
      hit_load_idle = hit_load_idle || s0_if_idle;
      hit_hold_ready = hit_hold_ready || s1_if_ready;
      hit_hold_idle = hit_hold_idle || s1_if_idle;
    end
    hit_free = load_free ? (frow_ready_free ? hit_load_ready : hit_load_idle)
                         : (frow_ready_free ? hit_hold_ready : hit_hold_idle);
    hit_held = load_held ? (frow_ready_held ? hit_load_ready : hit_load_idle)
                         : (frow_ready_held ? hit_hold_ready : hit_hold_idle);
    s1_marker_hit_next = slot_free ? hit_free : hit_held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_same <= 1'b0;
      s1_reading <= 1'b0;
    end else if (s1_load) begin
      s1_same <= (s1_valid && s1_owner) ? (s1_conn == s0_conn) : (prev_valid && (prev_conn == s0_conn));
      s1_reading <= s0_reads;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_match <= '0;
    end else begin
      s1_match <= s1_match_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_match_marker <= '0;
      s1_marker_hit <= 1'b0;
    end else begin
      s1_match_marker <= s1_match_next;
      s1_marker_hit <= s1_marker_hit_next;
    end
  end

  assign s1_live = s1_owning && s1_same && (s1_cmd != CMD_INSTALL) && (s1_cmd != CMD_REMOVE);

  // OUTSIDE COMMANDS
  // An INSTALL or REMOVE of another connection than the owning item ahead of it does not end that item's run. It
  // passes like a region write, loads no framing state and is written back from its own data, so the run's next
  // segment continues from the live state instead of waiting for the run's write-back. s1_same then refers to the
  // owning items without these commands.
  assign s1_command = (s1_cmd == CMD_INSTALL) || (s1_cmd == CMD_REMOVE);
  assign s1_outside = s1_command && !s1_same;
  assign s1_owner = s1_owning && !s1_outside;

  // a connection has one buffer entry at most, so the match selects with an AND-OR
  always_comb begin
    s1_buffered = 128'd0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      s1_buffered = s1_buffered | (buffer_data[entry] & {128{s1_match[entry]}});
    end
    s1_buffer_hit = (s1_match != '0);
  end

  // A row that reads its context is live exactly when s1_same is set.
  assign conflict = flight_hit || (!idle && held_owning && pass_same) || (in_writes && in_same) || outside_same;
  assign s1_go = !(s1_reading && !s1_same && conflict && !command_hit);
  assign s1_fresh = s1_start && !s1_live;
  assign fetch_pop = s1_moving && s1_reads;

  always_comb begin
    if (s1_cmd == CMD_INSTALL) begin
      s1_ctx = s1_data;
    end else if (s1_cmd == CMD_REMOVE) begin
      s1_ctx = 128'd0;
    end else if (command_hit) begin
      s1_ctx = command_ctx;
    end else if (s1_buffer_hit) begin
      s1_ctx = s1_buffered;
    end else begin
      s1_ctx = fetched_head;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  framing_ctx_t  s1_fctx;
  /* verilator lint_on UNUSEDSIGNAL */
  assign s1_fctx = framing_ctx_t'(s1_ctx);
  assign s1_candidate = !s1_fctx.synced && !s1_fctx.spare[SPARE_HUNTING] && !s1_fctx.spare[SPARE_SYNC_WAIT]
                        && ((s1_fctx.remaining != 17'd0) || (s1_fctx.header_count != 5'd0));

  // The marker lanes of the second stage wait for the marker base, so the marker fields of the context have a
  // narrow select of their own, from the flop copies, and the 128-bit select stays off that path. The marker strip
  // places the fields of an INSTALL or REMOVE command itself, and its lane logic runs for rows only, so this select
  // needs no decode of those commands, whose wide select loads reached it through three buffer levels.
  /* verilator lint_off UNUSEDSIGNAL */
  framing_ctx_t  s1_marker_ctx;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [127:0] buffered;
    buffered = 128'd0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffered[10:0] = buffered[10:0] | (buffer_data[entry][10:0] & {11{s1_match_marker[entry]}});
    end
    if (command_hit) begin
      s1_marker_ctx = framing_ctx_t'({117'd0, command_ctx[10:0]});
    end else if (s1_marker_hit) begin
      s1_marker_ctx = framing_ctx_t'(buffered);
    end else begin
      s1_marker_ctx = framing_ctx_t'({117'd0, fetched_none ? fctx_rdata[10:0] : fetched_first[10:0]});
    end
  end

  // s1_fresh for the items whose marker fields are read: a row or a resynchronization without its connection ahead
  logic          marker_fresh;

  assign marker_fresh = ((s1_cmd != CMD_ROW) || s1_sos) && !s1_same;

  always_comb begin
    if (marker_fresh) begin
      s1_markers_on = s1_marker_ctx.markers_on;
      s1_marker_base = s1_marker_ctx.marker_base;
    end else if (s2_owning) begin
      s1_markers_on = s2_markers_on;
      s1_marker_base = s2_marker_base;
    end else if (in_claim) begin
      s1_markers_on = in_markers_on;
      s1_marker_base = in_marker_base;
    end else begin
      s1_markers_on = live.markers_on;
      s1_marker_base = live.marker_base;
    end
  end

  // TRACKER STATE
  logic [17:0]   boundary;                       // next FPDU start, marker-free bytes from this row's first
  logic          half;                           // only the first length byte of the open FPDU is seen
  logic [7:0]    half_byte;
  logic          pend_end;                       // the open FPDU ended with the previous row
  logic          begun;                          // the next FPDU began with marker bytes only
  logic          open_here;
  logic [4:0]    open_lo;
  logic          candidate;
  logic [31:0]   prev_timestamp;
  logic          prev_replay;
  logic          wait_stay;
  logic          wait_apply;

  // The marker strip handshake takes idle, and the tracker's own row logic takes busy, to keep the
  // wide loads of busy off the ready chain into the marker strip and the reorder manager.
  assign in_take = in_valid && idle;
  assign wait_apply = (wait_count == 3'd1);

  // WORKING ROW
  logic [5:0]    row_mk_rel;                     // copies of the pass lane fields for the second pass
  logic [2:0]    row_mk_len;
  logic [4:0]    row_first_lane;
  logic [4:0]    row_last_lane;
  logic [5:0]    row_count;
  logic [5:0]    row_room;                       // row_count, plus one while the next row's first byte is joined
  logic [7:0]    tail_byte;                      // that byte, for a row of 32
  logic          first_pass;
  logic          work_valid;
  framer_cmd_t   work_cmd;
  logic [7:0]    work_conn;
  logic [26:0]   work_rseq;
  logic          work_eos;
  logic [5:0]    work_count;
  logic [4:0]    work_first;
  logic [5:0]    work_mk_rel;
  logic [2:0]    work_mk_len;

  // busy is never set while a verdict is awaited, so a second pass needs no wait count test
  assign first_pass = in_valid && idle_pass;

  // A register that loads only with a pass sees first_pass equal to !busy, so its data cone takes row_start, a
  // flop, and keeps the marker strip valid and idle_pass off its data. first_pass stays on the load enables.
  assign work_valid = first_pass || busy_pass;
  assign work_cmd = busy ? pass_cmd : in_cmd;
  assign work_conn = busy_row ? pass_conn : in_conn;
  assign work_rseq = busy_row ? pass_rseq : in_rseq;
  assign work_eos = busy ? pass_eos : in_eos;
  assign work_count = busy_count ? row_count : in_count;
  assign work_first = busy_lane ? row_first_lane : in_first_lane;
  assign work_mk_rel = busy_count ? row_mk_rel : in_mk_rel;
  assign work_mk_len = busy_lane ? row_mk_len : in_mk_len;

  // PASS START STATE
  logic          fresh_load;                     // !busy && in_fresh, a flop
  logic          fresh_ctx;                      // copy of fresh_load for the wide context select
  logic          fresh_row;                      // copy of in_fresh
  logic          candidate_in;                   // copy of in_candidate
  logic [16:0]   fresh_remaining;                // copy of in_fctx.remaining
  logic [4:0]    fresh_lane [LANE_COPIES];       // copies of in_fctx.remaining[4:0] for the length select
  logic          fresh_test;                     // copy of fresh_load for the start tests
  logic [5:0]    fresh_test_low;                 // copy of in_fctx.remaining[5:0] for the start tests
  logic          fresh_high_zero;                // in_fctx.remaining[16:6] is zero
  logic          fresh_zero;                     // in_fctx.remaining is zero
  logic [5:0]    fresh_low_plus;                 // in_fctx.remaining[5:0] + 1
  framing_ctx_t  base_ctx;
  logic [17:0]   d_start;
  logic          half_start;
  logic [7:0]    half_byte_start;
  logic          pend_start;
  logic          here_start;
  logic [4:0]    lo_start;
  logic          cand_start;
  logic          synced_start;
  logic          hunting_start;
  logic          sync_wait_start;
  logic          crc_on_start;
  logic          markers_on_start;

  // fresh_load (!busy && in_fresh) and its copies are flops, see FRESH CONTEXT COPIES
  assign base_ctx = fresh_ctx ? in_fctx : live;

  always_comb begin
    if (fresh_load) begin
      d_start = {1'b0, fresh_remaining};
      half_start = (in_fctx.header_count == 5'd1);
      half_byte_start = in_fctx.ulpdu_len[15:8];
      pend_start = 1'b0;
      cand_start = candidate_in;
    end else begin
      d_start = boundary;
      half_start = half;
      half_byte_start = half_byte;
      pend_start = pend_end;
      cand_start = candidate;
    end
    here_start = row_start ? 1'b0 : open_here;
    lo_start = open_lo;
    synced_start = fresh_load ? in_fctx.synced : live.synced;
    hunting_start = fresh_load ? in_fctx.spare[SPARE_HUNTING] : live.spare[SPARE_HUNTING];
    sync_wait_start = fresh_load ? in_fctx.spare[SPARE_SYNC_WAIT] : live.spare[SPARE_SYNC_WAIT];
    crc_on_start = fresh_load ? in_fctx.crc_on : live.crc_on;
    markers_on_start = fresh_load ? in_fctx.markers_on : live.markers_on;
  end

  // MODE OF THIS PASS
  logic          is_row;
  logic          resume;                         // framing restarts at this row's first byte
  logic          framing;

  assign is_row = (work_cmd == CMD_ROW);

  // Resume and framing are formed for each start source (the held row again, a fresh context, the held context)
  // from flops, and busy and the fresh flag choose in the last gates.
  logic          resume_fresh;
  logic          resume_held;
  logic          framing_again;
  logic          framing_fresh;
  logic          framing_held;

  assign resume_fresh = (in_cmd == CMD_ROW) && in_sos && !in_hunt
                        && !in_fctx.synced && !candidate_in && !in_fctx.spare[SPARE_HUNTING];
  assign resume_held = (in_cmd == CMD_ROW) && in_sos && !in_hunt
                       && !live.synced && !candidate && !live.spare[SPARE_HUNTING];
  assign resume = !busy && (fresh_row ? resume_fresh : resume_held);

  assign framing_again = (pass_cmd == CMD_ROW) && (live.synced || candidate) && !live.spare[SPARE_HUNTING]
                         && !live.spare[SPARE_SYNC_WAIT];
  assign framing_fresh = (in_cmd == CMD_ROW)
                         && (resume_fresh || ((in_fctx.synced || candidate_in) && !in_fctx.spare[SPARE_HUNTING]
                                              && !in_fctx.spare[SPARE_SYNC_WAIT]));
  assign framing_held = (in_cmd == CMD_ROW)
                        && (resume_held || ((live.synced || candidate) && !live.spare[SPARE_HUNTING]
                                            && !live.spare[SPARE_SYNC_WAIT]));
  assign framing = busy ? framing_again : (fresh_row ? framing_fresh : framing_held);

  logic [17:0]   d_eff;
  logic          half_eff;
  logic          pend_eff;

  assign d_eff = resume ? 18'd0 : d_start;
  assign half_eff = resume ? 1'b0 : half_start;
  assign pend_eff = resume ? 1'b0 : pend_start;

  // BOUNDARY LOOP
  logic [5:0]    n;
  logic          d_small;
  logic [5:0]    d_low;
  logic          at_boundary;
  logic          start_now;
  logic          start_full;
  logic          end_now;
  logic [15:0]   length;
  logic          overflow;
  logic [17:0]   next_row_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]   next_after_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          next_before_end;
  logic          next_at_end;
  logic          stay;
  logic [17:0]   d_next;
  logic          half_next;
  logic          pend_next;
  logic          computes;
  logic          lost_overflow;
  logic          tail_marker;                    // marker bytes follow the last marker-free byte of the row

  assign n = work_count;
  assign tail_marker = (work_mk_len != 3'd0) && (work_mk_rel == n);
  assign d_small = (d_eff[17:6] == 12'd0);
  assign d_low = d_eff[5:0];

  // The length select is made for each source of the boundary and of the row, and chosen after, so that neither
  // busy nor the source multiplexers sit in front of the 32-to-1 select. Each source keeps one copy of its lane for
  // every two bits of the length and one for the 8'hFF test, because a single lane register would drive some 250
  // select inputs through a tree of three buffer levels.
  logic [4:0]    boundary_in_lane [LANE_COPIES];  // copies of boundary[4:0]
  logic [4:0]    boundary_pass_lane [LANE_COPIES];

  // the byte pairs are wired up front, so the second byte of a pair needs no index increment
  logic [15:0]   in_pairs [32];
  logic [15:0]   pass_pairs [32];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      in_pairs[lane] = {in_cbyte[8*lane +: 8], (lane == 31) ? in_tail : in_cbyte[8*(lane + 1) +: 8]};
      pass_pairs[lane] = {pass_cbyte[8*lane +: 8], (lane == 31) ? tail_byte : pass_cbyte[8*(lane + 1) +: 8]};
    end
  end

  always_comb begin
    logic [15:0] fresh_pair;
    logic [15:0] held_pair;
    logic [15:0] again_pair;
    for (int copy = 0; copy < 8; copy++) begin
      fresh_pair[2*copy +: 2] = in_pairs[fresh_lane[copy]][2*copy +: 2];
      held_pair[2*copy +: 2] = in_pairs[boundary_in_lane[copy]][2*copy +: 2];
      again_pair[2*copy +: 2] = pass_pairs[boundary_pass_lane[copy]][2*copy +: 2];
    end
    if (half_eff) begin
      length = {half_byte_start, busy_bytes ? pass_cbyte[7:0] : in_cbyte[7:0]};
    end else if (resume) begin
      length = {in_cbyte[7:0], in_cbyte[15:8]};
    end else if (fresh_load) begin
      length = fresh_pair;
    end else begin
      length = busy_bytes ? again_pair : held_pair;
    end
  end

  // 2 + L + pad + 4 is (L + 9) with the two low bits cleared, which passes 65,543 only for L = 65,535. The test is a
  // bit select of the lanes that hold 8'hFF, made beside the length select, so that the loss decision behind it does
  // not wait for the length.
  logic [31:0]   in_ones;
  logic [31:0]   in_pair_ones;
  logic [31:0]   pass_ones;
  logic [31:0]   pass_pair_ones;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      in_ones[lane] = &in_cbyte[8*lane +: 8];
      pass_ones[lane] = &pass_cbyte[8*lane +: 8];
    end
    for (int lane = 0; lane < 32; lane++) begin
      in_pair_ones[lane] = in_ones[lane] && ((lane == 31) ? (&in_tail) : in_ones[lane + 1]);
      pass_pair_ones[lane] = pass_ones[lane] && ((lane == 31) ? (&tail_byte) : pass_ones[lane + 1]);
    end
    if (half_eff) begin
      overflow = (&half_byte_start) && (busy_bytes ? pass_ones[0] : in_ones[0]);
    end else if (resume) begin
      overflow = in_pair_ones[0];
    end else if (fresh_load) begin
      overflow = in_pair_ones[fresh_lane[8]];
    end else begin
      overflow = busy_bytes ? pass_pair_ones[boundary_pass_lane[8]] : in_pair_ones[boundary_in_lane[8]];
    end
  end

  // The start tests are made for each source of the start offset and chosen after, so that the resume decision,
  // which waits for the marker strip's hunt flag and drives a wide tree, does not stand in front of their compares.
  // A resume starts at offset 0.
  logic          below_fresh;
  logic          below_held;
  logic          full_fresh;
  logic          full_held;
  logic          start_below;
  logic          start_room;

  // The fresh and resume sources only serve a first pass, which counts the incoming row, so they compare with
  // in_count. The held source is compared with both row counts, and busy_count picks the result, so that it
  // stays off the compares on the way to the loss decision.
  logic          held_small;
  logic          below_held_row;
  logic          below_held_in;
  logic          full_held_row;
  logic          full_held_in;
  logic          count_nonzero;

  assign held_small = (boundary[17:6] == 12'd0);
  assign below_held_row = held_small && (boundary[5:0] < row_count);
  assign below_held_in = held_small && (boundary[5:0] < in_count);
  assign full_held_row = below_held_row && (6'(boundary[5:0] + 6'd1) < row_room);
  assign full_held_in = below_held_in && (6'(boundary[5:0] + 6'd1) < in_room);
  assign below_fresh = fresh_high_zero && (fresh_test_low < in_count);
  assign below_held = busy_count ? below_held_row : below_held_in;
  assign full_fresh = below_fresh && (fresh_low_plus < in_room);
  assign full_held = busy_count ? full_held_row : full_held_in;
  assign start_below = resume ? (in_count != 6'd0) : (fresh_test ? below_fresh : below_held);
  assign start_room = resume ? (in_room > 6'd1) : (fresh_test ? full_fresh : full_held);
  assign count_nonzero = busy_count ? (row_count != 6'd0) : (in_count != 6'd0);

  assign at_boundary = framing && !half_eff && start_below;
  assign start_now = at_boundary;
  assign start_full = framing && !half_eff && start_room;
  assign computes = framing && ((half_eff && count_nonzero) || start_full);
  assign lost_overflow = computes && overflow;

  // the sums take the early part (base + 8 - n) and the late length as one prefix addition
  function automatic logic [18:0] wide_sum(input logic [18:0] a, input logic [18:0] b);
    logic [18:0] generate_bits;
    logic [18:0] propagate_bits;
    logic [18:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 19; distance = distance * 2) begin
      for (int bit_index = 18; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
      end
    end
    return half_sum ^ {generate_bits[17:0], 1'b0};
  endfunction

  logic [5:0]    base_in_row;                    // low bits only, see NEXT START IN THE ROW
  logic [18:0]   base_after_row;
  logic [6:0]    base_field;
  logic [16:0]   length_words;
  logic          length_carry;

  // bases from each register source, so that no carry chain follows the source multiplexer
  logic [18:0]   row_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]   fresh_minus_n;
  logic [18:0]   live_minus_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]   fresh_minus_4;
  logic [18:0]   live_minus_4;
  logic [18:0]   fresh_base;
  logic [18:0]   live_base;

  assign row_offset = 19'd8 - {13'd0, n};
  assign fresh_minus_n = wide_sum(fresh_base, 19'(19'd0 - {13'd0, n}));
  assign live_minus_n = wide_sum(live_base, 19'(19'd0 - {13'd0, n}));
  assign fresh_minus_4 = wide_sum(fresh_base, 19'h7FFFC);
  assign live_minus_4 = wide_sum(live_base, 19'h7FFFC);
  assign fresh_base = {2'b00, fresh_remaining};
  assign live_base = {1'b0, boundary};

  always_comb begin
    if (half_eff) begin
      base_in_row = 6'd7;
      base_after_row = 19'(19'd7 - {13'd0, n});
      base_field = 7'd3;
    end else if (resume) begin
      base_in_row = 6'd8;
      base_after_row = row_offset;
      base_field = 7'd4;
    end else if (fresh_load) begin
      base_in_row = 6'(fresh_remaining[5:0] + 6'd8);
      base_after_row = row_offset;
      base_field = 7'(fresh_remaining[6:0] + 7'd4);
    end else begin
      base_in_row = 6'(boundary[5:0] + 6'd8);
      base_after_row = row_offset;
      base_field = 7'(boundary[6:0] + 7'd4);
    end
  end
  assign length_words = {3'd0, length[15:2]};
  assign length_carry = (length[1:0] == 2'b11);

  // NEXT START IN THE ROW
  // d_next takes next_row_start only when the next FPDU starts in this row (next_before_end), so it lies below n and
  // only its low six bits are summed. The field lane of the open FPDU is read from the row only at an FPDU start in
  // this row, where base_field is below 68, so its sum has five bits and the length words above bit 3 only push the
  // field past the row. Both keep the 17-bit carry tree out of the loop.
  logic [5:0]    field_words;
  logic [6:0]    row_field_lo;

  assign next_row_start = {12'd0, 4'(base_in_row[5:2] + length_words[3:0] + {3'd0, length_carry}), base_in_row[1:0]};
  assign field_words = {1'b0, base_field[6:2]} + {2'd0, length_words[3:0]} + {5'd0, length_carry};
  assign row_field_lo = ((length_words[13:4] != 10'd0) || (field_words[5:4] != 2'd0))
                        ? 7'h3F : {1'b0, field_words[3:0], base_field[1:0]};

  // base + 8 - n + length as a carry-save pair, so the end test needs no carry chain
  logic [18:0]   length_term;
  logic [18:0]   save_sum;
  logic [18:0]   save_carry;

  assign length_term = {length_words, 2'b00};

  // the pad carry of the length goes in as a constant 4, chosen after the length select
  always_comb begin
    logic [18:0] base_sum;
    logic [18:0] base_carry;
    logic [18:0] source;
    logic [18:0] constant;
    source = (half_eff || resume) ? base_after_row : (fresh_load ? fresh_base : live_base);
    constant = (half_eff || resume) ? (length_carry ? 19'd4 : 19'd0) : (length_carry ? 19'd13 : 19'd9);
    if (half_eff || resume) begin
      base_sum = source ^ constant;
      base_carry = {source[17:0] & constant[17:0], 1'b0};
    end else begin
      base_sum = source ^ ~{13'd0, n} ^ constant;
      base_carry = {(source[17:0] & ~{12'd0, n}) | (source[17:0] & constant[17:0]) | (~{12'd0, n} & constant[17:0]),
                    1'b0};
    end
    save_sum = base_sum ^ base_carry ^ length_term;
    save_carry = {(base_sum[17:0] & base_carry[17:0]) | (base_sum[17:0] & length_term[17:0])
                  | (base_carry[17:0] & length_term[17:0]), 1'b0};
  end

  assign next_after_row = wide_sum(save_sum, save_carry);

  // The branches that read the end tests see a base under 64 (the length field starts in this row), so the FPDU can
  // end in the row only while the length words above bit 3 are zero, and the sign then fits in the low eight bits of
  // the sum. This keeps the 19-bit carry tree off stay and the control behind it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]    end_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign end_low = 8'(wide_sum({11'd0, save_sum[7:0]}, {11'd0, save_carry[7:0]}));
  assign next_before_end = (length_words[13:4] == 10'd0) && end_low[7];
  assign next_at_end = ((save_sum ^ save_carry) == 19'((save_sum | save_carry) << 1));

  always_comb begin
    end_now = 1'b0;
    stay = 1'b0;
    d_next = d_eff;
    half_next = half_eff;
    pend_next = 1'b0;
    if (!framing) begin
      d_next = d_eff;
    end else if (half_eff && (n == 6'd0)) begin
      d_next = d_eff;
    end else if (half_eff || start_full) begin
      end_now = !half_eff && ((d_eff != 18'd0) || pend_eff);
      half_next = 1'b0;
      if (overflow) begin
        d_next = 18'd0;
      end else if (next_before_end) begin
        stay = 1'b1;
        d_next = next_row_start;
      end else if (next_at_end) begin
        if (work_eos || tail_marker) begin
          stay = 1'b1;
          d_next = {12'd0, n};
        end else begin
          d_next = 18'd0;
          pend_next = 1'b1;
        end
      end else begin
        d_next = next_after_row[17:0];
      end
    end else if (start_now) begin
      end_now = (d_eff != 18'd0) || pend_eff;
      half_next = 1'b1;
      d_next = 18'd0;
    end else if (d_small && (d_low == n) && (n != 6'd0)) begin
      if (work_eos || tail_marker) begin
        end_now = 1'b1;
        d_next = 18'd0;
      end else begin
        d_next = 18'd0;
        pend_next = 1'b1;
      end
    end else begin
      end_now = pend_eff;
      d_next = resume ? 18'd0 : (fresh_load ? fresh_minus_n[17:0] : live_minus_n[17:0]);
    end
  end

  // LANES OF THIS PASS
  function automatic logic [4:0] lane_of(input logic [5:0] index, input logic [4:0] first,
                                         input logic [5:0] rel, input logic [2:0] mlen);
    return 5'(first + index[4:0] + ((index >= rel) ? {2'd0, mlen} : 5'd0));
  endfunction

  logic [4:0]    end_lane;
  logic [5:0]    end_pos;
  logic [4:0]    start_lane;
  logic          end_deferred;
  logic [6:0]    end_field_lo;
  logic [6:0]    open_field_lo;
  logic          open_valid;
  logic          open_here_next;
  logic [4:0]    open_lo_next;

  // The lanes are found for each source of the start offset and chosen after, so that they do not wait for the
  // resume and fresh selects in front of d_eff. A resume starts at offset 0.
  logic [5:0]    fresh_low;
  logic [5:0]    held_low;
  logic          d_zero;
  logic [4:0]    end_lane_fresh;
  logic [4:0]    end_lane_held;
  logic [4:0]    end_lane_resume;
  logic [4:0]    lose_lane;

  assign fresh_low = fresh_remaining[5:0];
  assign held_low = boundary[5:0];
  assign d_zero = resume || (fresh_test ? fresh_zero : (boundary == 18'd0));
  assign end_lane_fresh = lane_of(6'(fresh_low - 6'd1), work_first, work_mk_rel, work_mk_len);
  assign end_lane_held = lane_of(6'(held_low - 6'd1), work_first, work_mk_rel, work_mk_len);
  assign end_lane_resume = lane_of(6'h3F, work_first, work_mk_rel, work_mk_len);

  // The loss lane goes to the feedback, so it is found for the held row and for the incoming row apart, and
  // busy_count picks one last. A second pass never resumes and never starts from a fresh context.
  always_comb begin
    logic [4:0] lose_fresh;
    logic [4:0] lose_held;
    logic [4:0] lose_row;
    logic [4:0] lose_in;
    lose_fresh = lane_of(6'(fresh_low + 6'd1), in_first_lane, in_mk_rel, in_mk_len);
    lose_held = lane_of(6'(held_low + 6'd1), in_first_lane, in_mk_rel, in_mk_len);
    if (resume) begin
      end_lane = end_lane_resume;
    end else if (fresh_load) begin
      end_lane = end_lane_fresh;
    end else begin
      end_lane = end_lane_held;
    end
    if (half_eff) begin
      lose_row = lane_of(6'd0, row_first_lane, row_mk_rel, row_mk_len);
    end else begin
      lose_row = lane_of(6'(held_low + 6'd1), row_first_lane, row_mk_rel, row_mk_len);
    end
    if (half_eff) begin
      lose_in = lane_of(6'd0, in_first_lane, in_mk_rel, in_mk_len);
    end else if (resume) begin
      lose_in = lane_of(6'd1, in_first_lane, in_mk_rel, in_mk_len);
    end else if (fresh_load) begin
      lose_in = lose_fresh;
    end else begin
      lose_in = lose_held;
    end
    lose_lane = busy_count ? lose_row : lose_in;
  end

  // An end at offset 0 can only be the end left pending by the previous row, so the deferred test needs none of the
  // loop's branches.
  assign end_deferred = framing && !half_eff && pend_eff && d_zero;
  assign end_pos = end_deferred ? 6'd0 : {1'b0, end_lane} + 6'd1;
  assign start_lane = d_zero ? work_first : 5'(end_lane + 5'd1);

  // The CRC check takes the end field as a lane, so that its lane masks need no adder. A marker in front of the
  // field's first byte counts as part of the field. The lane is found for each source of the boundary and the row,
  // and chosen after, to keep it off the resume decision.
  function automatic logic [6:0] field_lane(input logic [5:0] boundary_low, input logic [4:0] first,
                                            input logic [5:0] rel, input logic [2:0] mlen);
    logic [6:0] field_index;
    field_index = 7'(boundary_low) - 7'd4;
    return 7'({2'd0, first}) + field_index + (($signed(field_index) > $signed({1'b0, rel})) ? {4'd0, mlen} : 7'd0);
  endfunction

  always_comb begin
    if (resume) begin
      end_field_lo = field_lane(6'd0, in_first_lane, in_mk_rel, in_mk_len);
    end else if (busy) begin
      end_field_lo = field_lane(boundary[5:0], row_first_lane, row_mk_rel, row_mk_len);
    end else if (fresh_row) begin
      end_field_lo = field_lane(fresh_remaining[5:0], in_first_lane, in_mk_rel, in_mk_len);
    end else begin
      end_field_lo = field_lane(boundary[5:0], in_first_lane, in_mk_rel, in_mk_len);
    end
  end

  logic [18:0]   held_field;

  assign held_field = resume ? 19'h7FFFC : (fresh_load ? fresh_minus_4 : live_minus_4);

  always_comb begin
    if (start_now && !start_full) begin
      open_field_lo = 7'h3F;
    end else if (half_eff || start_full) begin
      open_field_lo = row_field_lo;
    end else if (held_field[18]) begin
      open_field_lo = held_field[6:0];
    end else if (held_field[17:6] != 12'd0) begin
      open_field_lo = 7'h3F;
    end else begin
      open_field_lo = {1'b0, held_field[5:0]};
    end
  end

  // OPEN FIELD LANES FOR THE CRC CHECK
  // The open field's first lane is summed apart for each source of open_field_lo and registered apart, with the
  // selects as valid bits, so that the sums do not follow the late selects. Synthesis would move a multiplexer of
  // the sums in front of one shared adder. The row source adds the length words to the first lane and base_field
  // in one sum, once for each side of the marker, instead of adding to row_field_lo.
  logic          field_row_valid;
  logic          field_row_past;
  logic [4:0]    field_row_words;
  logic [8:0]    field_row_lane;
  logic [8:0]    field_row_lane_past;
  logic          field_held_valid;
  logic [8:0]    field_held_lane;

  assign field_row_words = 5'(length_words[3:0]) + 5'(length_carry);
  assign field_row_valid = !(start_now && !start_full) && (half_eff || start_full) && (row_field_lo != 7'h3F);
  assign field_row_past = (8'(base_field) + {1'b0, field_row_words, 2'd0}) > 8'(work_mk_rel);
  assign field_row_lane = 9'(work_first) + 9'(base_field) + {2'd0, field_row_words, 2'd0};
  assign field_row_lane_past = 9'(work_first) + 9'(work_mk_len) + 9'(base_field) + {2'd0, field_row_words, 2'd0};

  always_comb begin
    logic signed [8:0] low;
    low = 9'(signed'(held_field[6:0]));
    field_held_valid = !(start_now && !start_full) && !(half_eff || start_full)
                       && (held_field[18] || (held_field[17:6] == 12'd0));
    field_held_lane = 9'($signed({4'd0, work_first}) + low);
    if (low > $signed({3'd0, work_mk_rel})) begin
      field_held_lane = 9'($signed({4'd0, work_first}) + low + $signed({6'd0, work_mk_len}));
    end
  end

  logic          zero_row;
  logic          begun_start;
  logic          begun_next;

  // a run that ended on marker bytes in front of an FPDU left header_lost set with nothing else open
  assign begun_start = (row_start && in_fresh) ? (in_fctx.header_lost && (in_fctx.header_count == 5'd0)
                                                   && (in_fctx.remaining == 17'd0)) : begun;
  assign zero_row = framing && !half_eff && (n == 6'd0) && (d_eff == 18'd0);

  // a marker in front of the length field already started the CRC of its FPDU, also when that marker was split over
  // runs that held nothing else
  always_comb begin
    open_here_next = here_start;
    open_lo_next = lo_start;
    if (start_now) begin
      open_here_next = !begun_start;
      open_lo_next = start_lane;
    end else if (zero_row) begin
      open_here_next = !begun_start;
      open_lo_next = work_first;
    end else if (end_now && tail_marker) begin
      open_here_next = 1'b1;
      open_lo_next = 5'(end_lane + 5'd1);
    end
    open_valid = framing && !stay && !lost_overflow && (!(end_now && !start_now) || zero_row || tail_marker);
    begun_next = framing && !lost_overflow && (zero_row || (end_now && !start_now && tail_marker && !stay)
                                              || (begun_start && !start_now && !resume));
  end

  // HUNTING
  logic          candidate_end;
  logic          hunting_next;
  logic          sync_wait_next;
  logic          synced_next;
  logic          cand_next;
  logic [21:0]   hunt_start;
  logic          feedback_fire;
  logic          release_fire;                  // FEEDBACK_RELEASE, unless a loss overrides it
  feedback_t     feedback_next;
  logic          lose;
  logic [31:0]   lose_seq;
  logic [31:0]   sync_target;
  logic          sync_ahead;
  logic          unheld;                        // a row of a hunting connection that the store does not hold
  logic [21:0]   row_end;

  assign candidate_end = framing && end_now && cand_start && !synced_start;
  assign unheld = is_row && row_start && hunting_start && !in_hunt;
  assign row_end = {work_rseq[16:0], busy_lane ? row_last_lane : in_last_lane} + 22'd1;
  assign hunt_start = base_ctx.spare[21:0];
  assign sync_target = in_marker_target;
  assign sync_ahead = (22'(sync_target[21:0] - hunt_start) < 22'h200000);

  always_comb begin
    hunting_next = hunting_start;
    sync_wait_next = sync_wait_start;
    synced_next = synced_start || (resume && (!crc_on_start || sync_wait_start));
    cand_next = (cand_start || (resume && crc_on_start && !sync_wait_start)) && !candidate_end;
    feedback_fire = 1'b0;
    release_fire = 1'b0;
    feedback_next.kind = FEEDBACK_HUNT;
    feedback_next.epoch = base_ctx.epoch;
    feedback_next.conn = work_conn;
    feedback_next.seq = 32'd0;
    lose = 1'b0;
    lose_seq = {work_rseq, work_first};

    if (work_cmd == CMD_RESYNC) begin
      lose = 1'b1;
    end else if (lost_overflow) begin
      lose = 1'b1;
      lose_seq = {work_rseq, lose_lane};
    end

    if (is_row && row_start && hunting_start && in_hunt && in_ptr_valid
        && (22'(in_marker_seq[21:0] - hunt_start) < 22'h200000)) begin
      feedback_fire = 1'b1;
      if (sync_ahead) begin
        feedback_next.kind = FEEDBACK_SYNC;
        feedback_next.seq = sync_target;
        hunting_next = 1'b0;
        sync_wait_next = 1'b1;
      end else begin
        feedback_next.kind = FEEDBACK_RELEASE;
        feedback_next.seq = in_marker_seq;
        release_fire = 1'b1;
      end
    end

    if (resume) begin
      sync_wait_next = 1'b0;
    end

    if (lose) begin
      synced_next = 1'b0;
      cand_next = 1'b0;
      if (markers_on_start) begin
        hunting_next = 1'b1;
        sync_wait_next = 1'b0;
        feedback_fire = 1'b1;
        feedback_next.kind = FEEDBACK_HUNT;
        feedback_next.seq = lose_seq;
      end
    end
  end


  // PASS REGISTER
  logic [31:0]   row_timestamp;
  logic          row_replay;
  logic          row_split_valid;
  logic [7:0]    row_split_high;
  logic [22:0]   row_split_marker;
  logic [31:0]   split_after;
  framing_ctx_t  ctx_after;

  // A marker pointer split over runs waits in the CRC field while the connection hunts, see the marker strip. The
  // record builder keeps the field then.
  always_comb begin
    if (!is_row) begin
      split_after = 32'd0;
    end else if (busy_row) begin
      split_after = {row_split_valid, row_split_high, row_split_marker};
    end else begin
      split_after = {in_split_valid, in_split_high, in_marker_seq[31:9]};
    end
  end

  always_comb begin
    ctx_after = base_ctx;
    ctx_after.crc = split_after;
    ctx_after.synced = synced_next;
    ctx_after.remaining = d_next[16:0];
    ctx_after.spare[SPARE_HUNTING] = hunting_next;
    ctx_after.spare[SPARE_SYNC_WAIT] = sync_wait_next;

    // the hunt sequence and the kept remaining count take lose in their last gate
    // A hunt starts after the bytes that are not held: the rest of the row in which framing is lost, and
    // each unheld row that follows. A marker that names a start before them is then released.
    if (lose && markers_on_start) begin
      ctx_after.spare[21:0] = is_row ? row_end : lose_seq[21:0];
    end else if (release_fire) begin
      ctx_after.spare[21:0] = in_marker_seq[21:0];
    end else if (unheld) begin
      ctx_after.spare[21:0] = row_end;
    end
    if (!(lose ? candidate_end : (synced_start || resume || cand_start))) begin
      ctx_after.remaining = 17'd0;
    end
    ctx_after.header_lost = begun_next;
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      wait_count <= 3'd0;
      wait_stay <= 1'b0;
      last_valid <= 1'b0;
      last_conn <= 8'd0;
      half_byte <= 8'd0;
      held_owning <= 1'b0;
      feedback_valid <= 1'b0;
      resync_event <= 1'b0;
      prev_timestamp <= 32'd0;
      prev_replay <= 1'b0;
    end else begin
      pass_valid <= work_valid;
      feedback_valid <= work_valid && feedback_fire;
      resync_event <= work_valid && lose && synced_start;

      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end else if (work_valid) begin
        if (candidate_end) begin
          wait_count <= 3'd5;
          wait_stay <= stay;
        end
        if (first_pass && in_owning) begin
          held_owning <= 1'b1;
          if (!in_outside) begin
            last_valid <= 1'b1;
            last_conn <= in_conn;
          end
        end else if (first_pass) begin
          held_owning <= 1'b0;
        end
        if ((work_cmd != CMD_REGION) && (work_cmd != CMD_ANSWER) && start_now && !start_full) begin
          half_byte <= busy_bytes ? pass_cbyte[8*d_low[4:0] +: 8] : in_cbyte[8*d_low[4:0] +: 8];
        end
        // Every row pass loads these, not only the last pass of a row, to keep the loop off their enable. Only the
        // first pass of the next row reads them, and a second pass of a row never ends an FPDU at its first byte.
        if (is_row) begin
          prev_timestamp <= busy_row ? row_timestamp : in_timestamp;
          prev_replay <= busy_row ? row_replay : in_replay;
        end
      end
    end
  end

  // FRAMING STATE
  // The framing state loads through a clock gate, so that the pass valid, with its wide load tree, reaches one gate
  // enable instead of some 170 hold multiplexers. The verdict of a candidate and a pass never meet in one cycle, so
  // the data select needs only the wait count.
  logic          state_load;
  logic          state_clk;

  assign state_load = rst || wait_apply
                      || (work_valid && (wait_count == 3'd0) && (work_cmd != CMD_REGION) && (work_cmd != CMD_ANSWER)
                          && !(in_outside && !busy));

  clock_gate u_state_gate (
    .clk     (clk),
    .enable  (state_load),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      live <= '0;
      boundary <= 18'd0;
      half <= 1'b0;
      pend_end <= 1'b0;
      begun <= 1'b0;
      open_here <= 1'b0;
      open_lo <= 5'd0;
      candidate <= 1'b0;
    end else if (wait_count != 3'd0) begin
      live.synced <= verdict_ok;
      candidate <= 1'b0;
      if (!verdict_ok) begin
        live.remaining <= 17'd0;
        boundary <= 18'd0;
        half <= 1'b0;
        pend_end <= 1'b0;
      end
    end else begin
      live <= ctx_after;
      boundary <= d_next;
      half <= half_next;
      pend_end <= pend_next;
      begun <= begun_next;
      open_here <= stay ? open_here_next : 1'b0;
      open_lo <= open_lo_next;
      candidate <= cand_next;
    end
  end

  // BUSY COPIES
  // Every load group of busy and idle has a flop copy of its own, so that no group waits for the tree of another.
  logic          busy_next;
  logic          idle_next;

  always_comb begin
    busy_next = busy;
    idle_next = idle;
    if (wait_count != 3'd0) begin
      idle_next = wait_apply && !(wait_stay && verdict_ok);
      if (wait_apply) begin
        busy_next = wait_stay && verdict_ok;
      end
    end else if (work_valid) begin
      busy_next = stay && !candidate_end;
      idle_next = !stay && !candidate_end;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_bytes <= 1'b0;
    end else begin
      busy_bytes <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_row <= 1'b0;
    end else begin
      busy_row <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_lane <= 1'b0;
    end else begin
      busy_lane <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= 1'b0;
    end else begin
      busy_count <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_pass <= 1'b0;
    end else begin
      busy_pass <= busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      row_start <= 1'b1;
    end else begin
      row_start <= !busy_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_pass <= 1'b1;
    end else begin
      idle_pass <= idle_next;
    end
  end

  // BOUNDARY LANE COPIES
  logic [4:0]    boundary_lane_next;

  always_comb begin
    if (wait_count != 3'd0) begin
      boundary_lane_next = verdict_ok ? boundary[4:0] : 5'd0;
    end else begin
      boundary_lane_next = d_next[4:0];
    end
  end

  for (genvar copy = 0; copy < LANE_COPIES; copy++) begin : g_boundary_lane
    logic [4:0] in_lane_q;
    logic [4:0] pass_lane_q;

    (* keep *)
    always_ff @(posedge state_clk) begin
      if (rst) begin
        in_lane_q <= 5'd0;
      end else begin
        in_lane_q <= boundary_lane_next;
      end
    end

    (* keep *)
    always_ff @(posedge state_clk) begin
      if (rst) begin
        pass_lane_q <= 5'd0;
      end else begin
        pass_lane_q <= boundary_lane_next;
      end
    end

    assign boundary_in_lane[copy] = in_lane_q;
    assign boundary_pass_lane[copy] = pass_lane_q;
  end

  // FRESH CONTEXT COPIES
  // in_fresh and in_ctx are s1_fresh and s1_ctx carried through the marker strip's second stage and output
  // registers. Both load on terms that the tracker sees (the output register while it is empty or taken, the second
  // stage also while it is empty), so the tracker keeps its own copy of the second stage fields and forms in_fresh,
  // fresh_load, the remaining count and the candidate flag one cycle ahead. The loop then starts from flops of its
  // own instead of the marker strip's output flops and their trees.
  logic          out_free;
  logic          strip_fresh;                    // equals the marker strip's s2_fresh
  logic          strip_candidate;                // equals its s2_candidate
  logic [16:0]   strip_remaining;                // equals the remaining count of its s2_ctx
  logic          in_fresh_next;
  logic [16:0]   remaining_next;

  assign out_free = !in_valid || in_take;
  assign in_fresh_next = out_free ? strip_fresh : in_fresh;
  assign remaining_next = out_free ? strip_remaining : in_fctx.remaining;

  always_ff @(posedge clk) begin
    if (!s2_valid || out_free) begin
      strip_fresh <= s1_fresh;
      strip_outside <= s1_outside;
      strip_candidate <= s1_candidate;
      strip_remaining <= s1_fctx.remaining;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_remaining <= remaining_next;
  end

  for (genvar copy = 0; copy < LANE_COPIES; copy++) begin : g_fresh_lane
    (* keep *)
    always_ff @(posedge clk) begin
      fresh_lane[copy] <= remaining_next[4:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_load <= !busy_next && in_fresh_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_ctx <= !busy_next && in_fresh_next;
  end

  // The start tests and the zero test of the fresh source have their own copies of the select and the low count,
  // and the compares with constants are made here, because the shared flops reached them through four buffer levels.
  (* keep *)
  always_ff @(posedge clk) begin
    fresh_test <= !busy_next && in_fresh_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_test_low <= remaining_next[5:0];
  end

  always_ff @(posedge clk) begin
    fresh_high_zero <= (remaining_next[16:6] == 11'd0);
    fresh_zero <= (remaining_next == 17'd0);
    fresh_low_plus <= 6'(remaining_next[5:0] + 6'd1);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_row <= in_fresh_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    candidate_in <= out_free ? strip_candidate : in_candidate;
  end

  // PASS REGISTERS
  logic [126:27] snapshot_high;
  logic [11:0]   snapshot_low;
  logic          snapshot_fresh;
  logic          decoder_fresh;                  // copy of pass_fresh for the decoder's count logic
  logic          header_fresh;                   // copy for the decoder's length and opcode bytes
  logic          offset_fresh;                   // copy for the decoder's tagged offset bytes
  logic [5:0]    decoder_room;                   // bytes from the FPDU start to the row end
  logic          decoder_tagged;                 // DDP T bit of the FPDU that starts in the pass
  logic [4:0]    decoder_index;                  // start index copy for the upper half of the rotator
  logic          take_clk;
  logic          work_clk;

  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (first_pass),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  clock_gate u_work_gate (
    .clk     (clk),
    .enable  (work_valid && (wait_count == 3'd0)),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    feedback <= feedback_next;
    pass_row_done <= !stay;
    pass_framing <= framing;
    pass_synced <= synced_start || (resume && !crc_on_start);
    pass_end_valid <= end_now;
    pass_end_pos <= end_pos;
    pass_end_here <= here_start;
    pass_end_lo_lane <= lo_start;
    pass_end_candidate <= candidate_end;
    pass_end_timestamp <= end_deferred ? prev_timestamp : (row_start ? in_timestamp : row_timestamp);
    pass_end_replay <= end_deferred ? prev_replay : (row_start ? in_replay : row_replay);
    pass_end_field_lo <= end_field_lo;
    pass_start_valid <= start_now && !lost_overflow;
    pass_cur_feed <= (!framing || here_start) ? 6'd0 : ((!half_eff && d_small && (d_low < n)) ? d_low : n);
    pass_open_valid <= open_valid;
    pass_open_here <= open_here_next;
    pass_open_lo_lane <= open_here_next ? open_lo_next : work_first;
    pass_open_field_lo <= open_field_lo;
    pass_field_row_valid <= field_row_valid;
    pass_field_row_past <= field_row_past;
    pass_field_row_lane <= field_row_lane;
    pass_field_row_lane_past <= field_row_lane_past;
    pass_field_held_valid <= field_held_valid;
    pass_field_held_lane <= field_held_lane;
    pass_wb <= (work_cmd == CMD_INSTALL) || (work_cmd == CMD_REMOVE) || (work_cmd == CMD_RESYNC)
               || (is_row && work_eos && !stay);
    pass_lose <= lose;
  end

  // The live context is loaded with the same value as the pass registers by every pass that owns a context. The
  // record builder reads it one cycle later and ignores it for the other passes, and the verdict updates of live
  // come five cycles after the pass, when it has been read.
  assign pass_ctx = live;

  // NEXT ROW'S FIRST BYTE
  // An FPDU that starts at the last marker-free byte of a row has its length split over two rows. The marker strip
  // joins the next row's first byte to a row when that row is behind it as the row enters the output register. If
  // it was not, but is in the third stage when the row is taken, the byte is joined here for a second pass. The
  // length select reads the byte from a register in both cases, so the loop is unchanged.
  logic          join_next;
  logic [255:0]  joined_cbyte;

  assign join_next = (in_cmd == CMD_ROW) && !in_eos && s2_valid && (s2_cmd == CMD_ROW) && !s2_sos
                     && (s2_conn == in_conn) && (s2_bytes != 6'd0);

  // The byte goes in by a select for each lane. Written as a part-select at a variable offset, it was lost in the
  // Verilog that Yosys writes for the mutation test, which reads it back through a negative offset.
  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      joined_cbyte[8*lane +: 8] = (!in_count[5] && !in_join && in_count[4:0] == 5'(lane)) ? s2_first_byte
                                                                                            : in_cbyte[8*lane +: 8];
  end

  // The lane fields of the row have a copy for the tracker's own second pass, so the pass outputs drive only the CRC
  // check and the decoder. Both blocks are kept, because synthesis merges flops with the same input.
  (* keep *)
  always_ff @(posedge take_clk) begin
    row_mk_rel <= in_mk_rel;
    row_mk_len <= in_mk_len;
    row_first_lane <= in_first_lane;
    row_last_lane <= in_last_lane;
    row_count <= in_count;
    row_room <= in_join ? in_room : 6'(in_count + {5'd0, join_next});
    tail_byte <= in_join ? in_tail : s2_first_byte;
  end

  (* keep *)
  always_ff @(posedge take_clk) begin
    pass_mk_rel <= in_mk_rel;
    pass_mk_len <= in_mk_len;
    pass_cmd <= in_cmd;
    pass_conn <= in_conn;
    pass_outside <= in_outside;
    snapshot_high <= in_ctx[126:27];
    snapshot_low <= in_ctx[11:0];
    pass_data <= in_data;
    pass_cbyte <= joined_cbyte;
    pass_marker_mask <= in_marker_mask;
    pass_count <= in_count;
    pass_first_lane <= in_first_lane;
    pass_after_marker <= {2'd0, in_first_lane} + {1'b0, in_mk_rel};
    pass_last_lane <= in_last_lane;
    pass_rseq <= in_rseq;
    row_timestamp <= in_timestamp;
    row_replay <= in_replay;
    row_split_valid <= in_split_valid;
    row_split_high <= in_split_high;
    row_split_marker <= in_marker_seq[31:9];
    pass_eos <= in_eos;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (first_pass) begin
      pass_fresh <= in_fresh;
    end else if (work_valid) begin
      pass_fresh <= 1'b0;
    end
  end

  // The snapshot's top bit is the hunting flag, which no reader of the snapshot uses. It carries a kept copy of
  // pass_fresh instead, so that the decoder's wide fresh select has a flop of its own near the decoder.
  (* keep *)
  always_ff @(posedge clk) begin
    if (first_pass) begin
      snapshot_fresh <= in_fresh;
    end else if (work_valid) begin
      snapshot_fresh <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (first_pass) begin
      decoder_fresh <= in_fresh;
    end else if (work_valid) begin
      decoder_fresh <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (first_pass) begin
      header_fresh <= in_fresh;
    end else if (work_valid) begin
      header_fresh <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (first_pass) begin
      offset_fresh <= in_fresh;
    end else if (work_valid) begin
      offset_fresh <= 1'b0;
    end
  end

  // The decoder's allocation test needs the room after the FPDU start and its T bit. Both are formed here beside the
  // start index, because the index flop also steers the decoder's 256-bit rotator and reached the test only through
  // its buffer tree and the wire between the units.
  always_ff @(posedge work_clk) begin
    decoder_room <= 6'(n - d_low);
    decoder_tagged <= busy_bytes ? pass_cbyte[8*(5'(d_low[4:0] + 5'd2)) + 7]
                                 : in_cbyte[8*(5'(d_low[4:0] + 5'd2)) + 7];
  end

  // The start index and its copy for the upper rotator half are kept apart, because synthesis merges flops with the
  // same input.
  (* keep *)
  always_ff @(posedge work_clk) begin
    pass_start_index <= d_low;
  end

  (* keep *)
  always_ff @(posedge work_clk) begin
    decoder_index <= d_low[4:0];
  end

  // DECODER START STATE
  // The decoder's command decode and the header state of a fresh run are registered here from the values that
  // pass_valid, pass_cmd and the snapshot load, because they steer its feed shifter and lookup select.
  logic [4:0]    in_header_size;

  assign in_header_size = in_fctx.is_tagged ? 5'd16 : 5'd20;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_row <= 1'b0;
      pass_command <= 1'b0;
    end else begin
      pass_row <= work_valid && (work_cmd == CMD_ROW);
      pass_command <= work_valid
                      && ((work_cmd == CMD_INSTALL) || (work_cmd == CMD_REMOVE) || (work_cmd == CMD_RESYNC));
    end
  end

  always_ff @(posedge take_clk) begin
    pass_header_count <= (in_fctx.header_count == 5'd31) ? 5'd16 : in_fctx.header_count;
    pass_header_looked <= (in_fctx.header_count >= in_header_size) && (in_fctx.header_count != 5'd31);
    pass_header_open <= ((in_fctx.header_count != 5'd0)
                         && ((in_fctx.header_count <= 5'd2) || (in_fctx.header_count < in_header_size)))
                        || (in_fctx.header_count == 5'd31);
  end

  // The remaining count (bits 28:12) is not read from the snapshot by any unit, so bits 26:12 carry the decoder
  // copies, like the top bit.
  assign pass_snapshot = {snapshot_fresh, snapshot_high, decoder_index, offset_fresh, header_fresh,
                          decoder_fresh, decoder_tagged, decoder_room, snapshot_low};

  // ROWS IN FLIGHT BEHIND THE TRACKER
  logic          flight_enter;

  assign flight_enter = work_valid && (wait_count == 3'd0) && (work_cmd != CMD_REGION) && (work_cmd != CMD_ANSWER);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 6'd0;
    end else begin
      flight_valid <= {flight_valid[4:0], flight_enter};
    end
  end

  always_ff @(posedge clk) begin
    flight_conn[0] <= work_conn;
    for (int stage = 1; stage < 6; stage++) begin
      flight_conn[stage] <= flight_conn[stage-1];
    end
  end

  // CONFLICT COMPARES, ONE CYCLE AHEAD
  // The second-stage row of the next cycle is compared with the flight line, the tracker's row and the marker strip
  // output as they will stand then, so that s1_go, and the marker strip ready behind it, start from flops. The hold
  // covers seven passes behind the tracker: the entering pass and the six in the flight line.
  logic [7:0]    next_s1_conn;
  logic [7:0]    next_pass_conn;
  logic [7:0]    next_in_conn;

  assign next_s1_conn = s1_load ? s0_conn : s1_conn;
  assign next_pass_conn = first_pass ? in_conn : pass_conn;
  assign next_conn = next_pass_conn;
  assign next_in_conn = (!in_valid || in_take) ? s2_conn : in_conn;

  // The flight hit and the outside test are formed for both connections that the second stage can hold next and
  // for both states of the strip output register, and the kept copy of its valid chooses last. A pass enters the
  // flight line from the tracker's row, or from the strip output when it is valid and the tracker is idle.
  logic          load_valid;                     // s1_load while the strip output is valid
  logic          enter_ok;
  logic          enter_s0;
  logic          enter_s1;
  logic          line_s0;
  logic          line_s1;
  logic          flight_valid_s0;
  logic          flight_valid_s1;
  logic          flight_empty_s0;
  logic          flight_empty_s1;
  logic          outside_move;
  logic          outside_stay;

  assign load_valid = idle ? load_free : load_held;
  assign enter_ok = (wait_count == 3'd0) && (work_cmd != CMD_REGION) && (work_cmd != CMD_ANSWER);
  assign enter_s0 = enter_ok && (work_conn == s0_conn);
  assign enter_s1 = enter_ok && (work_conn == s1_conn);

  always_comb begin
    line_s0 = 1'b0;
    line_s1 = 1'b0;
    for (int stage = 0; stage < 6; stage++) begin
      line_s0 = line_s0 || (flight_valid[stage] && (flight_conn[stage] == s0_conn));
      line_s1 = line_s1 || (flight_valid[stage] && (flight_conn[stage] == s1_conn));
    end
  end

  assign flight_valid_s0 = line_s0 || (enter_s0 && (idle_pass || busy_pass));
  assign flight_valid_s1 = line_s1 || (enter_s1 && (idle_pass || busy_pass));
  assign flight_empty_s0 = line_s0 || (enter_s0 && busy_pass);
  assign flight_empty_s1 = line_s1 || (enter_s1 && busy_pass);
  assign outside_move = s1_outside && (s1_conn == s0_conn);
  assign outside_stay = s2_valid && strip_outside && (s2_conn == (s1_valid ? s1_conn : s0_conn));

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_hit <= 1'b0;
      pass_same <= 1'b0;
      in_same <= 1'b0;
      outside_same <= 1'b0;
    end else begin
      if (in_valid_copy) begin
        flight_hit <= load_valid ? flight_valid_s0 : flight_valid_s1;
      end else begin
        flight_hit <= load_free ? flight_empty_s0 : flight_empty_s1;
      end
      pass_same <= (next_pass_conn == next_s1_conn);
      in_same <= (next_in_conn == next_s1_conn);
      if (slot_free) begin
        outside_same <= s1_moving_free && outside_move;
      end else begin
        outside_same <= s1_moving_held ? outside_move : outside_stay;
      end
    end
  end

  // FORWARDED COMMAND
  // The last outside command is kept until an owning item of its connection leaves the second stage. A row of that
  // connection that reads its context takes the command's instead, with no wait for the command's write-back, since
  // every other item of the connection ahead of it is older than the command.
  logic          command_capture;
  logic          command_valid_next;
  logic [7:0]    command_conn_next;

  assign command_capture = s1_moving && s1_outside;

  always_comb begin
    command_valid_next = command_valid;
    command_conn_next = command_conn;
    if (command_capture) begin
      command_valid_next = 1'b1;
      command_conn_next = s1_conn;
    end else if (s1_moving && s1_owner && (s1_conn == command_conn)) begin
      command_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_hit <= 1'b0;
    end else begin
      command_valid <= command_valid_next;
      command_hit <= command_valid_next && (command_conn_next == next_s1_conn);
    end
  end

  logic          command_clk;

  clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command_capture),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_conn <= s1_conn;
    command_ctx <= (s1_cmd == CMD_INSTALL) ? s1_data : 128'd0;
  end

  // WRITE-BACK LINE
  // The record builder returns a pass's context six cycles after the pass, so the write-back of the next cycle is
  // the pass in stage 4 of the flight line when it carries one.
  logic [4:1]    wb_line;

  always_ff @(posedge clk) begin
    wb_line <= {wb_line[3:1], pass_wb};
  end

  // NEXT DRAIN
  // Both values of the marker strip ready are planned for, and the ready chooses. A row that enters the first stage
  // with it reads its context, and this cycle's drain waits for any read.
  logic [BUFFER_DEPTH-1:0] drainable_if_idle;
  logic [BUFFER_DEPTH-1:0] drainable_if_taken;
  logic [BUFFER_DEPTH-1:0] select_if_idle;
  logic [BUFFER_DEPTH-1:0] select_if_taken;

  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      logic needed;
      needed = (s0_reads && (buffer_conn[entry] == s0_conn))
               || (s1_valid && s1_reads && !s1_moving && (buffer_conn[entry] == s1_conn))
               || (flight_valid[4] && wb_line[4] && (buffer_conn[entry] == flight_conn[4]));
      drainable_if_idle[entry] = buffer_valid[entry] && !needed && !(drain_ready && drain_select[entry]);
      drainable_if_taken[entry] = buffer_valid[entry] && !needed
                              && !(frow_reads && (buffer_conn[entry] == frow_conn))
                              && !(drain_ready && !frow_reads && drain_select[entry]);
    end
    select_if_idle = '0;
    select_if_taken = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (drainable_if_idle[entry]) begin
        select_if_idle = BUFFER_DEPTH'(1) << entry;
      end
      if (drainable_if_taken[entry]) begin
        select_if_taken = BUFFER_DEPTH'(1) << entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= frow_ready ? (drainable_if_taken != '0) : (drainable_if_idle != '0);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    drain_select <= frow_ready ? select_if_taken : select_if_idle;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    drain_data_select <= frow_ready ? select_if_taken : select_if_idle;
  end

endmodule
