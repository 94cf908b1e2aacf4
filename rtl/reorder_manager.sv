// Reorder decisions, block directory, replay table and the framer stream.
module reorder_manager
  import taconite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en = 1'b0,
  input  logic                sweep_busy,
  input  logic [6:0]          ingress_used,         // ingress FIFO fill, registered at the FIFO

  // DESCRIPTORS
  input  logic                desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_desc_t         desc,                 // frame_seq and payload_offset are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                desc_ready,
  input  logic                desc_config_next,

  // ROWS
  input  logic                arow_valid,
  input  aligned_row_t        arow,
  output logic                arow_ready,

  // FRAMER STREAM
  output logic                frow_valid,
  output framer_row_t         frow,
  input  logic                frow_ready,
  input  logic                feedback_valid,
  input  feedback_t           feedback,

  // CONNECTION LOOKUP
  output logic [295:0]        cam_tuple,
  input  logic                cam_hit,
  input  logic [7:0]          cam_index,
  input  logic [CONNECTIONS-1:0] cam_entry_valid,
  input  logic                lookup_forced,        // s2 takes the next two inputs in place of the CAM
  input  logic                lookup_forced_hit,
  input  logic [7:0]          lookup_forced_index,
  input  logic [1:0]          lookup_removed,       // a CAM hit on this index is removed before the apply
  input  logic [1:0][7:0]     lookup_removed_index,

  // CONTEXT
  output logic                ctx_read_request,
  output logic [7:0]          ctx_read_index,
  input  logic [127:0]        ctx_read_data,
  output logic                ctx_write_request,
  output logic [7:0]          ctx_write_index,
  output logic [127:0]        ctx_write_data,

  // CONFIGURATION
  output logic                config_accept,
  input  logic                config_ready,
  input  logic [295:0]        config_tuple,
  output logic                config_apply,
  input  logic                config_context_we,
  input  logic                config_discard,
  input  logic                config_register,
  input  logic [7:0]          config_index,
  input  logic [127:0]        config_context,
  input  logic                config_command_valid,
  input  framer_row_t         config_command,
  input  framer_row_t         config_answer,
  output logic                config_answer_sent,
  input  logic [7:0]          age_limit,

  // REORDER STORE
  output logic [7:0]          block_valid,
  output logic [7:0][7:0]     block_owner,
  output logic [7:0][2:0]     block_vblock,
  output logic                store_write_valid,
  input  logic                store_write_ready,
  output logic                store_write_hint_valid,
  output logic [1:0]          store_write_hint_pair,
  output logic [7:0]          store_write_conn,
  output logic [2:0]          store_write_block,
  output logic [9:0]          store_write_row,
  output logic [31:0]         store_write_mask,
  output logic [255:0]        store_write_data,
  input  logic [7:0]          store_block_written,
  output logic                store_read_valid,
  input  logic                store_read_grant,     // only with store_read_valid
  output logic [7:0]          store_read_conn,
  output logic [2:0]          store_read_block,
  output logic [9:0]          store_read_row,
  input  logic                store_read_data_valid,
  input  logic [255:0]        store_read_data,

  // EVENTS
  output logic                event_unregistered,
  output logic                event_in_order,
  output logic                event_stored,
  output logic                event_dropped
);

  localparam int QUEUE_DEPTH = 8;
  localparam int ROW_DEPTH = 4;
  localparam int REPLAY_DEPTH = 5;                   // covers the reads that a merge refuses
  localparam int FEEDBACK_DEPTH = 4;
  localparam int ENTRIES = 8;
  localparam int BLOCKS = 8;
  localparam logic [31:0] SPAN = 32'd28672;
  localparam logic [15:0] CLOSE_BYTES = 16'd1024;     // replay left when a segment at rcv_nxt may pass it
  localparam logic [6:0] CLOSE_ROOM = 7'd30;          // ingress beats left for rows not yet sent
  localparam int SLOTS = OOO_INTERVALS;
  localparam int STRETCHES = 3;                       // later timestamp stretches of a replay entry

  // LOCAL TYPES
  typedef struct packed {
    logic              config_frame;
    logic              epoch;               // registration epoch after a configuration frame
    logic [7:0]        conn;
    logic [31:0]       timestamp;
    logic              forward;             // rows go to the framer
    logic              store;               // rows go to the reorder store
    logic              hunt;                // forwarded rows are for scanning only
    logic              resync;              // CMD_RESYNC at seq ahead of the rows
    logic [31:0]       seq;                 // first byte kept, or the resynchronization point
    logic [2:0]        first_vblock;
    logic [2:0][2:0]   blocks;              // blocks of first_vblock and the two after it
    logic              complete;            // at the last row the replay entry may read to complete_end
    logic [15:0]       complete_end;        // low bits, as the replay entry keeps them
    logic [31:0]       segment_end;         // the CMD_RESYNC point when the segment turns out cut
    logic              after_replay;        // rows wait until the connection's replay entry has ended
  } queue_entry_t;

  typedef struct packed {
    logic              valid;
    logic [7:0]        conn;
    logic [15:0]       start;               // oldest byte held, low bits
    logic [31:0]       next;                // next byte to send
    logic [15:0]       stop;                // end of the data decided for the replay, low bits
    logic [15:0]       written;             // end of the data already in the store, low bits
    logic              hunt;
    logic              waiting;             // held until the queue passes barrier
    logic [4:0]        barrier;
    logic [7:0]        interval_vblocks;    // virtual blocks that the connection's intervals use
    logic [31:0]       timestamp;
    logic [1:0]        stretches;           // later stretches of written data with timestamps of their own
    logic [STRETCHES-1:0][15:0] stamp_end;  // end of the data that carries timestamp, then of each later stretch
    logic [STRETCHES-1:0][31:0] later_timestamp;
  } replay_entry_t;

  typedef struct packed {
    logic              valid;
    logic [2:0]        entry;
    logic [7:0]        conn;
    logic [26:0]       rseq;
    logic [4:0]        first_lane;          // the row's part runs from here to next_seq
    logic [31:0]       next_seq;            // first byte after the row's part
    logic              hunt;
    logic [31:0]       timestamp;
  } replay_read_t;

  typedef struct packed {
    logic              valid;
    logic [2:0]        id;
    logic              take;
  } pick_t;

  // HELPERS
  function automatic logic [7:0] vblock_span(input logic [2:0] first, input logic [2:0] last);
    logic [7:0] span;
    for (int v = 0; v < 8; v++)
      span[v] = (3'(v) - first) <= (last - first);
    return span;
  endfunction

  function automatic logic in_span(input logic [2:0] vblock, input logic [2:0] first, input logic [2:0] last);
    return (vblock - first) <= (last - first);
  endfunction

  function automatic logic [31:0] lanes_from(input logic [4:0] lane);
    return 32'hFFFF_FFFF << lane;
  endfunction

  function automatic logic [31:0] lanes_below(input logic [5:0] lane);
    return lane[5] ? 32'hFFFF_FFFF : ((32'd1 << lane[4:0]) - 32'd1);
  endfunction

  function automatic logic before_seq(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  // The positions of a replay entry lie within 32 KB of each other and of rcv_nxt, so the entry keeps
  // only their low 16 bits and compares them modulo 2^16.
  function automatic logic before_low(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 0;
  endfunction

  // STATE
  replay_entry_t [ENTRIES-1:0] table_q;
  logic [BLOCKS-1:0]           dir_valid_q;
  logic [BLOCKS-1:0][7:0]      dir_owner_q;
  logic [BLOCKS-1:0][2:0]      dir_vblock_q;
  logic [BLOCKS-1:0][7:0]      dir_age_q;
  logic [CONNECTIONS-1:0]      lost_q;               // a block of the connection was taken
  logic [CONNECTIONS-1:0]      hunting_q;            // the framer hunts for a marker of the connection
  logic [CONNECTIONS-1:0]      epoch_q;              // registration epoch of each index
  logic                        cut_valid_q;          // a segment was cut: stored data goes at the next decision
  logic [7:0]                  cut_conn_q;
  logic [31:0]                 cut_end_q;
  logic [9:0]                  tick_q;
  logic [BLOCKS-1:0]           written_q;            // store writes of the last cycle, for the ages
  logic [2:0]                  taken_q;              // owners of the blocks taken by the last decision
  logic [2:0][7:0]             taken_conn_q;

  // The 256-way decodes that set and clear lost_q and hunting_q read copies of their connection
  // registers, so that the compares on those registers keep few loads.
  logic [7:0]                  lost_set_served_q;
  logic [7:0]                  hunting_set_feedback_q;
  logic [2:0][7:0]             lost_set_taken_q;     // loaded in every cycle, used with taken_q
  logic [7:0]                  lost_clear_conn_q;
  logic [7:0]                  lost_clear_index_q;   // config_index holds from the cycle before the apply

  // SIGNALS USED AHEAD OF THEIR STAGE
  logic        s1_valid_q, s2_valid_q, s3_valid_q, s4_valid_q;
  logic       lookup_found;
  logic [2:0] lookup_entry;
  logic       lookup_ending;                         // the entry found ends in this cycle
  logic [7:0] entry_ending;                          // entry_done, declared ahead of its stage
  logic         a5_valid_q;
  logic         a5_config_q;
  logic [4:0]   push_count_q;
  logic [2:0]   push_slot;
  logic         a_decided;
  logic         config_epoch_q;                      // epoch_q of config_index, read a cycle ahead
  logic [ENTRIES-1:0] closable_q;                    // written to its stop, nearly sent, engine free for it
  logic [10:0]  close_limit_q;                       // bytes left that the ingress room covers
  logic         s4_close_try_q;                      // stage A may close the entry that it found
  logic         a5_close_try_q;
  logic         closing_q;                           // a closed entry still sends, later rows wait
  logic         close_discard;                       // a cut in rows of the closed entry, which goes now
  logic [ENTRIES-1:0] committable_q;                 // bytes left fit the hold of the shortest FPDUs
  logic [8:0]   commit_limit_q;                      // bytes left that the room covers at 8-byte FPDUs
  logic         close_wait_q;                        // the try waits at stage B for the entry to send
  logic         close_wait_next;
  logic         close_commit_q;                      // the try's entry was committable a cycle ago
  logic [ENTRIES-1:0] close_select_q;                // the entry of the try or of the close
  logic [7:0]   close_conn_q;                        // and its connection
  logic         close_try_next;
  logic [ENTRIES-1:0] close_pick_mask;               // entries that the engine may pick in the next cycle
  logic [ENTRIES-1:0] entries_valid;
  logic         a5_entry_hunt_q;                     // hunt flag of the entry found, as stage B sees it
  logic         a5_entry_caught_up_q;                // and whether its next has reached its stop

  assign block_valid = dir_valid_q;
  assign block_owner = dir_owner_q;
  assign block_vblock = dir_vblock_q;

  // ===========================================================================================
  // FRONT PIPELINE
  // ===========================================================================================

  logic [4:0]  queue_used_q;                          // entries queued or promised to descriptors in flight
  logic        desc_take;
  logic        queue_pop;

  // One descriptor every other cycle at most, so a decision always meets the write-back of the one
  // before it through fwd_*. Data frames are at least two beats, so this costs them no throughput.
  // Configuration frames follow each other every other cycle too, which is slower than a line-rate
  // stream of one-beat configuration frames.
  // The reset stays off both ready outputs. The context sweep holds desc_ready low from the first reset
  // edge on, and a transfer in the first reset cycle is cleared on both sides at that edge.
  assign desc_ready = !sweep_busy && !s1_valid_q
                      && !s4_close_try_q && !a5_close_try_q && !closing_q
                      && queue_used_q < 5'(QUEUE_DEPTH)
                      && (desc.kind == FRAME_DATA || config_ready);
  assign desc_take = desc_valid && desc_ready;
  assign config_accept = desc_take && desc.kind == FRAME_CONFIG;

  // TUPLE SELECT
  // The select takes registered copies of the descriptor kind, one per 30 bits of the tuple, instead of the
  // parser's flop, which reached the 296 selects through four buffer levels. The copies load the kind of the
  // frame in the parser's last stage, which is the kind of a descriptor sent at that edge, and hold it while
  // the descriptor waits. The copies are kept, so that synthesis does not merge them.
  localparam int TUPLE_COPIES = 10;

  logic [TUPLE_COPIES-1:0] tuple_config_q;

  for (genvar c = 0; c < TUPLE_COPIES; c++) begin : gen_tuple_config
    (* keep *)
    always_ff @(posedge clk)
      tuple_config_q[c] <= (desc_valid && !desc_ready) ? tuple_config_q[c] : desc_config_next;
  end

  always_comb begin
    for (int i = 0; i < 296; i++)
      cam_tuple[i] = tuple_config_q[i / 30] ? config_tuple[i] : desc.body[104 + i];
  end

  logic        s1_config_q, s2_config_q, s3_config_q, s4_config_q;
  logic [31:0] s1_seq_q, s2_seq_q, s3_seq_q, s4_seq_q;
  logic [15:0] s1_length_q;                              // payload length, summed at s2
  logic [31:0] s2_end_q, s3_end_q, s4_end_q;
  logic [31:0] s4_end_copy_q;                         // s4_end_q for the queue entry and a5_end_q
  logic [2:0]  s2_last_q, s3_last_q, s4_last_q;         // virtual block of the last byte
  logic        s1_short_q, s2_short_q, s3_short_q, s4_short_q;   // at most 8 KB of payload
  logic [31:0] s1_time_q, s2_time_q, s3_time_q, s4_time_q;
  logic        s3_hit_q, s4_hit_q;
  logic [7:0]  s3_conn_q, s4_conn_q;
  logic [7:0]  s3_lost_conn_q;                        // copy of s3_conn_q for the 256-way lost_q select
  logic [7:0]  s3_hunting_conn_q;                     // and for the hunting_q select
  logic        s4_hunting_q;                          // hunting_q of the connection, as of s3
  logic        s4_found_q;
  logic [2:0]  s4_entry_q;
  logic [15:0] s4_entry_start_q;                      // may lag the replay, which only moves it up
  logic        s4_cut_match_q;                        // the connection is that of the cut, as of stage A
  logic [BLOCKS-1:0] s4_owner_other_q;                // block b belongs to another connection
  logic        s4_lost_q;                             // lost_q of the connection, as of stage A
  logic [7:0]  cut_conn_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= desc_take;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end

    s1_config_q <= desc.kind == FRAME_CONFIG;
    s1_seq_q <= desc.tcp_seq;
    s1_length_q <= desc.payload_len;
    s1_short_q <= desc.payload_len <= 16'd8192;
    s1_time_q <= desc.timestamp[31:0];

    s2_config_q <= s1_config_q;
    s2_seq_q <= s1_seq_q;
    s2_end_q <= s1_seq_q + {16'b0, s1_length_q};
    s2_last_q <= 3'((s1_seq_q[14:0] + s1_length_q[14:0] - 15'd1) >> 12);
    s2_short_q <= s1_short_q;
    s2_time_q <= s1_time_q;

    s3_config_q <= s2_config_q;
    s3_seq_q <= s2_seq_q;
    s3_end_q <= s2_end_q;
    s3_last_q <= s2_last_q;
    s3_short_q <= s2_short_q;
    s3_time_q <= s2_time_q;
    s3_hit_q <= s2_hit && !s2_config_q;

    s4_config_q <= s3_config_q;
    s4_seq_q <= s3_seq_q;
    s4_last_q <= s3_last_q;
    s4_short_q <= s3_short_q;
    s4_time_q <= s3_time_q;
    s4_hit_q <= s3_hit_q;
    s4_conn_q <= s3_conn_q;
    s4_found_q <= lookup_found && !lookup_ending;
    s4_close_try_q <= close_try_next;
    s4_entry_q <= lookup_entry;
    s4_entry_start_q <= table_q[lookup_entry].start;
    s4_cut_match_q <= s3_conn_q == cut_conn_next;
    // A block given out at this edge also has its age cleared, so it is no aged candidate at stage A
    // and its former owner may be compared here.
    for (int b = 0; b < BLOCKS; b++)
      s4_owner_other_q[b] <= dir_owner_q[b] != s3_conn_q;
  end

  // FRAMES NOT YET APPLIED
  // A data descriptor may be taken two cycles behind a registration or removal, and its CAM compare then
  // comes before that frame's CAM write. The configuration engine sends the outcome for the descriptor as
  // flops: a forced result, or up to two removed indexes that a CAM hit must not match.
  logic       s2_hit;
  logic       s2_read;
  logic [7:0] s2_conn;

  assign s2_conn = ({8{lookup_forced}} & lookup_forced_index) | ({8{!lookup_forced}} & cam_index);
  assign s2_read = (lookup_forced && lookup_forced_hit) || (!lookup_forced && cam_hit);
  assign s2_hit = (lookup_forced && lookup_forced_hit)
                  || (!lookup_forced && cam_hit
                      && !(lookup_removed[0] && cam_index == lookup_removed_index[0])
                      && !(lookup_removed[1] && cam_index == lookup_removed_index[1]));

  // The 256-way lost_q and hunting_q selects each have a copy of the connection register of their own,
  // which keeps their loads off s3_conn_q. All are kept, because synthesis would merge flops with the same
  // input.
  (* keep *)
  always_ff @(posedge clk) begin
    s3_conn_q <= s2_conn;
    s3_lost_conn_q <= s2_conn;
    s3_hunting_conn_q <= s2_conn;
  end

  // The segment end at s4 feeds the position subtractors of all three views, so the queue entry and
  // stage B read a copy of their own and stay off that tree. Both registers are kept, because synthesis
  // folds an unkept flop into a kept one with the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    s4_end_q <= s3_end_q;
    s4_end_copy_q <= s3_end_q;
  end

  // CONTEXT READ
  // A read for a hit that a removal drops is harmless, so the read request leaves out the index compares.
  assign ctx_read_request = s2_valid_q && !s2_config_q && s2_read;
  assign ctx_read_index = s2_conn;

  // ENTRY LOOKUP
  // The connection compares are registered with s3_conn_q (see ENTRY MATCH AHEAD OF S3), so the lookup
  // and the close try behind it start from flops.
  logic [ENTRIES-1:0] s3_entry_match_q;               // table_q[i].conn == s3_conn_q while entry i is valid

  always_comb begin
    lookup_found = 1'b0;
    lookup_entry = '0;
    lookup_ending = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (table_q[i].valid && s3_entry_match_q[i]) begin
        lookup_found = 1'b1;
        lookup_entry = 3'(i);
        lookup_ending = entry_ending[i];
      end
  end

  // ===========================================================================================
  // STAGE A: POSITIONS AGAINST RCV_NXT
  // ===========================================================================================

  logic         fwd_valid_q;                          // last context write-back
  logic [7:0]   fwd_index_q;
  logic [127:0] fwd_ctx_q;
  logic [31:0]  fwd_rcv_copy_q;                       // fwd_ctx_q rcv_nxt for the position compares
  logic         lastb_found_q;                        // replay entry result of the decision one cycle ago
  logic [2:0]   lastb_entry_q;
  logic [15:0]  lastb_start_q;
  logic         fwd_hit_q;                            // fwd_* holds the connection of stage A
  logic         fwd_hit_ctx_q;                        // copy for the context and first byte selects
  logic         fwd_hit_base_q;                       // copy for the interval sums
  logic         lastb_hit_q;                          // lastb_* holds the connection of stage A

  logic           a_data;
  reorder_ctx_t   a_ctx;
  logic           a_found;
  logic [2:0]     a_entry_id;
  logic           a_ending;                           // the entry found ends in this cycle
  logic           a_dup;
  logic           a_at_rcv;
  logic [31:0]    a_first_seq;
  logic           a_span_ok;
  logic [14:0]    a_low;
  logic [14:0]    a_high;
  logic           a_absorb;
  logic           a_lost;
  logic           a_cut;                              // stored data of the connection is dropped now
  logic           a_cut_found;                        // and so is its replay entry
  logic           a_slot_ok;
  logic [2:0]     a_slot;
  logic           a_forward_now;
  logic           plain_dup;                          // the tests against the read or forwarded view alone
  logic           plain_at_rcv;
  logic           plain_absorb;
  logic           plain_found;
  logic           a_short;                            // at most 8 KB of kept bytes
  logic [2:0]     a_held;                             // the connection holds the block of vblock k
  logic [2:0][2:0] a_held_blocks;
  logic [BLOCKS-1:0] a_pending;
  logic [15:0]    a_candidates;
  pick_t [2:0]    a_picks;

  assign a_data = s4_valid_q && !s4_config_q && s4_hit_q;

  // RCV_NXT CANDIDATES
  // The checks are made against the read, forwarded and cut rcv_nxt at once, and only their results
  // are selected. The selects are and-or terms rather than multiplexers, because synthesis would
  // otherwise merge the three subtractors into one behind a multiplexer on rcv_nxt.
  typedef struct packed {
    logic        dup;
    logic        trim;
    logic        at_rcv;
    logic        fits;                                // at most 8 KB from rcv_nxt to the end
    logic        span_ok;                             // end within the span from rcv_nxt
    logic        in_reach;                            // end less than 32 KB after rcv_nxt
    logic        absorb;
    logic        behind_cut;
    logic [14:0] low;
    logic [14:0] high;
    logic [31:0] first_seq;
  } view_t;

  // The carry tree is written out, because synthesis maps a plain subtraction to a ripple chain, and
  // these differences start from the context read.
  function automatic logic [31:0] prefix_sub(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = a ^ ~b;
    generate_bits = a & ~b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | propagate_bits[0];
    for (int distance = 1; distance < 32; distance = distance * 2)
      for (int bit_index = 31; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - distance];
      end
    return half_sum ^ {generate_bits[30:0], 1'b1};
  endfunction

  function automatic view_t position(input logic [31:0] seq, input logic [31:0] last, input logic [31:0] rcv,
                                     input interval_t first, input logic [31:0] cut_end);
    view_t       view;
    logic [31:0] diff_end;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] diff_start;                          // the sign and the low bits are used
    logic [16:0] rest;                                // last - rcv - start over the low 15 bits, sign bits used
    /* verilator lint_on UNUSEDSIGNAL */
    logic        wrapped;                             // the low 15 bits of last lie below those of rcv
    diff_start = prefix_sub(seq, rcv);
    diff_end = prefix_sub(last, rcv);
    // The equalities are compared on the operands, so that they do not wait for the differences.
    view.dup = last == rcv || diff_end[31];
    view.trim = diff_start[31];
    view.at_rcv = diff_start[31] || seq == rcv;
    view.fits = diff_end <= 32'd8192;
    view.span_ok = !diff_end[31] && diff_end <= SPAN;
    view.in_reach = diff_end[31:15] == 17'd0;
    view.low = view.at_rcv ? 15'd0 : diff_start[14:0];
    view.high = diff_end[31:15] != 17'd0 ? 15'h7FFF : diff_end[14:0];
    // The start compare is folded into one three-input sum over the low 15 bits, so that it does not
    // wait for the saturated end offset.
    rest = {2'b0, last[14:0]} - {2'b0, rcv[14:0]} - {2'b0, first.start_offset};
    wrapped = last[14:0] < rcv[14:0];
    view.absorb = first.end_offset != 15'd0
                  && (diff_end[31:15] != 17'd0 || (wrapped ? rest[16:15] != 2'b10 : !rest[16]));
    view.behind_cut = before_seq(rcv, cut_end);
    view.first_seq = diff_start[31] ? rcv : seq;
    return view;
  endfunction

  // Only valid together with view.in_reach, which bounds the room below 64 KB.
  function automatic logic span_from(input logic [15:0] last, input logic [15:0] start);
    logic [15:0] room;
    room = last - start;
    return room <= SPAN[15:0];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  reorder_ctx_t read_ctx;                             // rcv_nxt and the first interval are used
  reorder_ctx_t forward_ctx;
  view_t        cut_view;                             // behind_cut is not used
  view_t        a_view;
  view_t        plain_view;                           // the read or forwarded view, without the cut
  /* verilator lint_on UNUSEDSIGNAL */
  view_t        read_view;
  view_t        forward_view;
  logic         use_cut_end;
  logic         found_span_ok;

  assign read_ctx = ctx_read_data;
  assign forward_ctx = fwd_ctx_q;
  assign read_view = position(s4_seq_q, s4_end_q, read_ctx.rcv_nxt, read_ctx.intervals[0], cut_end_q);
  assign forward_view = position(s4_seq_q, s4_end_q, fwd_rcv_copy_q, forward_ctx.intervals[0], cut_end_q);
  assign cut_view = position(s4_seq_q, s4_end_q, cut_end_q, '0, cut_end_q);

  // The next decision after a cut segment starts from that segment's end with nothing stored.
  assign a_cut = cut_valid_q && s4_cut_match_q;
  // The read or forwarded view is picked first, from the forward hit flop, and the cut test, which
  // waits for a compare, selects in the last term.
  assign use_cut_end = a_cut && ((fwd_hit_q && forward_view.behind_cut) || (!fwd_hit_q && read_view.behind_cut));
  assign plain_view = ({$bits(view_t){!fwd_hit_q}} & read_view) | ({$bits(view_t){fwd_hit_q}} & forward_view);
  assign a_view = ({$bits(view_t){!use_cut_end}} & plain_view) | ({$bits(view_t){use_cut_end}} & cut_view);
  assign found_span_ok = (lastb_hit_q && span_from(s4_end_q[15:0], lastb_start_q))
                         || (!lastb_hit_q && span_from(s4_end_q[15:0], s4_entry_start_q));

  always_comb begin
    a_ctx = fwd_hit_ctx_q ? fwd_ctx_q : ctx_read_data;
    if (a_cut)
      a_ctx.intervals = '0;
    if (use_cut_end)
      a_ctx.rcv_nxt = cut_end_q;

    if (lastb_hit_q) begin
      a_found = lastb_found_q;
      a_entry_id = lastb_entry_q;
    end else begin
      a_found = s4_found_q;
      a_entry_id = s4_entry_q;
    end
    a_ending = a_found && entry_ending[a_entry_id];
    a_cut_found = a_found && a_cut;
    if (a_cut)
      a_found = 1'b0;

    a_dup = a_view.dup;
    a_at_rcv = a_view.at_rcv;
    a_first_seq = a_view.first_seq;
    a_span_ok = a_found ? found_span_ok && a_view.in_reach : a_view.span_ok;
    a_low = a_view.low;
    a_high = a_view.high;
    a_absorb = a_view.absorb && !a_cut;
    // An owner whose block was taken in the last cycle is marked in lost_q one cycle late.
    a_lost = s4_lost_q;
    for (int k = 0; k < 3; k++)
      if (taken_q[k] && taken_conn_q[k] == s4_conn_q)
        a_lost = 1'b1;

    a_slot_ok = 1'b0;
    a_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (!table_q[i].valid || entry_ending[i]) begin
        a_slot_ok = 1'b1;
        a_slot = 3'(i);
      end

    // A segment is forwarded here only when no cut is pending for its connection, so this test reads
    // the read or forwarded view alone and the cut select stays off the queue.
    plain_dup = plain_view.dup;
    plain_at_rcv = plain_view.at_rcv;
    plain_absorb = plain_view.absorb;
    plain_found = lastb_hit_q ? lastb_found_q : s4_found_q;
    a_forward_now = a_data && !a_cut && !plain_dup && plain_at_rcv && !plain_found && !plain_absorb && !a_lost
                    && !s4_hunting_q;
  end

  // HELD BLOCKS
  // The directory lookup of the segment's blocks is made here. No block is given out before stage B,
  // so stage B only checks that a block found here has not been freed since.
  assign a_short = (a_view.trim && a_view.fits) || (!a_view.trim && s4_short_q);

  // The blocks that the connection holds are listed by virtual block first, and the three after each
  // candidate first byte (the segment start and each view's rcv_nxt) are read from that list. Only the
  // trim results then pick a candidate, so no lookup follows the rcv_nxt subtractors.
  typedef struct packed {
    logic [2:0]      held;
    logic [2:0][2:0] blocks;
  } held_t;

  logic [7:0]          owned;                         // the connection holds the block of vblock v
  logic [7:0][2:0]     owned_block;
  held_t               held_seq;
  held_t               held_read;
  held_t               held_forward;
  held_t               held_cut;
  logic                from_read;
  logic                from_forward;
  logic                from_cut;
  logic                from_seq;
  held_t               plain_held;
  held_t               cut_held;
  logic [3:0]          plain_count;
  logic [3:0]          cut_count;
  logic [3:0]          a_vblock_count;              // virtual blocks from the first kept byte to the last

  function automatic held_t held_after(input logic [2:0] first, input logic [7:0] list,
                                       input logic [7:0][2:0] list_block);
    held_t found;
    for (int k = 0; k < 3; k++) begin
      found.held[k] = list[first + 3'(k)];
      found.blocks[k] = found.held[k] ? list_block[first + 3'(k)] : 3'd0;
    end
    return found;
  endfunction

  always_comb begin
    owned = '0;
    owned_block = '0;
    for (int b = 0; b < BLOCKS; b++)
      if (dir_valid_q[b] && dir_owner_q[b] == s4_conn_q) begin
        owned[dir_vblock_q[b]] = 1'b1;
        owned_block[dir_vblock_q[b]] = 3'(b);
      end

    held_seq = held_after(s4_seq_q[14:12], owned, owned_block);
    held_read = held_after(read_ctx.rcv_nxt[14:12], owned, owned_block);
    held_forward = held_after(fwd_rcv_copy_q[14:12], owned, owned_block);
    held_cut = held_after(cut_end_q[14:12], owned, owned_block);

    // As for the view, the cut test selects in the last term.
    from_read = !fwd_hit_q && read_view.trim;
    from_forward = fwd_hit_q && forward_view.trim;
    from_cut = cut_view.trim;
    from_seq = !(from_read || from_forward);
    plain_held = ({$bits(held_t){from_seq}} & held_seq)
                 | ({$bits(held_t){from_read}} & held_read)
                 | ({$bits(held_t){from_forward}} & held_forward);
    cut_held = ({$bits(held_t){!from_cut}} & held_seq) | ({$bits(held_t){from_cut}} & held_cut);
    {a_held, a_held_blocks} = ({$bits(held_t){!use_cut_end}} & plain_held)
                              | ({$bits(held_t){use_cut_end}} & cut_held);
    plain_count = ({4{from_seq}} & ({1'b0, s4_last_q - s4_seq_q[14:12]} + 4'd1))
                  | ({4{from_read}} & ({1'b0, s4_last_q - read_ctx.rcv_nxt[14:12]} + 4'd1))
                  | ({4{from_forward}} & ({1'b0, s4_last_q - fwd_rcv_copy_q[14:12]} + 4'd1));
    cut_count = ({4{!from_cut}} & ({1'b0, s4_last_q - s4_seq_q[14:12]} + 4'd1))
                | ({4{from_cut}} & ({1'b0, s4_last_q - cut_end_q[14:12]} + 4'd1));
    a_vblock_count = ({4{!use_cut_end}} & plain_count) | ({4{use_cut_end}} & cut_count);
  end

  // INTERVAL ORDER
  // The compares of each stored interval with the segment's first and last byte are made here for the
  // read and the forwarded context, from the low bits of the positions, and stage B starts from their
  // results. A cut clears the intervals, so the cut view needs none.
  typedef struct packed {
    logic [SLOTS-1:0] end_below;                      // the interval ends before the first kept byte
    logic [SLOTS-1:0] start_below;                    // it starts before that byte
    logic [SLOTS-1:0] start_above;                    // it starts after the segment's end
    logic [SLOTS-1:0] end_above;                      // it ends after the segment's end
  } order_t;

  function automatic order_t interval_order(input logic [14:0] rcv, input interval_t [SLOTS-1:0] intervals,
                                            input logic at_rcv, input logic in_reach);
    order_t      order;
    logic [14:0] low;
    logic [14:0] high;
    low = s4_seq_q[14:0] - rcv;
    high = s4_end_q[14:0] - rcv;
    for (int i = 0; i < SLOTS; i++) begin
      order.end_below[i] = !at_rcv && intervals[i].end_offset < low;
      order.start_below[i] = !at_rcv && intervals[i].start_offset < low;
      order.start_above[i] = in_reach && intervals[i].start_offset > high;
      order.end_above[i] = in_reach && intervals[i].end_offset > high;
    end
    return order;
  endfunction

  order_t read_order;
  order_t forward_order;

  assign read_order = interval_order(read_ctx.rcv_nxt[14:0], read_ctx.intervals, read_view.at_rcv,
                                     read_view.in_reach);
  assign forward_order = interval_order(forward_ctx.rcv_nxt[14:0], forward_ctx.intervals, forward_view.at_rcv,
                                        forward_view.in_reach);

  // INTERVAL ENDS
  // The sequence number at the end of each interval is formed here for the read and the forwarded
  // context, so that stage B selects instead of adding. The sums are made ahead of the select, because
  // the forward hit reaches several hundred loads. A cut clears the intervals, so these are never
  // needed against the cut rcv_nxt.
  logic [SLOTS-1:0][31:0] read_reach;
  logic [SLOTS-1:0][31:0] forward_reach;

  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      read_reach[i] = read_ctx.rcv_nxt + {17'b0, read_ctx.intervals[i].end_offset};
      forward_reach[i] = forward_ctx.rcv_nxt + {17'b0, forward_ctx.intervals[i].end_offset};
    end

  // BLOCK PICKS
  // Free blocks first, then aged blocks of other connections with nothing held for a replay or hunt.
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      a_pending[b] = 1'b0;
      for (int i = 0; i < ENTRIES; i++)
        if (table_q[i].valid && table_q[i].conn == dir_owner_q[b])
          a_pending[b] = 1'b1;
      a_candidates[b] = !dir_valid_q[b];
      a_candidates[BLOCKS + b] = dir_valid_q[b] && age_limit != 8'd0 && dir_age_q[b] >= age_limit
                                 && !a_pending[b] && s4_owner_other_q[b];
    end

    // Pick k is the candidate with exactly k candidates below it. The counts are made for every
    // candidate at once instead of clearing one pick before the next.
    a_picks = '0;
    for (int j = 0; j < 16; j++) begin
      logic [4:0] below;
      below = 5'($countones(a_candidates & ((16'd1 << j) - 16'd1)));
      for (int k = 0; k < 3; k++)
        if (a_candidates[j] && below == 5'(k)) begin
          a_picks[k].valid = 1'b1;
          a_picks[k].id = 3'(j);
          a_picks[k].take = j >= BLOCKS;
        end
    end
  end

  // STAGE A REGISTERS
  logic         a5_data_q;
  logic         a5_hit_q;
  logic [7:0]   a5_conn_q;
  logic [31:0]  a5_time_q;
  logic [31:0]  a5_end_q;
  logic [3:0]   a5_vblock_count_q;
  logic [SLOTS-1:0][31:0] a5_reach_q;           // rcv_nxt plus the end offset of each interval
  order_t       a5_order_q;
  reorder_ctx_t a5_ctx_q;
  logic [SLOTS-1:0] a5_interval_valid_q;        // interval i of a5_ctx_q is not empty
  logic         a5_found_q;
  logic [2:0]   a5_entry_q;
  logic [ENTRIES-1:0] a5_entry_select_q;        // a5_entry_q one-hot, for the table reads and writes
  logic         a5_dup_q;
  logic         a5_at_rcv_q;
  logic [31:0]  a5_first_seq_q;
  logic         a5_span_ok_q;
  logic [14:0]  a5_low_q;
  logic [14:0]  a5_high_q;
  logic         a5_absorb_q;
  logic         a5_lost_q;
  logic         a5_hunting_q;
  logic         a5_cut_q;
  logic         a5_cut_found_q;
  logic         a5_slot_ok_q;
  logic [2:0]   a5_slot_q;
  logic         a5_short_q;
  logic [2:0]   a5_held_q;
  logic [2:0][2:0] a5_held_blocks_q;
  logic         a5_decided_q;
  logic [4:0]   a5_queue_index_q;
  logic [2:0]   a5_queue_slot_q;
  pick_t [2:0]  a5_picks_q;

  // A close try that waits keeps every stage A register, and stage B sees no segment meanwhile.
  logic a5_clk;

  clock_gate u_a5_gate (
    .clk     (clk),
    .enable  (!close_wait_q),
    .scan_en (scan_en),
    .gclk    (a5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      a5_valid_q <= 1'b0;
    else
      a5_valid_q <= (s4_valid_q || close_wait_q) && !close_wait_next;
    a5_queue_slot_q <= close_wait_q ? a5_queue_slot_q - 3'(queue_pop) : push_slot;
  end

  always_ff @(posedge a5_clk) begin
    a5_config_q <= s4_config_q;
    a5_data_q <= s4_valid_q && !s4_config_q;
    a5_hit_q <= s4_hit_q;
    a5_time_q <= s4_time_q;
    a5_end_q <= s4_end_copy_q;
    a5_vblock_count_q <= a_vblock_count;
    a5_reach_q <= fwd_hit_base_q ? forward_reach : read_reach;
    a5_order_q <= fwd_hit_base_q ? forward_order : read_order;
    a5_ctx_q <= a_ctx;
    for (int i = 0; i < SLOTS; i++)
      a5_interval_valid_q[i] <= a_ctx.intervals[i].end_offset != 15'd0;
    a5_found_q <= a_found && !a_ending;
    a5_close_try_q <= !rst && s4_close_try_q && !s1_valid_q && !s2_valid_q && !s3_valid_q;
    a5_entry_q <= a_entry_id;
    for (int i = 0; i < ENTRIES; i++)
      a5_entry_select_q[i] <= a_entry_id == 3'(i);
    a5_dup_q <= a_dup;
    a5_at_rcv_q <= a_at_rcv;
    a5_first_seq_q <= a_first_seq;
    a5_span_ok_q <= a_ending ? a_view.span_ok : a_span_ok;
    a5_low_q <= a_low;
    a5_high_q <= a_high;
    a5_absorb_q <= a_absorb;
    a5_lost_q <= a_lost;
    a5_hunting_q <= s4_hunting_q;
    a5_cut_q <= a_cut;
    a5_cut_found_q <= a_cut_found && !a_ending;
    a5_slot_ok_q <= a_slot_ok;
    a5_slot_q <= a_slot;
    a5_short_q <= a_short;
    a5_held_q <= a_held;
    a5_held_blocks_q <= a_held_blocks;
    a5_decided_q <= a_decided;
    a5_queue_index_q <= push_count_q;
    a5_picks_q <= a_picks;
  end

  (* keep *)
  always_ff @(posedge a5_clk) begin
    a5_conn_q <= s4_conn_q;
    lost_clear_conn_q <= s4_conn_q;
  end

  // ENTRY MATCH AHEAD OF S3
  // The compares for the descriptor at s2 are made against the table as it will stand in the next cycle.
  // Only a decision at stage B opens an entry, and only at a5_slot_q, which is free at that point, so that
  // slot is compared with a5_conn_q. A slot that the decision leaves closed stays invalid, and its match is
  // then not read.
  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      s3_entry_match_q[i] <= (a5_valid_q && a5_slot_ok_q && a5_slot_q == 3'(i)) ? a5_conn_q == s2_conn
                                                                              : table_q[i].conn == s2_conn;

  // ===========================================================================================
  // STAGE B: DECISION AND WRITE-BACK
  // ===========================================================================================

  typedef enum logic [2:0] {
    DECIDE_NONE,
    DECIDE_IN_ORDER,
    DECIDE_HUNT_FORWARD,
    DECIDE_HUNT_UNSTORED,
    DECIDE_EXTEND,
    DECIDE_STORE,
    DECIDE_DROP
  } decision_t;

  logic               b_data;
  logic               b_config;
  reorder_ctx_t       b_ctx;
  logic [31:0]        b_drop_rcv;             // rcv_nxt after a drop
  interval_t [SLOTS-1:0] b_intervals;
  logic               b_overflow;
  logic [SLOTS-1:0]   b_valid;
  logic [SLOTS-1:0]   b_before;
  logic [SLOTS-1:0]   b_after;
  logic [SLOTS-1:0]   b_touch;
  logic [14:0]        b_merged_start;
  logic [14:0]        b_merged_end;
  logic [1:0]         b_end_select;           // 0: segment end, k + 1: end of interval k
  logic [31:0]        b_reach;                // rcv_nxt after the segment and every interval it reaches
  logic [1:0]         b_count_before;
  logic [1:0]         b_count_touch;
  logic [1:0]         b_count_after;
  logic [2:0]         b_first_vblock;
  logic [2:0][2:0]    b_blocks;
  logic [2:0]         b_allocate;             // blocks taken from a5_picks_q for vblock k
  logic               b_alloc_ok;
  logic               b_storing;
  logic [BLOCKS-1:0]  b_free;

  // A duplicate needs stage B only when its connection has lost a block, because the loss is acted on
  // at the next decision of any kind.
  assign b_data = a5_valid_q && a5_data_q && a5_hit_q && (!a5_dup_q || a5_lost_q || a5_cut_q);
  assign b_config = a5_valid_q && a5_config_q;

  // INTERVAL MERGE
  // An interval after the merged one moves down by the merged end, which is the segment end or the end
  // of an interval before it. Every such difference is formed at once and only the result is selected,
  // with and-or terms so that synthesis does not share one subtractor behind a multiplexer.
  logic [SLOTS-1:0][SLOTS:0][14:0] moved_start;
  logic [SLOTS-1:0][SLOTS:0][14:0] moved_end;

  always_comb begin
    moved_start = '0;
    moved_end = '0;
    for (int k = 0; k < SLOTS; k++) begin
      moved_start[k][0] = a5_ctx_q.intervals[k].start_offset - a5_high_q;
      moved_end[k][0] = a5_ctx_q.intervals[k].end_offset - a5_high_q;
      for (int i = 0; i < k; i++) begin
        moved_start[k][i + 1] = a5_ctx_q.intervals[k].start_offset - a5_ctx_q.intervals[i].end_offset;
        moved_end[k][i + 1] = a5_ctx_q.intervals[k].end_offset - a5_ctx_q.intervals[i].end_offset;
      end
    end
  end

  always_comb begin
    int k;
    logic pick;
    k = 0;
    pick = 1'b0;
    b_count_before = '0;
    b_count_touch = '0;
    b_count_after = '0;
    for (int i = 0; i < SLOTS; i++) begin
      b_valid[i] = a5_interval_valid_q[i];
      b_before[i] = b_valid[i] && a5_order_q.end_below[i];
      b_after[i] = b_valid[i] && a5_order_q.start_above[i];
      b_touch[i] = b_valid[i] && !b_before[i] && !b_after[i];
      b_count_before = b_count_before + 2'(b_before[i]);
      b_count_touch = b_count_touch + 2'(b_touch[i]);
      b_count_after = b_count_after + 2'(b_after[i]);
    end

    b_merged_start = a5_low_q;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (b_touch[i] && a5_order_q.start_below[i])
        b_merged_start = a5_ctx_q.intervals[i].start_offset;

    b_merged_end = a5_high_q;
    b_end_select = 2'd0;
    for (int i = 0; i < SLOTS; i++)
      if (b_touch[i] && a5_order_q.end_above[i]) begin
        b_merged_end = a5_ctx_q.intervals[i].end_offset;
        b_end_select = 2'(i + 1);
      end

    b_overflow = {1'b0, b_count_before} + {1'b0, b_count_after} + 3'd1 > 3'(SLOTS);

    b_intervals = '0;
    if (a5_at_rcv_q) begin
      // The merged interval starts at rcv_nxt and is absorbed. Those after it move down by its end.
      for (int j = 0; j < SLOTS; j++)
        for (int m = j; m < SLOTS; m++)
          for (int e = 0; e <= m; e++) begin
            pick = m == j + int'(b_count_touch) && b_after[m] && int'(b_end_select) == e;
            b_intervals[j].start_offset = b_intervals[j].start_offset | ({15{pick}} & moved_start[m][e]);
            b_intervals[j].end_offset = b_intervals[j].end_offset | ({15{pick}} & moved_end[m][e]);
          end
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        k = j - 1 + int'(b_count_touch);
        if (j < int'(b_count_before)) begin
          b_intervals[j] = a5_ctx_q.intervals[j];
        end else if (j == int'(b_count_before)) begin
          b_intervals[j].start_offset = b_merged_start;
          b_intervals[j].end_offset = b_merged_end;
        end else begin
          if (k < SLOTS && b_after[k])
            b_intervals[j] = a5_ctx_q.intervals[k];
        end
      end
    end

  end

  always_comb begin
    b_reach = a5_end_q;
    for (int i = 0; i < SLOTS; i++)
      if (b_end_select == 2'(i + 1))
        b_reach = a5_reach_q[i];
  end

  // BLOCKS OF THE SEGMENT
  // A block found at stage A may have been freed since, which only dir_valid_q of this cycle tells. The
  // allocation is planned from flops for each of the eight patterns of held blocks, and the held bits
  // pick a plan last.
  typedef struct packed {
    logic                   ok;                       // every block needed is held or picked
    logic [2:0]             allocate;
    logic [2:0][1:0]        pick_for;
    logic [2:0][2:0]        blocks;
    logic [BLOCKS-1:0]      used;                     // held or taken, for the ages
    logic [BLOCKS-1:0]      taken;
    logic [BLOCKS-1:0][2:0] vblock;                   // virtual block of a taken block
  } block_plan_t;

  function automatic block_plan_t block_plan(input logic [2:0] held);
    block_plan_t plan;
    logic [1:0]  next_pick;
    logic [2:0]  id;
    plan = '0;
    next_pick = '0;
    plan.ok = a5_vblock_count_q <= 4'd3 && a5_short_q;
    for (int k = 0; k < 3; k++) begin
      if (held[k]) begin
        plan.blocks[k] = a5_held_blocks_q[k];
        if (4'(k) < a5_vblock_count_q)
          plan.used[a5_held_blocks_q[k]] = 1'b1;
      end
      if (4'(k) < a5_vblock_count_q && !held[k]) begin
        id = a5_picks_q[next_pick].id;
        plan.allocate[k] = 1'b1;
        plan.pick_for[k] = next_pick;
        plan.blocks[k] = id;
        plan.used[id] = 1'b1;
        plan.taken[id] = 1'b1;
        plan.vblock[id] = a5_first_seq_q[14:12] + 3'(k);
        if (!a5_picks_q[next_pick].valid)
          plan.ok = 1'b0;
        next_pick = next_pick + 2'd1;
      end
    end
    return plan;
  endfunction

  logic [2:0]            b_held;
  block_plan_t [7:0]     b_plans;
  block_plan_t           b_plan;

  always_comb begin
    for (int k = 0; k < 3; k++)
      b_held[k] = a5_held_q[k] && dir_valid_q[a5_held_blocks_q[k]];
    for (int h = 0; h < 8; h++)
      b_plans[h] = block_plan(3'(h));
    b_plan = b_plans[b_held];
  end

  assign b_first_vblock = a5_first_seq_q[14:12];
  assign b_blocks = b_plan.blocks;
  assign b_allocate = b_plan.allocate;
  assign b_alloc_ok = b_plan.ok;

  // A taken block's owner is read for each pick from flops, and the plan only selects the result.
  logic [2:0][7:0] pick_owner;
  logic [2:0]      pick_steals;                     // the pick takes an aged block of another connection

  always_comb
    for (int p = 0; p < 3; p++) begin
      pick_owner[p] = dir_owner_q[a5_picks_q[p].id];
      pick_steals[p] = a5_picks_q[p].take && pick_owner[p] != a5_conn_q;
    end

  // ENTRY FLAGS
  // The hunt and caught-up flags of the entry come from flops loaded at stage A (ENTRY FLAGS AHEAD OF
  // STAGE B), so the decision reads no table field. The start is selected by the one-hot
  // a5_entry_select_q.
  logic [ENTRIES-1:0]        entry_caught_up;         // next has reached stop
  logic                      b_close_ok;              // the segment may pass the entry it found
  logic                      b_entry_hunt;
  logic                      b_entry_caught_up;
  logic [15:0]               b_entry_start;

  assign b_entry_hunt = a5_entry_hunt_q;
  assign b_entry_caught_up = a5_entry_caught_up_q;

  always_comb begin
    b_entry_start = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_caught_up[i] = table_q[i].next[15:0] == table_q[i].stop;
      b_entry_start = b_entry_start | ({16{a5_entry_select_q[i]}} & table_q[i].start);
    end
    b_close_ok = a5_close_try_q && a5_found_q && !a5_absorb_q && !a5_hunting_q
                 && |(closable_q & a5_entry_select_q) && close_commit_q;
  end

  // DECISION
  // The decision is made from flops both with and without the blocks it needs, and the plan's ok bit
  // selects last. Its uses read the one-hot b_is, so that no decode follows that select.
  decision_t          b_decision_blocks;
  decision_t          b_decision_no_blocks;
  logic [6:1]         b_is;                   // b_is[d]: the decision is d

  function automatic decision_t decide(input logic alloc_ok);
    decision_t decision;
    decision = DECIDE_NONE;
    if (b_data) begin
      // A connection whose block was taken by age drops its stored data at its next decision, and
      // the segment in hand goes with it.
      if (a5_lost_q)
        decision = DECIDE_DROP;
      else if (a5_dup_q)
        decision = DECIDE_NONE;
      // A hunting connection takes a replay entry with the first segment that it holds, so that every
      // entry has a block behind it.
      else if (a5_at_rcv_q && !a5_found_q && a5_hunting_q && a5_span_ok_q && alloc_ok && a5_slot_ok_q)
        decision = DECIDE_HUNT_FORWARD;
      else if (a5_at_rcv_q && !a5_found_q && a5_hunting_q)
        decision = (a5_absorb_q && !a5_slot_ok_q) ? DECIDE_DROP : DECIDE_HUNT_UNSTORED;
      else if (a5_at_rcv_q && !a5_found_q)
        decision = (a5_absorb_q && !a5_slot_ok_q) ? DECIDE_DROP : DECIDE_IN_ORDER;
      // A replay entry that is nearly sent is closed at its stop, and the segment goes to the framer
      // behind its last rows.
      else if (a5_at_rcv_q && b_close_ok)
        decision = DECIDE_IN_ORDER;
      else if (a5_at_rcv_q && b_entry_hunt && b_entry_caught_up)
        decision = (a5_span_ok_q && alloc_ok) ? DECIDE_HUNT_FORWARD : DECIDE_HUNT_UNSTORED;
      else if (a5_at_rcv_q)
        decision = (a5_span_ok_q && alloc_ok) ? DECIDE_EXTEND : DECIDE_DROP;
      else
        decision = (a5_span_ok_q && alloc_ok && !b_overflow) ? DECIDE_STORE : DECIDE_DROP;
    end
    return decision;
  endfunction

  always_comb begin
    b_decision_blocks = decide(1'b1);
    b_decision_no_blocks = decide(1'b0);
    for (int d = 1; d < 7; d++)
      b_is[d] = b_alloc_ok ? b_decision_blocks == decision_t'(d) : b_decision_no_blocks == decision_t'(d);
    b_storing = b_alloc_ok && (b_decision_blocks == DECIDE_HUNT_FORWARD || b_decision_blocks == DECIDE_EXTEND
                               || b_decision_blocks == DECIDE_STORE);
  end

  // ENTRY WRITE FLAGS
  logic open_entry;                                   // a new entry at a5_slot_q
  logic hunt_move;                                    // the entry's next, wait and timestamp move to the segment
  logic unstored_move;                                // its start and written move too
  logic stop_move;
  logic entry_close;

  always_comb begin
    open_entry = !a5_found_q && ((b_is[DECIDE_IN_ORDER] && b_end_select != 2'd0) || b_is[DECIDE_HUNT_FORWARD]
                                 || (b_is[DECIDE_HUNT_UNSTORED] && b_end_select != 2'd0));
    hunt_move = a5_found_q && (b_is[DECIDE_HUNT_FORWARD] || b_is[DECIDE_HUNT_UNSTORED]);
    unstored_move = a5_found_q && b_is[DECIDE_HUNT_UNSTORED];
    stop_move = a5_found_q && (b_is[DECIDE_HUNT_FORWARD] || b_is[DECIDE_HUNT_UNSTORED] || b_is[DECIDE_EXTEND]);
    entry_close = a5_found_q && (b_is[DECIDE_DROP] || (b_is[DECIDE_HUNT_UNSTORED] && b_end_select == 2'd0));
  end

  // NEW CONTEXT
  // Short of a drop, a segment that is not a duplicate rewrites the intervals, and one at rcv_nxt also
  // moves rcv_nxt. Both follow from flops, so only the drop select waits for the decision.
  logic b_drop;
  logic b_merge;
  logic b_advance;

  assign b_drop = b_is[DECIDE_DROP];
  assign b_merge = b_data && !a5_dup_q;
  assign b_advance = b_merge && a5_at_rcv_q;

  // The context kept without a drop is formed apart, so that stage C can register it and apply the drop
  // itself, which keeps the late drop off its 92 loads there.
  reorder_ctx_t b_kept_ctx;

  assign b_drop_rcv = a5_dup_q ? a5_ctx_q.rcv_nxt : a5_end_q;

  always_comb begin
    b_kept_ctx = a5_ctx_q;
    if (b_advance)
      b_kept_ctx.rcv_nxt = b_reach;
    if (b_merge)
      b_kept_ctx.intervals = b_intervals;
    b_kept_ctx.spare = '0;
    b_kept_ctx.hunt = a5_found_q ? b_entry_hunt : a5_hunting_q;

    b_ctx = b_kept_ctx;
    if (b_drop) begin
      b_ctx.rcv_nxt = b_drop_rcv;
      b_ctx.intervals = '0;
      b_ctx.hunt = 1'b0;
    end
  end

  // BLOCKS FREED BY THE DECISION
  // A dropped segment frees every block of its connection. Blocks that a finished replay left behind
  // are freed at stage D, from the context that this decision writes.
  always_comb begin
    b_free = '0;
    if (b_drop)
      for (int b = 0; b < BLOCKS; b++)
        if (dir_valid_q[b] && dir_owner_q[b] == a5_conn_q)
          b_free[b] = 1'b1;
    if (b_config && config_discard)
      for (int b = 0; b < BLOCKS; b++)
        if (dir_valid_q[b] && dir_owner_q[b] == config_index)
          b_free[b] = 1'b1;
  end

  // WRITE-BACK
  // The apply leaves from a kept flop of its own, equal to b_config, because a5_valid_q reaches several
  // hundred loads and the apply fans out to the tables of the configuration engine and the CAM.
  logic config_apply_q;

  (* keep *)
  always_ff @(posedge clk)
    config_apply_q <= !rst && s4_valid_q && s4_config_q;

  assign config_apply = config_apply_q;
  // The write request is a flop of its own, set from stage A, so that a5_valid_q and its several hundred
  // loads stay off the write enables. The configuration engine's context_we holds from the cycle before
  // the apply, as its index does.
  logic         write_request_q;
  logic [7:0]   write_index;
  reorder_ctx_t written;

  always_ff @(posedge clk) begin
    if (rst)
      write_request_q <= 1'b0;
    else
      write_request_q <= ((s4_valid_q && (s4_config_q ? config_context_we : s4_hit_q)) || close_wait_q)
                         && !close_wait_next;
  end

  assign write_index = b_config ? config_index : a5_conn_q;

  always_comb begin
    if (b_config) begin
      written = config_context;
      written.epoch = config_epoch_q ^ config_register;
    end else if (a5_dup_q && !a5_lost_q) begin
      written = a5_ctx_q;
    end else begin
      written = b_ctx;
    end
  end

  // CONTEXT WRITE PORT
  // The context store takes each write-back one cycle after stage B, from these registers, so that the
  // decision and the wires to the store are not in one cycle. A read issued in the cycle of stage B
  // misses that write in the store. Its descriptor is then at s3 in the cycle after, where the forward
  // registers hold the write and no newer one, because descriptors are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (rst)
      ctx_write_request <= 1'b0;
    else
      ctx_write_request <= write_request_q;
    ctx_write_index <= write_index;
    ctx_write_data <= written;
  end

  // FORWARD MATCHES
  // The connection compares against the two write-backs ahead are made while the descriptor is at
  // s3, so that stage A starts from a register. The forward hit selects several hundred bits at stage
  // A, so it is registered three times, one copy for each group of selects.
  logic fwd_hit_next;

  assign fwd_hit_next = write_request_q ? write_index == s3_conn_q : fwd_valid_q && fwd_index_q == s3_conn_q;

  always_ff @(posedge clk) begin
    if (rst)
      lastb_hit_q <= 1'b0;
    else
      lastb_hit_q <= b_data && a5_conn_q == s3_conn_q;
  end

  // Synthesis would merge flops with the same input, so each copy is kept. They take no reset, because
  // fwd_hit_next is 0 from the first cycle after reset and only a valid descriptor reads them.
  (* keep *)
  always_ff @(posedge clk) begin
    fwd_hit_q <= fwd_hit_next;
    fwd_hit_ctx_q <= fwd_hit_next;
    fwd_hit_base_q <= fwd_hit_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fwd_valid_q <= 1'b0;
    else if (write_request_q)
      fwd_valid_q <= 1'b1;
  end

  // The forward registers load through a clock gate, so the write-back data reaches their D pins
  // without an enable multiplexer.
  logic fwd_clk;

  clock_gate u_fwd_gate (
    .clk     (clk),
    .enable  (write_request_q),
    .scan_en (scan_en),
    .gclk    (fwd_clk)
  );

  // The forwarded rcv_nxt also feeds the interval sums, the context select and the queue entry, so the
  // position compares and the held block lookup read a copy of it. The copy and fwd_ctx_q are both kept.
  (* keep *)
  always_ff @(posedge fwd_clk) begin
    fwd_index_q <= write_index;
    fwd_ctx_q <= written;
    fwd_rcv_copy_q <= written.rcv_nxt;
  end

  // STAGE C: BLOCKS OF THE NEW INTERVALS
  // The replay entry keeps the virtual blocks that the intervals use, so that its blocks can be freed
  // as soon as the replay ends.
  logic         c_valid_q;
  logic [7:0]   c_conn_q;
  /* verilator lint_off UNUSEDSIGNAL */
  reorder_ctx_t c_ctx_q;                              // rcv_nxt and intervals are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic         c_drop_q;                             // the decision dropped, so no interval is left
  logic [7:0]   c_interval_vblocks;

  always_ff @(posedge clk) begin
    if (rst)
      c_valid_q <= 1'b0;
    else
      c_valid_q <= b_data;
    c_conn_q <= a5_conn_q;
    c_ctx_q <= b_kept_ctx;
    c_drop_q <= b_drop;
  end

  logic [SLOTS-1:0][2:0] c_first_vblock;
  logic [SLOTS-1:0][2:0] c_last_vblock;

  always_comb begin
    c_interval_vblocks = '0;
    for (int i = 0; i < SLOTS; i++) begin
      c_first_vblock[i] = 3'((c_ctx_q.rcv_nxt[14:0] + c_ctx_q.intervals[i].start_offset) >> 12);
      c_last_vblock[i] = 3'((c_ctx_q.rcv_nxt[14:0] + c_ctx_q.intervals[i].end_offset - 15'd1) >> 12);
      if (!c_drop_q && c_ctx_q.intervals[i].end_offset != 15'd0)
        c_interval_vblocks = c_interval_vblocks | vblock_span(c_first_vblock[i], c_last_vblock[i]);
    end
  end

  // STAGE D: BLOCKS NO LONGER NEEDED
  // Blocks that neither the intervals nor the replay range need any more are freed here, one cycle
  // after stage C, so that the interval sums stay off the directory. The replay range is read from
  // the table as it stands now. A decision of the same connection at stage B in this cycle may be
  // storing into one of the blocks, so then they wait for that decision's own check.
  logic              d_valid_q;
  logic [7:0]        d_conn_q;
  logic [7:0]        d_interval_vblocks_q;
  logic [7:0]        d_needed;
  logic [2:0]        d_held_last;
  logic [BLOCKS-1:0] d_free;

  always_ff @(posedge clk) begin
    if (rst)
      d_valid_q <= 1'b0;
    else
      d_valid_q <= c_valid_q;
    d_conn_q <= c_conn_q;
    d_interval_vblocks_q <= c_interval_vblocks;
  end

  always_comb begin
    d_needed = d_interval_vblocks_q;
    for (int i = 0; i < ENTRIES; i++) begin
      d_held_last = 3'((table_q[i].stop[14:0] - 15'd1) >> 12);
      if (table_q[i].valid && table_q[i].conn == d_conn_q && table_q[i].stop != table_q[i].start)
        d_needed = d_needed | vblock_span(table_q[i].start[14:12], d_held_last);
      if (table_q[i].valid && table_q[i].conn == d_conn_q && table_q[i].waiting)
        d_needed = 8'hFF;
    end
    d_free = '0;
    for (int b = 0; b < BLOCKS; b++)
      if (d_valid_q && !(b_data && a5_conn_q == d_conn_q) && dir_valid_q[b] && dir_owner_q[b] == d_conn_q
          && !d_needed[dir_vblock_q[b]])
        d_free[b] = 1'b1;
  end

  // EVENTS
  // The counters take the events one cycle late, which keeps the decision off their adders.
  // The event flops are cleared by a local copy of the reset, one cycle behind rst, because the far leaves
  // of the reset tree arrive too late for a clear behind the decision logic. The events are then low from
  // the second reset cycle on, and the counters are held in reset for much longer.
  logic event_rst_q;

  (* keep *)
  always_ff @(posedge clk)
    event_rst_q <= rst;

  always_ff @(posedge clk) begin
    if (event_rst_q) begin
      event_unregistered <= 1'b0;
      event_in_order <= 1'b0;
      event_stored <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_unregistered <= a5_valid_q && a5_data_q && !a5_hit_q;
      event_in_order <= b_is[DECIDE_IN_ORDER] || b_is[DECIDE_HUNT_UNSTORED];
      event_stored <= b_storing;
      event_dropped <= b_is[DECIDE_DROP];
    end
  end

  // ===========================================================================================
  // DECISION QUEUE
  // ===========================================================================================

  queue_entry_t [QUEUE_DEPTH-1:0] queue_q;
  logic [3:0]   queue_count_q;
  logic [4:0]   pop_count_q;
  logic         b_patch;
  queue_entry_t a_entry;
  queue_entry_t b_entry;
  logic         cancel_drop;
  logic         cancel_remove;

  // Every descriptor takes its queue entry at stage A, so the push and the count come from registers.
  // Plain in-order, duplicate and unregistered segments are decided there. The rest are completed in
  // place by stage B one cycle later, and the row stage waits while such an entry is the head.
  // Descriptors are two cycles apart, so stage B never meets a stage A push of its own.
  assign a_decided = !s4_config_q && (!s4_hit_q || (plain_dup && !a_cut) || a_forward_now);
  // Every undecided entry is a configuration frame or a registered segment that stage B decides, so
  // the patch enable needs no more than these two flops.
  assign b_patch = a5_valid_q && !a5_decided_q;
  assign push_slot = 3'(queue_count_q - 4'(queue_pop));

  // An undecided entry waits only in the cycle after its push, so the head waits exactly when that push
  // went to slot 0. A flop of its own tells this, and a_decided stays off the wide queue entries.
  logic head_pending_q;

  always_ff @(posedge clk)
    head_pending_q <= (s4_valid_q && !a_decided && push_slot == 3'd0)
                      || (close_wait_q && a5_queue_slot_q == 3'(queue_pop));

  // The first byte of the entry matters only for an in-order segment decided here, since stage B
  // rewrites an undecided entry and no other decided entry keeps rows. That segment starts at or before
  // rcv_nxt and is never behind a cut, so its first byte is the rcv_nxt read or forwarded, and neither
  // the position subtractors nor the cut select reach the queue.
  always_comb begin
    a_entry = '0;
    a_entry.conn = s4_conn_q;
    a_entry.timestamp = s4_time_q;
    a_entry.forward = s4_hit_q && !plain_dup;
    a_entry.seq = fwd_hit_ctx_q ? forward_ctx.rcv_nxt : read_ctx.rcv_nxt;
    a_entry.segment_end = s4_end_copy_q;
  end

  always_comb begin
    b_entry = '0;
    b_entry.config_frame = b_config;
    b_entry.epoch = config_epoch_q ^ config_register;
    b_entry.conn = a5_conn_q;
    b_entry.timestamp = a5_time_q;
    b_entry.seq = a5_first_seq_q;
    b_entry.first_vblock = b_first_vblock;
    b_entry.blocks = b_blocks;
    b_entry.complete_end = b_reach[15:0];
    b_entry.segment_end = a5_end_q;
    case (1'b1)
      b_is[DECIDE_IN_ORDER]: begin
        b_entry.forward = 1'b1;
        b_entry.after_replay = a5_found_q;
      end
      b_is[DECIDE_HUNT_FORWARD]: begin
        b_entry.forward = 1'b1;
        b_entry.store = 1'b1;
        b_entry.hunt = 1'b1;
        b_entry.complete = 1'b1;
      end
      b_is[DECIDE_HUNT_UNSTORED]: begin
        b_entry.forward = 1'b1;
        b_entry.resync = 1'b1;
      end
      b_is[DECIDE_EXTEND]: begin
        b_entry.store = 1'b1;
        b_entry.complete = 1'b1;
      end
      b_is[DECIDE_STORE]:
        b_entry.store = 1'b1;
      b_is[DECIDE_DROP]: begin
        b_entry.resync = 1'b1;
        b_entry.seq = b_drop_rcv;
      end
      default: ;
    endcase
  end

  // The drop and the removal are tested against their own connection, so the late decision meets no
  // select in front of the compares.
  assign cancel_drop = b_is[DECIDE_DROP];
  assign cancel_remove = b_config && config_discard;

  // The queue shifts towards entry 0 on a pop, so that the row stage reads its head from a register.
  // The entries take no reset, so that it stays off their wide load logic. Only the counts are cleared.
  always_ff @(posedge clk) begin
    queue_entry_t [QUEUE_DEPTH-1:0] entries;

    entries = queue_q;
    // A dropped or removed connection keeps none of the rows still waiting to be stored.
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (((cancel_drop && entries[k].conn == a5_conn_q) || (cancel_remove && entries[k].conn == config_index))
          && !entries[k].config_frame) begin
        entries[k].store = 1'b0;
        entries[k].complete = 1'b0;
      end
    // The undecided entry is completed before the shift, at the slot it was written to. It is never
    // the head that pops in this cycle, because the row stage waits for it.
    if (b_patch)
      entries[a5_queue_slot_q] = b_entry;
    // The stage A entry is written to the first free slot in every cycle and only counted on a push.
    // It goes in ahead of the shift, so that the late pop only selects between neighbours. A full
    // queue is never pushed, because queue_used_q counts entries from the descriptor on.
    if (queue_count_q != 4'(QUEUE_DEPTH))
      entries[queue_count_q[2:0]] = a_entry;
    if (queue_pop)
      for (int k = 0; k < QUEUE_DEPTH - 1; k++)
        entries[k] = entries[k + 1];
    queue_q <= entries;

    if (rst) begin
      queue_count_q <= '0;
      push_count_q <= '0;
      pop_count_q <= '0;
      queue_used_q <= '0;
    end else begin
      if (s4_valid_q)
        push_count_q <= push_count_q + 5'd1;
      if (queue_pop)
        pop_count_q <= pop_count_q + 5'd1;
      queue_count_q <= queue_count_q + 4'(s4_valid_q) - 4'(queue_pop);
      queue_used_q <= queue_used_q + 5'(desc_take) - 5'(queue_pop);
    end
  end

  // ===========================================================================================
  // ROW FIFO
  // ===========================================================================================

  aligned_row_t [ROW_DEPTH-1:0] rows_q;             // entry 0 is the head
  logic [2:0] row_count_q;
  logic       row_pop;
  logic       row_room;
  /* verilator lint_off UNUSEDSIGNAL */
  aligned_row_t row;                                  // sos is implied by the queue entry
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_room = row_count_q < 3'(ROW_DEPTH);
  assign arow_ready = row_room;
  assign row = rows_q[0];

  // Each row register loads through a clock gate of its own, on a pop or while it is empty, so the late
  // row_pop reaches four enable pins instead of about 1,200 multiplexers, and arow_valid reaches none.
  // An empty register takes the incoming row whether or not one is offered, because nothing reads it
  // until the count covers it. The rows load without regard to reset, which clears only the count.
  logic [2:0]           row_count_next;
  logic [ROW_DEPTH-2:0] row_take_q;                   // register k takes the incoming row rather than k + 1
  logic [ROW_DEPTH-1:0] row_load;
  logic [ROW_DEPTH-1:0] row_clk;

  assign row_count_next = row_count_q + 3'(arow_valid && row_room) - 3'(row_pop);

  for (genvar k = 0; k < ROW_DEPTH; k++) begin : g_row
    assign row_load[k] = row_pop || row_count_q <= 3'(k);

    clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_load[k]),
      .scan_en (scan_en),
      .gclk    (row_clk[k])
    );

    if (k == ROW_DEPTH - 1) begin : g_last
      always_ff @(posedge row_clk[k])
        rows_q[k] <= arow;
    end else begin : g_shift
      always_ff @(posedge clk)
        row_take_q[k] <= row_count_next <= 3'(k + 1);

      always_ff @(posedge row_clk[k])
        rows_q[k] <= row_take_q[k] ? arow : rows_q[k + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_count_q <= '0;
    else
      row_count_q <= row_count_next;
  end

  // ===========================================================================================
  // ROW STAGE
  // ===========================================================================================

  queue_entry_t head;
  logic         head_valid;
  logic         row_started_q;                        // a kept row of the head entry has passed
  logic         resync_done_q;
  logic         command_done_q;                       // the command ahead of the answer has passed
  logic         cut_done_q;                           // last row of a cut segment passed, CMD_RESYNC to send
  logic         cut_seen;
  logic         frow_free;                            // the framer stream register can load
  logic         frow_skid_valid_q;                    // a row waits in the skid register
  logic         frow_room_q;                          // !frow_skid_valid_q, kept apart from the wide select of frow
  logic         item_free;                            // the stream is free and no replay run is open
  logic         replay_run_q;                         // a replay run has started and not yet ended
  logic         item_waiting;                         // a head item may go, without the row trim compare
  logic         item_go;
  framer_row_t  item;
  logic         run_open;
  logic         keep;
  logic         need_frow;
  logic         need_store;
  logic         completion;
  logic         progress;                             // a row stored behind a replay has been written
  logic         head_held;                            // the head waits for a closed replay entry
  logic [1:0]   store_slot;

  // The framing half starts with the new registration's epoch, kept in the queue entry because later
  // frames of the same index may already have been applied.
  framing_ctx_t install_ctx;

  always_comb begin
    install_ctx = config_command.data[127:0];
    install_ctx.epoch = head.epoch;
  end

  assign head = queue_q[0];
  assign head_valid = queue_count_q != 4'd0 && !head_pending_q;
  assign head_held = head.after_replay && closing_q && head.conn == close_conn_q;
  assign item_free = frow_room_q && !replay_run_q;

  always_comb begin
    item_go = 1'b0;
    item = '0;
    queue_pop = 1'b0;
    row_pop = 1'b0;
    keep = 1'b0;
    need_frow = 1'b0;
    need_store = 1'b0;
    store_write_valid = 1'b0;
    completion = 1'b0;
    progress = 1'b0;
    config_answer_sent = 1'b0;
    cut_seen = 1'b0;

    if (head_valid && head.config_frame) begin
      item = (config_command_valid && !command_done_q) ? config_command : config_answer;
      if (config_command_valid && !command_done_q && config_command.cmd == CMD_INSTALL)
        item.data[127:0] = install_ctx;
      item_go = item_free;
      if (item_go && !(config_command_valid && !command_done_q)) begin
        queue_pop = 1'b1;
        config_answer_sent = 1'b1;
      end
    end else if (head_valid && cut_done_q) begin
      // A segment cut short by a late frame fault ends with a resynchronization at its end, because
      // the bytes after the fault will not come again.
      item.cmd = CMD_RESYNC;
      item.conn = head.conn;
      item.rseq = cut_end_q[31:5];
      item.mask = 32'd1 << cut_end_q[4:0];
      item.timestamp = head.timestamp;
      item.data[31:0] = cut_end_q;
      item_go = item_free;
      queue_pop = item_free;
    end else if (head_valid && head.resync && !resync_done_q) begin
      item.cmd = CMD_RESYNC;
      item.conn = head.conn;
      item.rseq = head.seq[31:5];
      item.mask = 32'd1 << head.seq[4:0];
      item.timestamp = head.timestamp;
      item.data[31:0] = head.seq;
      item_go = item_free;
    end else if (head_valid && row_count_q != 3'd0 && !head_held) begin
      keep = (head.forward || head.store) && (row_started_q || row.rseq == head.seq[31:5]);
      cut_seen = row.eos && row.cut && (head.forward || head.store) && !head.resync;
      need_frow = keep && head.forward;
      need_store = keep && head.store;
      item.cmd = CMD_ROW;
      item.conn = head.conn;
      item.rseq = row.rseq;
      item.mask = row.mask & (row_started_q ? 32'hFFFF_FFFF : lanes_from(head.seq[4:0]));
      item.sos = !row_started_q;
      item.eos = row.eos;
      item.hunt = head.hunt;
      item.timestamp = head.timestamp;
      item.data = row.data;
      store_write_valid = need_store && (!need_frow || item_free);
      if ((!need_frow || item_free) && (!need_store || store_write_ready)) begin
        item_go = need_frow;
        row_pop = 1'b1;
        progress = need_store && head.complete && !head.hunt && !row.eos && !row.cut;
        if (row.eos) begin
          queue_pop = !cut_seen;
          completion = head.complete && !row.cut;
        end
      end
    end
  end

  assign store_write_hint_valid = row_count_q != 3'd0;
  assign store_write_hint_pair = row.rseq[1:0];
  assign store_slot = 2'(row.rseq[9:7] - head.first_vblock);
  assign store_write_conn = head.conn;
  assign store_write_block = head.blocks[store_slot];
  assign store_write_row = row.rseq[9:0];
  assign store_write_mask = row.mask & (row_started_q ? 32'hFFFF_FFFF : lanes_from(head.seq[4:0]));
  assign store_write_data = row.data;

  // The replay engine and the stream select see a head item as waiting from registers alone. A row
  // that turns out to be trimmed holds a replay row back for one cycle.
  assign item_waiting = head_valid && (head.config_frame || cut_done_q || (head.resync && !resync_done_q)
                                       || (row_count_q != 3'd0 && head.forward && !head_held));

  assign cut_conn_next = (row_pop && cut_seen) ? head.conn : cut_conn_q;

  // A forwarded segment is one run, so nothing else enters the stream between its first and last row.
  assign run_open = head_valid && !head.config_frame && head.forward && row_started_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_started_q <= 1'b0;
      resync_done_q <= 1'b0;
      command_done_q <= 1'b0;
      cut_done_q <= 1'b0;
    end else begin
      if (queue_pop) begin
        row_started_q <= 1'b0;
        resync_done_q <= 1'b0;
        command_done_q <= 1'b0;
        cut_done_q <= 1'b0;
      end else begin
        if (row_pop && cut_seen)
          cut_done_q <= 1'b1;
        if (row_pop && keep)
          row_started_q <= 1'b1;
        if (head_valid && head.resync && !resync_done_q && item_go)
          resync_done_q <= 1'b1;
        if (head_valid && head.config_frame && config_command_valid && item_go)
          command_done_q <= 1'b1;
      end
    end
  end

  // ===========================================================================================
  // REPLAY ENGINE
  // ===========================================================================================

  logic          serving_q;
  logic [2:0]    serve_id_q;
  logic [ENTRIES-1:0] serve_select_q;                 // serve_id_q one-hot, for the served copy and the entry tests
  logic [ENTRIES-1:0] pick_select;
  logic [31:0]   pick_next;                          // next byte of the picked entry
  logic [31:0]   read_seq_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] pick_before_q;     // [i][j]: entry j comes before entry i in the round robin
  logic [ENTRIES-1:0][ENTRIES-1:0] pick_before_next;
  replay_read_t  meta1_q;                             // read issued, data at the macro output
  replay_read_t [REPLAY_DEPTH-1:0] replay_meta_q;     // registers of the replay FIFO below
  logic [REPLAY_DEPTH-1:0][255:0]  replay_data_q;
  logic [2:0]    replay_count_q;
  logic          replay_go;
  /* verilator lint_off UNUSEDSIGNAL */
  replay_read_t  replay_out;
  framer_row_t   replay_item;
  logic          flush;
  logic          flush_possible;
  logic [ENTRIES-1:0] pickable_q;
  logic          pick_valid;
  logic [2:0]    pick_id;
  replay_entry_t served;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          read_room;
  logic          read_more;
  logic [15:0]   read_limit;                          // reads stop at the end of the timestamp stretch
  logic [15:0]   read_limit_q;                        // read_limit, formed with the served copy
  logic          served_stretched_q;                  // served.stretches != 0, formed with the copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   read_remaining;                      // the sign of the low half is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]   read_row_next_q;                     // read_seq_q[15:5] + 1
  logic          read_in_row;                         // the limit lies in the row of read_seq_q, not before it
  logic          read_to_end;                         // or at the end of that row
  logic          stamp_switch;                        // the reads pass to the later stretch
  logic [31:0]   read_next;
  logic          read_block_found;
  logic [2:0]    read_block;
  logic          read_missing;
  logic          read_missing_q;                      // the block of the last read was gone
  logic          a5_served_match_q;                   // served.conn == a5_conn_q
  logic [ENTRIES-1:0] a5_entry_match_q;               // entry i belongs to the connection at stage B
  logic          pick_hold;

  // The engine reads from a copy of its entry taken one cycle earlier. The copy can only lag behind:
  // written grows, and a discard, hunt or move of the entry flushes the engine in the cycle it happens.
  // The copy is selected with one-hot and-or terms, so that serve_id_q does not drive its 136 multiplexers.
  // The match of the next served connection with the descriptor at s4 is registered with it, for the
  // flush tests at stage B. Each entry is compared and the select picks the result, so the compare does
  // not wait for the round-robin pick. With no entry selected the flag is 0, and it is then not used.
  (* keep *)
  always_ff @(posedge clk) begin
    replay_entry_t copy;
    logic          match;
    copy = '0;
    match = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      if (serving_q ? serve_select_q[i] : pick_select[i]) begin
        copy = copy | table_q[i];
        match = match | (table_q[i].conn == (close_wait_q ? a5_conn_q : s4_conn_q));
      end
    served <= copy;
    served_stretched_q <= stamp_switch ? copy.stretches != 2'd1 : copy.stretches != 2'd0;
    if (stamp_switch)
      read_limit_q <= copy.stretches != 2'd1 ? copy.stamp_end[1] : copy.written;
    else
      read_limit_q <= copy.stretches != 2'd0 ? copy.stamp_end[0] : copy.written;
    if (stamp_switch) begin
      served.timestamp <= copy.later_timestamp[0];
      for (int k = 0; k < STRETCHES - 1; k++) begin
        served.later_timestamp[k] <= copy.later_timestamp[k + 1];
        served.stamp_end[k] <= copy.stamp_end[k + 1];
      end
      served.stretches <= copy.stretches - 2'd1;
    end
    lost_set_served_q <= copy.conn;
    a5_served_match_q <= match;
  end

  always_ff @(posedge clk)
    for (int i = 0; i < ENTRIES; i++)
      a5_entry_match_q[i] <= table_q[i].conn == (close_wait_q ? a5_conn_q : s4_conn_q);

  assign read_room = ({1'b0, replay_count_q} + 4'(meta1_q.valid)) < 4'(REPLAY_DEPTH);
  // The limit is selected with the served copy, and the tests against the row of read_seq_q compare row
  // numbers, so that only the ahead test waits for a carry tree.
  assign read_limit = read_limit_q;
  assign read_remaining = prefix_sub({16'b0, read_limit}, {16'b0, read_seq_q[15:0]});
  // The zero test compares the operands, so that it does not wait for the difference.
  assign read_more = serving_q && served.valid && !served.waiting && !read_remaining[15]
                     && read_limit != read_seq_q[15:0];
  assign read_in_row = read_limit[15:5] == read_seq_q[15:5] && read_limit[4:0] >= read_seq_q[4:0];
  assign read_to_end = read_in_row || (read_limit[15:5] == read_row_next_q && read_limit[4:0] == 5'd0);

  // TIMESTAMP STRETCHES
  // A read that ends at the stretch end, or a read pointer that stands there, moves the entry on to its
  // next stretch. The read pointer stands there when the data behind the stretch was written after the reads
  // had caught up, and the switch then costs one cycle.
  assign stamp_switch = serving_q && served_stretched_q
                        && ((store_read_grant && read_to_end) || read_seq_q[15:0] == served.stamp_end[0]);

  always_comb begin
    if (read_in_row) begin
      read_next = {read_seq_q[31:5], read_limit[4:0]};
    end else begin
      read_next = {read_seq_q[31:5] + 27'd1, 5'b0};
    end

    read_block_found = 1'b0;
    read_block = '0;
    for (int b = 0; b < BLOCKS; b++)
      if (dir_valid_q[b] && dir_owner_q[b] == served.conn && dir_vblock_q[b] == read_seq_q[14:12]) begin
        read_block_found = 1'b1;
        read_block = 3'(b);
      end

    // Entry i goes when no pickable entry comes before it. The order is held as a registered relation,
    // so the pick is one AND-OR level on the flags and the served copy does not wait for a subtractor.
    pick_valid = |pickable_q;
    pick_id = '0;
    pick_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_select[i] = pickable_q[i] && !(|(pick_before_q[i] & pickable_q));
      pick_id = pick_id | ({3{pick_select[i]}} & 3'(i));
      pick_next = pick_next | ({32{pick_select[i]}} & table_q[i].next);
    end
  end

  // ROUND ROBIN ORDER
  // After a pick of entry p the order starts at p + 1, and entry j comes before entry i when it is
  // nearer that start. The relation is formed for every p and the one-hot pick selects it.
  function automatic logic [ENTRIES-1:0][ENTRIES-1:0] round_robin_from(input logic [2:0] first);
    logic [ENTRIES-1:0][ENTRIES-1:0] order;
    for (int i = 0; i < ENTRIES; i++)
      for (int j = 0; j < ENTRIES; j++)
        order[i][j] = j != i && 3'(j) - first < 3'(i) - first;
    return order;
  endfunction

  always_comb begin
    pick_before_next = '0;
    for (int p = 0; p < ENTRIES; p++)
      pick_before_next = pick_before_next | ({ENTRIES * ENTRIES{pick_select[p]}} & round_robin_from(3'(p + 1)));
  end

  // An entry with data to send is flagged one cycle late. A flag that is stale by then picks an entry
  // with nothing to read, and the engine lets it go in the next cycle. The flags take no reset, so that
  // the reset tree stays off the pick logic. They follow the valid bits, which the reset clears at its
  // first edge, and are low from its second edge on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] pending;
      pending = table_q[i].written - table_q[i].next[15:0];
      pickable_q[i] <= table_q[i].valid && !table_q[i].waiting && !pending[15] && pending != 16'd0
                       && close_pick_mask[i];
    end
  end

  assign read_missing = read_more && read_room && !read_block_found;

  // A missing block is acted on one cycle later, so that the directory lookup stays off the flush and
  // the replay row logic. No read is issued meanwhile, and the served entry cannot change.
  always_ff @(posedge clk) begin
    if (rst)
      read_missing_q <= 1'b0;
    else
      read_missing_q <= read_missing && !flush;
  end
  assign store_read_valid = read_more && read_room && read_block_found && !flush_possible;
  assign store_read_conn = served.conn;
  assign store_read_block = read_block;
  assign store_read_row = read_seq_q[14:5];

  assign replay_out = replay_meta_q[0];
  // REPLAY RUNS
  // A replay run goes on only while its next row is already on hand and no in-order item can be
  // ready in the next cycle, so an open run never holds back in-order rows. A flush during an open
  // run still sends the row at the head to end the run, because the framer must see its eos.
  logic replay_next_ready;
  logic quiet_next;
  logic replay_eos;
  logic replay_orphan_q;                              // head row kept through a flush to end its run

  assign replay_next_ready = replay_count_q >= 3'd2
                             || (replay_count_q == 3'd1 && meta1_q.valid && store_read_data_valid);

  // In the next cycle an item can come only from the head entry, the entry behind it, an entry pushed now
  // or a configuration frame decided now. An entry whose rows only go to the store never claims the stream,
  // so a replay run goes on beside the stored rows of its own connection. An undecided entry still holds
  // its stage A value, which claims the stream for every registered segment.
  logic [1:0] entry_claims;

  always_comb
    for (int k = 0; k < 2; k++)
      entry_claims[k] = queue_count_q > 4'(k)
                        && (queue_q[k].config_frame || queue_q[k].resync
                            || (queue_q[k].forward
                                && !(queue_q[k].after_replay && closing_q && queue_q[k].conn == close_conn_q)))
                        && !(close_wait_q && a5_queue_slot_q == 3'(k));

  assign quiet_next = !(s4_valid_q && queue_count_q <= 4'd1) && !b_config && entry_claims == 2'b00
                      && !cut_done_q && !(row_count_q != 3'd0 && row.eos && row.cut);
  // A row read only in part ends its run, because the framer takes a row that continues only as the start
  // of a new run.
  assign replay_eos = !(replay_next_ready && quiet_next && !flush_possible && !replay_orphan_q)
                      || replay_out.next_seq[4:0] != 5'd0;
  assign replay_go = replay_count_q != 3'd0 && frow_room_q
                     && (replay_run_q || (!item_waiting && !run_open && !flush_possible));

  always_comb begin
    replay_item = '0;
    replay_item.cmd = CMD_ROW;
    replay_item.conn = replay_out.conn;
    replay_item.rseq = replay_out.rseq;
    replay_item.mask = lanes_from(replay_out.first_lane)
                       & lanes_below(replay_out.next_seq[4:0] == 5'd0 ? 6'd32 : {1'b0, replay_out.next_seq[4:0]});
    replay_item.sos = !replay_run_q;
    replay_item.eos = replay_eos;
    replay_item.replay = 1'b1;
    replay_item.hunt = replay_out.hunt;
    replay_item.timestamp = replay_out.timestamp;
    replay_item.data = replay_data_q[0];
  end

  // The read state and the FIFO contents load without regard to a flush, which only clears the
  // flags below. No read is issued in a flush cycle, and a flushed FIFO keeps no entry but the head.
  logic read_pick;
  logic read_seq_load;
  logic read_seq_clk;

  assign read_pick = !serving_q && pick_valid && replay_count_q == 3'd0 && !meta1_q.valid && !pick_hold;

  always_ff @(posedge clk) begin
    if (read_pick) begin
      serve_id_q <= pick_id;
      serve_select_q <= pick_select;
    end
  end

  // read_seq_q loads through a clock gate, and serving_q picks its data. The store grants only a read
  // that is asked for, which is never before serving_q, so the late grant reaches one enable pin. As a
  // data select it was folded into the row increment of read_next by synthesis.
  assign read_seq_load = read_pick || store_read_grant;

  clock_gate u_read_seq_gate (
    .clk     (clk),
    .enable  (read_seq_load),
    .scan_en (scan_en),
    .gclk    (read_seq_clk)
  );

  always_ff @(posedge read_seq_clk) begin
    read_seq_q <= serving_q ? read_next : pick_next;
    if (!serving_q)
      read_row_next_q <= pick_next[15:5] + 11'd1;
    else if (read_in_row)
      read_row_next_q <= read_row_next_q;
    else
      read_row_next_q <= read_row_next_q + 11'd1;
  end

  // The read fields load in every cycle and are used only in the cycle after a grant, when the store
  // returns the row, so the grant from the reorder store reaches read_seq_q alone.
  always_ff @(posedge clk) begin
    meta1_q.entry <= serve_id_q;
    meta1_q.conn <= served.conn;
    meta1_q.rseq <= read_seq_q[31:5];
    meta1_q.first_lane <= read_seq_q[4:0];
    meta1_q.next_seq <= read_next;
    meta1_q.hunt <= served.hunt;
    meta1_q.timestamp <= served.timestamp;
  end

  // REPLAY FIFO
  // The FIFO shifts towards entry 0, which feeds the framer stream without a read select. Each register
  // loads through a clock gate of its own, so replay_go reaches five enable pins instead of about 1,800
  // multiplexers. A register takes the incoming row when the count is its own number or one above, and
  // the enable alone tells which of the two loads. A register above the new count may take any value.
  logic                    replay_in;
  logic [15:0]             replay_compare_next_q;   // head next_seq[15:0], kept for the feedback start compare
  logic [REPLAY_DEPTH-1:0] replay_load;
  logic [REPLAY_DEPTH-2:0] replay_take;
  logic [REPLAY_DEPTH-1:0] replay_clk;

  assign replay_in = meta1_q.valid && store_read_data_valid;

  for (genvar k = 0; k < REPLAY_DEPTH; k++) begin : g_replay
    assign replay_load[k] = replay_go || (replay_in && replay_count_q == 3'(k));

    clock_gate u_replay_gate (
      .clk     (clk),
      .enable  (replay_load[k]),
      .scan_en (scan_en),
      .gclk    (replay_clk[k])
    );

    replay_read_t meta_q;
    logic [255:0] data_q;

    assign replay_meta_q[k] = meta_q;
    assign replay_data_q[k] = data_q;

    if (k == REPLAY_DEPTH - 1) begin : g_last
      always_ff @(posedge replay_clk[k]) begin
        meta_q <= meta1_q;
        data_q <= store_read_data;
      end
    end else begin : g_shift
      assign replay_take[k] = replay_in && (replay_count_q == 3'(k) || replay_count_q == 3'(k + 1));

      always_ff @(posedge replay_clk[k]) begin
        meta_q <= replay_take[k] ? meta1_q : replay_meta_q[k + 1];
        data_q <= replay_take[k] ? store_read_data : replay_data_q[k + 1];
      end

      // The head's next_seq also feeds every entry's next and start, so the compare reads a copy.
      if (k == 0) begin : g_compare
        (* keep *)
        always_ff @(posedge replay_clk[k])
          replay_compare_next_q <= replay_take[k] ? meta1_q.next_seq[15:0] : replay_meta_q[k + 1].next_seq[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serving_q <= 1'b0;
      pick_before_q <= round_robin_from(3'd0);
      meta1_q.valid <= 1'b0;
      replay_count_q <= '0;
    end else if (flush) begin
      serving_q <= 1'b0;
      meta1_q.valid <= 1'b0;
      replay_count_q <= 3'(replay_run_q && !replay_go);
    end else begin
      meta1_q.valid <= 1'b0;
      if (!serving_q) begin
        if (read_pick) begin
          serving_q <= 1'b1;
          pick_before_q <= pick_before_next;
        end
      end else if (store_read_grant) begin
        meta1_q.valid <= 1'b1;
      end else if (!read_more && replay_count_q == 3'd0 && !meta1_q.valid) begin
        serving_q <= 1'b0;
      end
      replay_count_q <= replay_count_q + 3'(meta1_q.valid && store_read_data_valid) - 3'(replay_go);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_run_q <= 1'b0;
      replay_orphan_q <= 1'b0;
    end else begin
      if (replay_go)
        replay_run_q <= !replay_eos;
      if (replay_go)
        replay_orphan_q <= 1'b0;
      else if (flush && replay_run_q)
        replay_orphan_q <= 1'b1;
    end
  end

  // ===========================================================================================
  // FRAMER STREAM OUTPUT
  // ===========================================================================================

  // The framer's ready stops at this register and the skid register behind it. A row taken while the
  // framer stalls waits in the skid register, and the row stage sees only registered room.
  framer_row_t  frow_next;
  framer_row_t  frow_skid_q;
  logic         frow_take;

  // The select uses only registers, and it is right whenever either side sends.
  assign frow_next = (replay_run_q || !item_waiting) ? replay_item : item;
  assign frow_take = item_go || replay_go;
  assign frow_free = !frow_valid || frow_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      frow_valid <= 1'b0;
      frow_skid_valid_q <= 1'b0;
      frow_room_q <= 1'b1;
    end else begin
      if (frow_free)
        frow_valid <= frow_skid_valid_q || frow_take;
      frow_skid_valid_q <= !frow_free && (frow_skid_valid_q || frow_take);
      frow_room_q <= frow_free || !(frow_skid_valid_q || frow_take);
    end
  end

  // Both row registers load through clock gates, so the late frow_free reaches one enable pin instead of
  // about 300 multiplexers. The skid register loads whenever it is empty.
  logic         frow_clk;
  logic         frow_skid_clk;

  clock_gate u_frow_gate (
    .clk     (clk),
    .enable  (frow_free),
    .scan_en (scan_en),
    .gclk    (frow_clk)
  );

  clock_gate u_frow_skid_gate (
    .clk     (clk),
    .enable  (frow_room_q),
    .scan_en (scan_en),
    .gclk    (frow_skid_clk)
  );

  always_ff @(posedge frow_skid_clk) begin
    frow_skid_q <= frow_next;
  end

  always_ff @(posedge frow_clk) begin
    frow <= frow_skid_valid_q ? frow_skid_q : frow_next;
  end

  // ===========================================================================================
  // FEEDBACK
  // ===========================================================================================

  feedback_t [FEEDBACK_DEPTH-1:0] feedback_q;     // entry 0 is the head
  logic [FEEDBACK_DEPTH-1:0] feedback_live_q;     // sent for the registration that is current
  logic [2:0] feedback_count_q;
  logic       fb_live;
  /* verilator lint_off UNUSEDSIGNAL */
  feedback_t  fb;                                 // the epoch is checked on arrival
  /* verilator lint_on UNUSEDSIGNAL */
  logic       fb_valid;
  logic       fb_take;
  logic       fb_apply;                           // a live feedback is applied to the table in this cycle
  logic       fb_hunt_apply;                      // and it is a FEEDBACK_HUNT that may be applied
  logic       fb_hunt_blocked;
  logic       fb_after_cut;                       // a cut of the connection awaits its next decision
  logic       fb_sync;
  logic [ENTRIES-1:0] fb_match;
  logic [ENTRIES-1:0] fb_behind;                  // the feedback lies before the entry's start
  logic [ENTRIES-1:0] fb_row_here;                // a replay row of the entry is sent in this cycle
  logic               fb_row_moves;               // the replay row sent in this cycle moves its entry's start
  logic [ENTRIES-1:0][15:0] fb_next;              // next byte of each entry after this cycle's row
  logic [ENTRIES-1:0] fb_stale_at;                // the feedback lies before each entry's held run
  logic [BLOCKS-1:0] fb_freed;                   // blocks before the feedback, freed by a release
  logic [15:0] fb_compare_seq_q;                  // fb.seq[15:0], kept for the start compares

  assign fb = feedback_q[0];
  assign fb_live = feedback_live_q[0];
  assign fb_valid = feedback_count_q != 3'd0;
  assign fb_sync = fb.kind == FEEDBACK_SYNC;

  // A FEEDBACK_HUNT waits while a decision for the same connection is between the hunting flag read at s3
  // and stage B, so that the decision sees both the flag and the entry as the hunt leaves them.
  always_comb begin
    fb_hunt_blocked = (s3_valid_q && s3_hit_q && s3_conn_q == fb.conn)
                      || (s4_valid_q && s4_hit_q && s4_conn_q == fb.conn)
                      || (close_wait_q && close_conn_q == fb.conn);
    fb_after_cut = cut_valid_q && cut_conn_q == fb.conn;
  end

  // ENTRY OF THE FEEDBACK
  // Every entry works out its own update from its own match, so the table write needs no encoded
  // entry number. The start compares are made against every entry and against the replay row sent
  // in this cycle, and only the results are selected. The release test is made for every entry and
  // block, with the block's virtual block compared in place, and a connection has one entry at most, so
  // the directory update is an AND-OR of those results and not a select of the entry's start followed
  // by a span decode. The stale flags and the freed blocks are formed both for a replay row that moves
  // the start in this cycle and for none, and fb_row_moves, which waits for replay_go, picks between
  // them last.
  always_comb begin
    logic               behind_row;
    logic [ENTRIES-1:0] row_entry;
    logic [ENTRIES-1:0] stale_moved;
    logic [ENTRIES-1:0] release_still;                // the feedback frees blocks of entry i
    logic [ENTRIES-1:0] release_moved;                // and so with this cycle's replay row applied
    logic [2:0]         release_last;                 // last virtual block freed
    logic [BLOCKS-1:0]  owner_match;
    logic [BLOCKS-1:0]  row_span;                     // block b lies in the span from the row's next byte
    logic [BLOCKS-1:0]  freed_still;
    logic [BLOCKS-1:0]  freed_moved;

    behind_row = before_low(fb_compare_seq_q, replay_compare_next_q);
    fb_row_moves = replay_go && !replay_orphan_q && !replay_out.hunt;
    release_last = fb.seq[14:12] - 3'd1;
    for (int i = 0; i < ENTRIES; i++) begin
      row_entry[i] = replay_out.entry == 3'(i);
      fb_match[i] = table_q[i].valid && table_q[i].conn == fb.conn;
      fb_behind[i] = before_low(fb_compare_seq_q, table_q[i].start);
      fb_row_here[i] = replay_go && !replay_orphan_q && row_entry[i];
      fb_next[i] = fb_row_here[i] ? replay_out.next_seq[15:0] : table_q[i].next[15:0];
      stale_moved[i] = row_entry[i] ? behind_row : fb_behind[i];
      fb_stale_at[i] = fb_row_moves ? stale_moved[i] : fb_behind[i];
      release_still[i] = fb_match[i] && table_q[i].hunt && !fb_behind[i]
                         && table_q[i].start[15:12] != fb.seq[15:12];
      release_moved[i] = fb_match[i] && table_q[i].hunt && !stale_moved[i]
                         && (row_entry[i] ? replay_out.next_seq[15:12] : table_q[i].start[15:12]) != fb.seq[15:12];
    end

    freed_still = '0;
    freed_moved = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      owner_match[b] = dir_valid_q[b] && dir_owner_q[b] == fb.conn;
      row_span[b] = in_span(dir_vblock_q[b], replay_out.next_seq[14:12], release_last);
      for (int i = 0; i < ENTRIES; i++) begin
        logic still_span;
        still_span = in_span(dir_vblock_q[b], table_q[i].start[14:12], release_last);
        freed_still[b] = freed_still[b] || (release_still[i] && still_span);
        freed_moved[b] = freed_moved[b] || (release_moved[i] && (row_entry[i] ? row_span[b] : still_span));
      end
      fb_freed[b] = owner_match[b] && (fb_row_moves ? freed_moved[b] : freed_still[b]);
    end
  end

  // Feedback is applied only in cycles without a decision at stage B, which are at least every other
  // cycle, so the two never touch the replay table together.
  assign fb_take = fb_valid && !a5_valid_q && (fb.kind != FEEDBACK_HUNT || !fb_live || !fb_hunt_blocked);

  // PICK HOLD
  // No entry is picked while stage B, a feedback take or a discard of a closed entry may change a pickable entry,
  // because the flush of that cycle misses a new pick, whose copy would then read the freed blocks and take them
  // as lost.
  assign pick_hold = (a5_valid_q && (a5_config_q || |(pickable_q & a5_entry_match_q)))
                     || (fb_take && fb.kind != FEEDBACK_RELEASE && |(pickable_q & fb_match)) || close_discard;

  // The table writes follow from flops and the entry's own match. Only a FEEDBACK_HUNT waits for the
  // decision test.
  assign fb_apply = fb_valid && !a5_valid_q && fb_live;
  assign fb_hunt_apply = fb_apply && !fb_hunt_blocked;

  // ENTRY FLAGS AHEAD OF STAGE B
  // Stage B reads the hunt flag of its entry and whether the entry's next has reached its stop. Both are
  // registered at stage A from the table with the feedback and the replay row of that cycle applied. No
  // decision writes the table in a cycle with a descriptor at stage A, because descriptors are two cycles
  // apart, and nothing else moves those fields.
  always_ff @(posedge clk) begin
    logic [ENTRIES-1:0] hunt_next;
    logic [ENTRIES-1:0] caught_up_next;
    for (int i = 0; i < ENTRIES; i++) begin
      logic synced;
      synced = fb_apply && fb.kind != FEEDBACK_HUNT && fb_sync && fb_match[i] && table_q[i].hunt
               && !fb_stale_at[i];
      hunt_next[i] = table_q[i].hunt;
      if (fb_hunt_apply && fb.kind == FEEDBACK_HUNT && fb_match[i] && !fb_after_cut
          && !(closing_q && close_select_q[i]))
        hunt_next[i] = 1'b1;
      if (synced)
        hunt_next[i] = 1'b0;
      if (synced)
        caught_up_next[i] = fb.seq[15:0] == table_q[i].stop;
      else if (fb_row_here[i])
        caught_up_next[i] = replay_out.next_seq[15:0] == table_q[i].stop;
      else
        caught_up_next[i] = entry_caught_up[i];
    end
    a5_entry_hunt_q <= hunt_next[a_entry_id];
    a5_entry_caught_up_q <= caught_up_next[a_entry_id];
  end

  // Whether a feedback still belongs to the current registration of its index is found when it
  // arrives and cleared by a later registration or removal of that index. The take then reads a
  // flag instead of two 256-way selects. A configuration is never applied in a take cycle.
  function automatic logic unregistered_now(input logic [7:0] conn);
    return b_config && config_discard && config_index == conn;
  endfunction

  // Feedback is registered as it arrives, so that those selects start from a flop here and not from
  // the boundary tracker. Tables written by an apply in that cycle are current when it enters the FIFO.
  // Each of the two 256-way selects reads a kept copy of the connection of its own.
  logic       feedback_in_valid_q;
  feedback_t  feedback_in_q;
  logic [7:0] valid_select_conn_q;
  logic [7:0] epoch_select_conn_q;
  logic       feedback_in_live;

  always_ff @(posedge clk) begin
    if (rst)
      feedback_in_valid_q <= 1'b0;
    else
      feedback_in_valid_q <= feedback_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    feedback_in_q <= feedback;
    valid_select_conn_q <= feedback.conn;
    epoch_select_conn_q <= feedback.conn;
  end

  assign feedback_in_live = cam_entry_valid[valid_select_conn_q]
                            && feedback_in_q.epoch == epoch_q[epoch_select_conn_q]
                            && !unregistered_now(feedback_in_q.conn);

  // The FIFO shifts towards entry 0, so that the replay table update starts from a register. The head's
  // connection is copied for the hunting_q decode and its low sequence bits for the start compares, because
  // fb.seq also feeds every entry's start and next, and all copies are kept. Each register has its next value
  // formed for a take and for none, and the take picks one in the last gate, because it waits for the
  // replay table compares.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < FEEDBACK_DEPTH; k++) begin
      feedback_t held;
      feedback_t shifted;
      logic      held_live;
      logic      shifted_live;

      held = feedback_q[k];
      held_live = feedback_live_q[k] && !unregistered_now(feedback_q[k].conn);
      shifted = held;
      shifted_live = held_live;
      if (k < FEEDBACK_DEPTH - 1) begin
        shifted = feedback_q[k + 1];
        shifted_live = feedback_live_q[k + 1] && !unregistered_now(feedback_q[k + 1].conn);
      end

      if (feedback_in_valid_q && 3'(k) == feedback_count_q) begin
        held = feedback_in_q;
        held_live = feedback_in_live;
      end
      if (feedback_in_valid_q && 3'(k + 1) == feedback_count_q) begin
        shifted = feedback_in_q;
        shifted_live = feedback_in_live;
      end

      feedback_q[k] <= fb_take ? shifted : held;
      feedback_live_q[k] <= fb_take ? shifted_live : held_live;
      if (k == 0) begin
        hunting_set_feedback_q <= fb_take ? shifted.conn : held.conn;
        fb_compare_seq_q <= fb_take ? shifted.seq[15:0] : held.seq[15:0];
      end
    end

    if (rst) begin
      feedback_count_q <= '0;
      feedback_live_q <= '0;
    end else begin
      feedback_count_q <= feedback_count_q + 3'(feedback_in_valid_q) - 3'(fb_take);
    end
  end

  // ===========================================================================================
  // REPLAY TABLE, DIRECTORY AND LOST CONNECTIONS
  // ===========================================================================================

  logic [ENTRIES-1:0] entry_done;

  assign entry_ending = entry_done;
  logic [ENTRIES-1:0] completion_select;              // the entry of completion_conn_q
  logic [ENTRIES-1:0] completion_sent;                // every byte written to the entry has been sent
  logic               completion_q;                   // stored row or segment complete one cycle ago
  logic [7:0]         completion_conn_q;
  logic [15:0]        completion_end_q;
  logic [31:0]        completion_time_q;
  logic               completion_first_q;             // the row is the first of its segment
  logic               completion_behind_q;            // its segment was stored only, not forwarded

  // The replay entry learns of each row written behind it one cycle late, which only delays its reads. The
  // store keeps a replay read off the pair of a write until that write is in the banks.
  always_ff @(posedge clk) begin
    if (rst)
      completion_q <= 1'b0;
    else
      completion_q <= completion || progress;
    completion_conn_q <= head.conn;
    completion_end_q <= row.eos ? head.complete_end : {row.rseq[10:0] + 11'd1, 5'd0};
    completion_time_q <= head.timestamp;
    completion_first_q <= !row_started_q;
    completion_behind_q <= !head.hunt;
  end

  // An entry ends once it has sent and written everything up to its stop, without waiting for the decisions
  // of its connection at s3 and s4: those register the end with their lookup result. Only the decision at
  // stage B, which may move the stop, holds it. An entry that ends is free for the slot pick of the same cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic busy;
      busy = (serving_q && serve_select_q[i] && (replay_count_q != 3'd0 || meta1_q.valid))
             || (a5_valid_q && a5_hit_q && a5_conn_q == table_q[i].conn)
             || (close_wait_q && close_select_q[i]);
      // A hunt entry goes once it holds nothing, and its connection hunts on without one. A queued feedback
      // does not hold it: a FEEDBACK_HUNT would not change it, and a FEEDBACK_SYNC or FEEDBACK_RELEASE names a
      // byte before its stop, which is stale for it and for the connection's next entry.
      entry_done[i] = table_q[i].valid && (!table_q[i].hunt || table_q[i].start == table_q[i].stop)
                      && table_q[i].next[15:0] == table_q[i].stop && table_q[i].written == table_q[i].stop && !busy;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      completion_select[i] = table_q[i].valid && table_q[i].conn == completion_conn_q;
      completion_sent[i] = table_q[i].next[15:0] == table_q[i].written;
    end
  end

  // CLOSED ENTRIES
  // A segment at rcv_nxt may close its connection's entry when at most CLOSE_BYTES remain to send and the engine
  // serves that entry or none. The rows still on their way to the store count as written, because at line rate
  // the last rows of the segment ahead are written in the cycle of the lookup or later. Every byte up to the stop
  // of an entry that is neither a hunt nor waiting was decided for the store ahead of the closing segment, so
  // those rows pass the row stage first. From the lookup of the try until the closed entry has ended, the engine
  // picks no other entry and no descriptor is taken, so the hold of the segment's rows is bounded by the entry's
  // own rows. A segment that an earlier close let go keeps its flag and may still be sending, so only rows of the
  // closing connection are held, or the open run would keep the replay out for good.
  // The try and closable_q take no reset either. A try made in the cycle before the first reset edge sets
  // only s4_close_try_q, for one cycle in which the sweep holds desc_ready low, and a5_close_try_q is cleared.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entries_valid[i] = table_q[i].valid;
    close_try_next = s3_valid_q && !s3_config_q && s3_hit_q && lookup_found && !lookup_ending
                     && closable_q[lookup_entry];
    for (int i = 0; i < ENTRIES; i++)
      close_pick_mask[i] = !(close_try_next || s4_close_try_q || a5_close_try_q || closing_q)
                           || (close_try_next ? lookup_entry == 3'(i) : close_select_q[i]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] remaining;
      remaining = table_q[i].stop - table_q[i].next[15:0];
      closable_q[i] <= table_q[i].valid && !table_q[i].hunt && !table_q[i].waiting
                       && !remaining[15] && remaining <= close_limit_q && (!serving_q || serve_select_q[i]);
      committable_q[i] <= !remaining[15] && remaining <= 16'(commit_limit_q);
    end
    if (close_try_next) begin
      for (int i = 0; i < ENTRIES; i++)
        close_select_q[i] <= lookup_entry == 3'(i);
      close_conn_q <= s3_conn_q;
    end
  end

  // ROOM OF A CLOSE
  // A try is armed while the entry could send its bytes left at 28 bytes a cycle in the room, and it is
  // committed only once the rest fits the room at 8-byte FPDUs, four framer cycles a row. Until then the
  // segment waits at stage B, and it is stored behind the replay if the room runs out first.
  always_ff @(posedge clk) begin
    logic [10:0] covered;
    covered = ingress_used < CLOSE_ROOM ? 11'(CLOSE_ROOM - ingress_used) * 11'd35 : 11'd0;
    close_limit_q <= covered < 11'(CLOSE_BYTES) ? covered : 11'(CLOSE_BYTES);
    commit_limit_q <= ingress_used < CLOSE_ROOM ? 9'(CLOSE_ROOM - ingress_used) * 9'd10 : 9'd0;
  end

  // A try waits while its entry is still closable but not committable, and never for a segment that stage
  // B would not let pass. The wait takes its flags a cycle late, and the decision reads the commit flag of
  // the same cycle, so the two always agree.
  always_comb
    close_wait_next = !rst && ((s4_close_try_q && !s1_valid_q && !s2_valid_q && !s3_valid_q)
                               || (close_wait_q && a5_found_q && !a5_absorb_q && !a5_hunting_q))
                      && |(close_select_q & closable_q & ~committable_q);

  always_ff @(posedge clk) begin
    if (rst)
      close_wait_q <= 1'b0;
    else
      close_wait_q <= close_wait_next;
    close_commit_q <= |(close_select_q & committable_q);
  end

  always_ff @(posedge clk) begin
    if (rst)
      closing_q <= 1'b0;
    else
      closing_q <= (b_is[DECIDE_IN_ORDER] && a5_found_q) || (closing_q && |(close_select_q & entries_valid));
  end

  // A cut in the rows still on their way leaves the closed entry short of its stop for good. The entry is then
  // discarded at once, as the connection's next decision would discard it, so that the held rows can go. A cut
  // found before stage A of the closing segment stops the close there, so a cut of the closing connection seen
  // while the entry is closed came later.
  assign close_discard = closing_q && cut_valid_q && cut_conn_q == close_conn_q;

  // The served entry's rows in flight go when the entry is discarded, turned to hunting, or moved by
  // FEEDBACK_SYNC, because its next byte no longer follows them.
  always_comb begin
    flush = 1'b0;
    if (serving_q) begin
      if ((cancel_drop && a5_served_match_q) || (cancel_remove && served.conn == config_index))
        flush = 1'b1;
      if ((b_is[DECIDE_HUNT_FORWARD] || b_is[DECIDE_HUNT_UNSTORED]) && a5_found_q
          && |(serve_select_q & a5_entry_select_q))
        flush = 1'b1;
      if (b_data && a5_cut_found_q && |(serve_select_q & a5_entry_select_q))
        flush = 1'b1;
      if (fb_take && |(fb_match & serve_select_q) && fb.kind != FEEDBACK_RELEASE)
        flush = 1'b1;
      if (read_missing_q)
        flush = 1'b1;
      if (close_discard && |(serve_select_q & close_select_q))
        flush = 1'b1;
    end
  end

  // Reads, run ends and run starts hold back whenever a flush may come, which is known from registers
  // and keeps the stage B decision and the feedback take off those paths.
  assign flush_possible = serving_q
                          && ((a5_valid_q && (a5_config_q || a5_served_match_q))
                              || (fb_valid && fb.kind != FEEDBACK_RELEASE && fb.conn == served.conn)
                              || read_missing_q || close_discard);

  // LOST FLAG AHEAD OF STAGE A
  // The flag of the connection at s3 is read with this cycle's updates of lost_q, clears after sets as
  // there, so that stage A reads a flop instead of a 256-way select on s4_conn_q.
  logic s3_lost;

  always_comb begin
    s3_lost = lost_q[s3_lost_conn_q];
    if (read_missing_q && served.conn == s3_conn_q)
      s3_lost = 1'b1;
    for (int k = 0; k < 3; k++)
      if (taken_q[k] && taken_conn_q[k] == s3_conn_q)
        s3_lost = 1'b1;
    if (b_data && b_is[DECIDE_DROP] && a5_conn_q == s3_conn_q)
      s3_lost = 1'b0;
    if (b_config && config_discard && config_index == s3_conn_q)
      s3_lost = 1'b0;
  end

  always_ff @(posedge clk)
    s4_lost_q <= s3_lost;

  // HUNTING FLAG AHEAD OF STAGE A
  // A FEEDBACK_HUNT is not applied while the connection is at s3 or s4, and a FEEDBACK_SYNC that clears
  // the flag leaves the connection an entry that the decision finds, so the flag read here holds.
  always_ff @(posedge clk)
    s4_hunting_q <= hunting_q[s3_hunting_conn_q];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      lost_set_taken_q[k] <= pick_owner[b_plan.pick_for[k]];
    lost_clear_index_q <= config_index;
  end

  // EPOCH FLIP SELECT
  // The configuration engine gives a frame's index and registration flag from the cycle before its
  // apply on, so the flip of epoch_q is decoded one cycle early into two one-hot halves, and the
  // index's epoch is read then as well. This keeps the 256-way decode and select of config_index off
  // the epoch flops and the write-back. No epoch flips in the cycle before an apply, because frames
  // are applied at least two cycles apart.
  logic [15:0] epoch_flip_high_q;                     // index bits 7:4, set only for a registration
  logic [15:0] epoch_flip_low_q;                      // index bits 3:0

  always_ff @(posedge clk) begin
    config_epoch_q <= epoch_q[config_index];
    for (int h = 0; h < 16; h++)
      epoch_flip_high_q[h] <= s4_valid_q && s4_config_q && config_register && config_index[7:4] == 4'(h);
    for (int l = 0; l < 16; l++)
      epoch_flip_low_q[l] <= config_index[3:0] == 4'(l);
  end

  // Reset clears only the valid bits, flags and counters at the end of the block. The entry fields,
  // owners, ages and the store write flags load without it, so that it stays off their load logic. The
  // store holds its write flags low in reset, and the ages matter only for valid blocks.
  always_ff @(posedge clk) begin
    replay_entry_t [ENTRIES-1:0] entries;
    logic [BLOCKS-1:0] valid_next;
    logic [ENTRIES-1:0] completion_spill;
    logic [ENTRIES-1:0] next_set;                     // a decision or feedback writes the entry's next
    logic [ENTRIES-1:0] start_set;                    // a decision or feedback writes the entry's start

    entries = table_q;
    valid_next = dir_valid_q;
    next_set = '0;
    start_set = '0;
    tick_q <= tick_q + 10'd1;
    written_q <= store_block_written;

    // AGES
    for (int b = 0; b < BLOCKS; b++) begin
      if (written_q[b])
        dir_age_q[b] <= '0;
      else if (tick_q == 10'd1023 && dir_age_q[b] != 8'hFF)
        dir_age_q[b] <= dir_age_q[b] + 8'd1;
    end

    // FINISHED ENTRIES
    // The blocks of an entry that ends while its connection's last decision is at stage C are left to that
    // decision's stage D, because interval_vblocks does not hold the decision's intervals yet.
    for (int i = 0; i < ENTRIES; i++)
      if (entry_done[i]) begin
        entries[i].valid = 1'b0;
        for (int b = 0; b < BLOCKS; b++)
          if (dir_valid_q[b] && dir_owner_q[b] == table_q[i].conn && !(c_valid_q && c_conn_q == table_q[i].conn)
              && !table_q[i].interval_vblocks[dir_vblock_q[b]])
            valid_next[b] = 1'b0;
      end

    // INTERVAL BLOCKS
    if (c_valid_q)
      for (int i = 0; i < ENTRIES; i++)
        if (entries[i].valid && entries[i].conn == c_conn_q)
          entries[i].interval_vblocks = c_interval_vblocks;

    // BARRIERS
    for (int i = 0; i < ENTRIES; i++)
      if (entries[i].waiting && pop_count_q == entries[i].barrier)
        entries[i].waiting = 1'b0;

    // BLOCK PASSED BY A REPLAY ROW
    if (replay_go && !replay_orphan_q && !replay_out.hunt && replay_out.next_seq[11:0] == 12'd0)
      for (int b = 0; b < BLOCKS; b++)
        if (dir_valid_q[b] && dir_owner_q[b] == replay_out.conn && dir_vblock_q[b] == replay_out.rseq[9:7])
          valid_next[b] = 1'b0;

    // BLOCK MISSING UNDER A REPLAY
    if (read_missing_q) begin
      for (int i = 0; i < ENTRIES; i++)
        if (serve_select_q[i])
          entries[i].valid = 1'b0;
      lost_q[lost_set_served_q] <= 1'b1;
    end

    // CLOSED ENTRY CUT SHORT
    if (close_discard)
      for (int i = 0; i < ENTRIES; i++)
        if (close_select_q[i])
          entries[i].valid = 1'b0;

    // STORED ROW OR SEGMENT COMPLETE
    // Data stored behind a replay carries the timestamp of its own segment. Its first row opens a later
    // stretch, unless every byte written so far has been sent, in which case it replaces the timestamp.
    // The test reads each entry as it stood at the start of the cycle, so that the replay row sent and the
    // stretch switch of this cycle stay off it. A row sent in the same cycle that reaches written leaves
    // an opened stretch with no data, which the reads pass in one cycle. On a full entry the new stretch
    // goes to a spare slot, which the switch below takes in, or which otherwise joins the last stretch.
    // A hunt entry opens no stretch. The first row of a segment stored behind it moves every timestamp of
    // the entry to that segment, including those of stretches kept from before the hunt. A forwarded hunt
    // segment sets the timestamp at its decision and is left out here, because its rows can be written after
    // a later segment's decision.
    for (int i = 0; i < ENTRIES; i++) begin
      completion_spill[i] = 1'b0;
      if (completion_q && completion_select[i]) begin
        if (table_q[i].hunt && completion_first_q && completion_behind_q) begin
          entries[i].timestamp = completion_time_q;
          for (int k = 0; k < STRETCHES; k++)
            entries[i].later_timestamp[k] = completion_time_q;
        end
        if (!table_q[i].hunt && completion_first_q) begin
          if (table_q[i].stretches == 2'd0 && completion_sent[i]) begin
            entries[i].timestamp = completion_time_q;
          end else if (table_q[i].stretches == 2'(STRETCHES)) begin
            completion_spill[i] = 1'b1;
          end else begin
            for (int k = 0; k < STRETCHES; k++)
              if (table_q[i].stretches == 2'(k)) begin
                entries[i].stamp_end[k] = table_q[i].written;
                entries[i].later_timestamp[k] = completion_time_q;
              end
            entries[i].stretches = table_q[i].stretches + 2'd1;
          end
        end
        entries[i].written = completion_end_q;
      end
    end

    // TIMESTAMP STRETCH READ
    for (int i = 0; i < ENTRIES; i++) begin
      if (stamp_switch && serve_select_q[i]) begin
        entries[i].timestamp = entries[i].later_timestamp[0];
        for (int k = 0; k < STRETCHES - 1; k++) begin
          entries[i].later_timestamp[k] = entries[i].later_timestamp[k + 1];
          entries[i].stamp_end[k] = entries[i].stamp_end[k + 1];
        end
        if (completion_spill[i]) begin
          entries[i].stamp_end[STRETCHES - 1] = table_q[i].written;
          entries[i].later_timestamp[STRETCHES - 1] = completion_time_q;
        end else begin
          entries[i].stretches = entries[i].stretches - 2'd1;
        end
      end else if (completion_spill[i]) begin
        entries[i].later_timestamp[STRETCHES - 1] = completion_time_q;
      end
    end

    // BLOCKS TAKEN
    for (int k = 0; k < 3; k++)
      if (taken_q[k])
        lost_q[lost_set_taken_q[k]] <= 1'b1;
    taken_q <= '0;

    // DECISION
    lastb_found_q <= a5_found_q;
    lastb_entry_q <= a5_entry_q;
    lastb_start_q <= b_entry_start;

    if (b_data) begin
      if (b_is[DECIDE_DROP])
        lost_q[lost_clear_conn_q] <= 1'b0;
      if (a5_cut_q && !(row_pop && cut_seen))
        cut_valid_q <= 1'b0;
      if (a5_cut_found_q)
        for (int i = 0; i < ENTRIES; i++)
          if (a5_entry_select_q[i])
            entries[i].valid = 1'b0;

      // A block that the segment stores into counts as written from the decision on, so that it
      // cannot age out while the rows are still on their way.
      for (int b = 0; b < BLOCKS; b++)
        if (b_storing && b_plan.used[b])
          dir_age_q[b] <= '0;

      for (int k = 0; k < 3; k++)
        if (b_storing && b_allocate[k] && pick_steals[b_plan.pick_for[k]]) begin
          taken_q[k] <= 1'b1;
          taken_conn_q[k] <= pick_owner[b_plan.pick_for[k]];
        end
      for (int b = 0; b < BLOCKS; b++)
        if (b_storing && b_plan.taken[b]) begin
          dir_owner_q[b] <= a5_conn_q;
          dir_vblock_q[b] <= b_plan.vblock[b];
        end

      // ENTRY WRITES
      // A decision opens an entry only for a connection without one and changes an entry only for a
      // connection with one. Each field group is written under a flag of its own, so that the late
      // decision drives one select per field and not a chain of them.
      if (open_entry) begin
        entries[a5_slot_q] = '0;
        entries[a5_slot_q].valid = 1'b1;
        entries[a5_slot_q].conn = a5_conn_q;
        entries[a5_slot_q].start = b_is[DECIDE_HUNT_FORWARD] ? a5_first_seq_q[15:0] : a5_end_q[15:0];
        entries[a5_slot_q].next = a5_end_q;
        entries[a5_slot_q].stop = b_reach[15:0];
        entries[a5_slot_q].written = b_is[DECIDE_HUNT_FORWARD] ? a5_first_seq_q[15:0] : b_reach[15:0];
        entries[a5_slot_q].hunt = !b_is[DECIDE_IN_ORDER];
        entries[a5_slot_q].waiting = 1'b1;
        entries[a5_slot_q].barrier = a5_queue_index_q + 5'd1;
        entries[a5_slot_q].interval_vblocks = 8'hFF;
        entries[a5_slot_q].timestamp = a5_time_q;
        next_set[a5_slot_q] = 1'b1;
        start_set[a5_slot_q] = 1'b1;
        lastb_found_q <= 1'b1;
        lastb_entry_q <= a5_slot_q;
      end
      if (entry_close)
        lastb_found_q <= 1'b0;
      if (b_is[DECIDE_HUNT_UNSTORED] || (open_entry && b_is[DECIDE_IN_ORDER]))
        lastb_start_q <= a5_end_q[15:0];
      else if (open_entry)
        lastb_start_q <= a5_first_seq_q[15:0];

      for (int i = 0; i < ENTRIES; i++)
        if (a5_entry_select_q[i]) begin
          if (hunt_move) begin
            entries[i].next = a5_end_q;
            entries[i].waiting = 1'b1;
            entries[i].barrier = a5_queue_index_q + 5'd1;
            entries[i].timestamp = a5_time_q;
            next_set[i] = 1'b1;
          end
          if (stop_move)
            entries[i].stop = b_reach[15:0];
          if (unstored_move) begin
            entries[i].start = a5_end_q[15:0];
            entries[i].written = b_reach[15:0];
            start_set[i] = 1'b1;
          end
          if (entry_close)
            entries[i].valid = 1'b0;
        end
    end

    // CONFIGURATION
    for (int i = 0; i < CONNECTIONS; i++)
      if (epoch_flip_high_q[i / 16] && epoch_flip_low_q[i % 16])
        epoch_q[i] <= !epoch_q[i];
    // No decision or feedback writes the table in a configuration cycle, so the match is made on
    // table_q and stays off their logic.
    if (b_config && config_discard) begin
      lost_q[lost_clear_index_q] <= 1'b0;
      hunting_q[lost_clear_index_q] <= 1'b0;
      if (cut_conn_q == config_index)
        cut_valid_q <= 1'b0;
      for (int i = 0; i < ENTRIES; i++)
        if (table_q[i].valid && table_q[i].conn == config_index)
          entries[i].valid = 1'b0;
    end

    // FEEDBACK
    // Feedback of an earlier registration of the index is dropped. It is applied only in cycles without
    // a decision or configuration at stage B, so it comes after them and its late stale test drives the
    // last select of the entry fields.
    if (fb_apply) begin
      case (fb.kind)
        FEEDBACK_HUNT: begin
          // The hunt takes no entry of its own. A pending replay goes on as the held run, except after a
          // cut, whose next decision discards it, and a closed entry, which sends its last rows unheld ahead
          // of the segment that closed it.
          if (fb_hunt_apply) begin
            hunting_q[hunting_set_feedback_q] <= 1'b1;
            for (int i = 0; i < ENTRIES; i++)
              if (fb_match[i] && !fb_after_cut && !(closing_q && close_select_q[i])) begin
                if (!table_q[i].hunt) begin
                  entries[i].start = fb_next[i];
                  start_set[i] = 1'b1;
                end
                entries[i].hunt = 1'b1;
              end
          end
        end
        default: begin
          // A marker chosen before the start of the held run is stale and is ignored.
          for (int i = 0; i < ENTRIES; i++)
            if (fb_match[i] && table_q[i].hunt && !fb_stale_at[i]) begin
              entries[i].start = fb.seq[15:0];
              start_set[i] = 1'b1;
              if (fb_sync) begin
                entries[i].hunt = 1'b0;
                entries[i].next = fb.seq;
                next_set[i] = 1'b1;
                hunting_q[hunting_set_feedback_q] <= 1'b0;
              end
            end
          for (int b = 0; b < BLOCKS; b++)
            if (fb_freed[b])
              valid_next[b] = 1'b0;
        end
      endcase
    end

    // CUT SEGMENTS
    // One cut is kept at a time. A second cut before the first connection's next decision replaces
    // it, and the first connection then keeps its stored data. The queue keeps the whole segment end,
    // so that no sum stands between the head and cut_end_q.
    if (row_pop && cut_seen) begin
      cut_valid_q <= 1'b1;
      cut_conn_q <= cut_conn_next;
      cut_end_q <= head.segment_end;
    end

    // DIRECTORY
    for (int b = 0; b < BLOCKS; b++) begin
      if (b_free[b] || d_free[b])
        valid_next[b] = 1'b0;
    end
    for (int b = 0; b < BLOCKS; b++)
      if (b_storing && b_plan.taken[b])
        valid_next[b] = 1'b1;

    // REPLAY ROW SENT
    // The row moves its entry's next byte, and its start unless it is a hunt row. Every decision or feedback
    // write of those fields in the same cycle replaces them whole, so the row is applied last, under their
    // flags, and replay_go drives only the final select.
    for (int i = 0; i < ENTRIES; i++)
      if (fb_row_here[i]) begin
        if (!next_set[i])
          entries[i].next = replay_out.next_seq;
        if (!replay_out.hunt && !start_set[i])
          entries[i].start = replay_out.next_seq[15:0];
      end

    dir_valid_q <= valid_next;
    table_q <= entries;

    if (rst) begin
      for (int i = 0; i < ENTRIES; i++)
        table_q[i].valid <= 1'b0;
      dir_valid_q <= '0;
      lost_q <= '0;
      hunting_q <= '0;
      epoch_q <= '0;
      cut_valid_q <= 1'b0;
      tick_q <= '0;
      taken_q <= '0;
    end
  end

endmodule
