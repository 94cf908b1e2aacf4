// Collects the DDP and RDMAP header of every FPDU and holds headers cut by a run end.
module ddp_decoder
  import taconite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en = 1'b0,

  input  logic         pass_valid,
  input  framer_cmd_t  pass_cmd,
  input  logic [7:0]   pass_conn,
  input  logic [7:0]   next_conn,                 // pass_conn of the next cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pass_fresh,                // the copy in pass_snapshot[127] is used instead
  input  logic         pass_outside,              // an outside command drops its table entry and keeps the state
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] pass_snapshot,             // bits 127 and 26:12: the tracker's decoder copies
  input  logic         pass_row,                  // pass_valid with a row
  input  logic         pass_command,              // pass_valid with an INSTALL, REMOVE or RESYNC
  input  logic [4:0]   pass_header_count,         // snapshot header count, 31 read as 16
  input  logic         pass_header_looked,
  input  logic         pass_header_open,
  input  logic [128:0] pass_data,                 // region command: {way, entry}
  input  logic [255:0] pass_cbyte,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   pass_count,                // the room in pass_snapshot[17:12] is used instead
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pass_eos,
  input  logic         pass_row_done,
  input  logic         pass_framing,
  input  logic         pass_lose,
  input  logic         pass_end_valid,
  input  logic         pass_start_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   pass_start_index,          // only the lane bits steer the rotator
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   pass_cur_feed,

  // region lookup request
  output logic         lookup_valid,
  output logic         lookup_for_current,        // for the FPDU open at the start of the pass
  output logic [31:0]  lookup_stag,
  output logic [63:0]  lookup_offset,
  output logic [15:0]  lookup_length,
  output logic [7:0]   lookup_h0,                 // way 0 index of a region write
  output logic [7:0]   lookup_h1,                 // way 1 index of a region write

  // region write, in stream order
  output logic         region_write,
  output logic         region_way,
  output logic [127:0] region_entry,

  // header of the FPDU that ended in the pass
  output logic         end_tagged,
  output logic         end_last,
  output logic [3:0]   end_opcode,
  output logic [15:0]  end_length,
  output logic         end_lost,

  // header state after the pass, for the framing context
  output logic [4:0]   state_count,
  output logic [15:0]  state_length,
  output logic [3:0]   state_opcode,
  output logic         state_tagged,
  output logic         state_last,
  output logic         state_lost,
  output logic         state_pending
);

  localparam int TABLE_ENTRIES = 8;

  // OPEN FPDU HEADER (positions 0 and 1 are the MPA length)
  logic [7:0]    header [16];
  logic [4:0]    count;
  logic          lost;
  logic          looked;

  // OPEN-HEADER TABLE
  logic [TABLE_ENTRIES-1:0] table_valid;
  logic [7:0]    table_conn [TABLE_ENTRIES];
  logic [95:0]   table_bytes [TABLE_ENTRIES];
  logic [2:0]    table_rank [TABLE_ENTRIES];   // 0 is the most recently used

  /* verilator lint_off UNUSEDSIGNAL */
  framing_ctx_t  snapshot;
  /* verilator lint_on UNUSEDSIGNAL */
  assign snapshot = framing_ctx_t'(pass_snapshot);

  // The tracker sends copies of pass_fresh in the snapshot's hunting bit and remaining field, which the decoder does
  // not read, one for each group of the fresh selects (STag bytes, tagged offset bytes, length and opcode bytes,
  // count logic). The room after the FPDU start and its T bit come the same way, so the start index steers only the
  // rotator, and only its lower half. A copy of the index steers the upper half.
  logic          fresh;                         // for the STag bytes
  assign fresh = pass_snapshot[127];

  logic          fresh_state;
  logic          fresh_header;                  // for the length and opcode bytes
  logic          fresh_offset;                  // for the tagged offset bytes
  logic          start_tagged;
  logic [5:0]    start_room;
  logic [4:0]    upper_index;

  assign upper_index = pass_snapshot[26:22];
  assign fresh_offset = pass_snapshot[21];
  assign fresh_header = pass_snapshot[20];
  assign fresh_state = pass_snapshot[19];
  assign start_tagged = pass_snapshot[18];
  assign start_room = pass_snapshot[17:12];

  // header end, counted from the MPA length field
  function automatic logic [4:0] size_of(input logic with_tag);
    return with_tag ? 5'd16 : 5'd20;
  endfunction

  function automatic logic is_open(input logic [4:0] seen, input logic with_tag);
    return (seen != 5'd0) && ((seen <= 5'd2) || (seen < size_of(with_tag)));
  endfunction

  // TABLE LOOKUP BY CONNECTION
  logic          table_hit;
  logic [2:0]    table_index;
  logic [TABLE_ENTRIES-1:0] table_match;
  logic [95:0]   table_hit_bytes;

  // a connection has one entry at most, so its bytes are selected with an AND-OR
  always_comb begin
    table_index = 3'd0;
    table_hit_bytes = 96'd0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (table_match[entry]) begin
        table_index = 3'(entry);
      end
      table_hit_bytes = table_hit_bytes | (table_bytes[entry] & {96{table_match[entry]}});
    end
    table_hit = (table_match != '0);
  end

  // STATE AT THE START OF THE PASS
  logic [7:0]    cur_header [16];
  logic [4:0]    cur_count;
  logic          cur_lost;
  logic          cur_looked;
  logic          is_command;
  logic          is_row;

  assign is_row = pass_row;
  assign is_command = pass_command;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      cur_header[position] = header[position];
    end
    if (fresh_header) begin
      cur_header[0] = snapshot.ulpdu_len[15:8];
      cur_header[1] = snapshot.ulpdu_len[7:0];
      cur_header[3] = {4'd4, snapshot.opcode};
    end
    if (fresh) begin
      for (int position = 4; position < 8; position++) begin
        cur_header[position] = table_hit_bytes[8*(15-position) +: 8];
      end
    end
    if (fresh_offset) begin
      for (int position = 8; position < 16; position++) begin
        cur_header[position] = table_hit_bytes[8*(15-position) +: 8];
      end
    end
    cur_count = count;
    cur_lost = lost;
    cur_looked = looked;
    if (fresh_state) begin
      cur_header[2] = {snapshot.is_tagged, snapshot.last, 6'd1};
      cur_count = pass_header_count;
      cur_lost = snapshot.header_lost || (pass_header_open && !table_hit);
      cur_looked = pass_header_looked;
    end
    if (is_command) begin
      cur_count = 5'd0;
      cur_lost = 1'b0;
      cur_looked = 1'b0;
    end
  end

  // FEED THE OPEN FPDU
  // One shift of the row by the bytes already seen serves all sixteen header positions.
  logic [7:0]    fed_header [16];
  logic [4:0]    fed_count;
  logic [127:0]  feed_shifted;
  logic [6:0]    feed_limit;

  assign feed_shifted = pass_cbyte[127:0] << {cur_count, 3'd0};
  assign feed_limit = 7'(cur_count) + 7'(pass_cur_feed);

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      fed_header[position] = cur_header[position];
      if ((5'(position) >= cur_count) && (7'(position) < feed_limit)) begin
        fed_header[position] = feed_shifted[8*position +: 8];
      end
    end
    fed_count = cur_count;
    if (is_row && pass_framing) begin
      fed_count = ({1'b0, cur_count} + pass_cur_feed > 6'd20) ? 5'd20 : 5'(cur_count + 5'(pass_cur_feed));
    end
  end

  logic          cur_complete;
  logic          cur_wants;

  assign cur_complete = (fed_count >= 5'd3) && (fed_count >= size_of(fed_header[2][7]));
  assign cur_wants = is_row && pass_framing && cur_complete && !cur_looked && !cur_lost && fed_header[2][7];

  // NEW FPDU
  logic [7:0]    new_header [16];
  logic [4:0]    new_count;
  logic          new_complete;
  logic          new_wants;
  logic [5:0]    new_available;
  logic [127:0]  new_rotated;

  // The rotation by the high index bit comes first, so that each later step needs fewer lanes.
  function automatic logic [63:0] rotate_eight(input logic [255:0] bytes, input logic [4:0] index, input int first);
    logic [7:0] lane_byte [32];
    logic [7:0] shifted [32];
    for (int lane = 0; lane < 32; lane++) begin
      lane_byte[lane] = bytes[8*lane +: 8];
    end
    for (int step = 4; step >= 0; step--) begin
      for (int lane = 0; lane < 32; lane++) begin
        shifted[lane] = index[step] ? lane_byte[(lane + (1 << step)) % 32] : lane_byte[lane];
      end
      lane_byte = shifted;
    end
    for (int position = 0; position < 8; position++) begin
      rotate_eight[8*position +: 8] = lane_byte[first + position];
    end
  endfunction

  assign new_available = start_room;
  assign new_rotated = {rotate_eight(pass_cbyte, upper_index, 8), rotate_eight(pass_cbyte, pass_start_index[4:0], 0)};

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      new_header[position] = (6'(position) < new_available) ? new_rotated[8*position +: 8] : 8'd0;
    end
    new_header[2][7] = (new_available > 6'd2) && start_tagged;
    new_count = (new_available > 6'd20) ? 5'd20 : new_available[4:0];
  end

  assign new_complete = (new_count >= 5'd3) && (new_count >= size_of(new_header[2][7]));
  assign new_wants = is_row && pass_start_valid && new_complete && new_header[2][7];

  // LOOKUP SLOT: the FPDU that was already open goes first
  logic          issue_current;
  logic          issue_new;
  logic [7:0]    issue_header [16];

  assign issue_current = cur_wants;
  assign issue_new = new_wants && !issue_current;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      issue_header[position] = issue_current ? fed_header[position] : new_header[position];
    end
  end

  // STATE AFTER THE PASS
  logic [7:0]    next_header [16];
  logic [4:0]    next_count;
  logic          next_lost;
  logic          next_looked;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      next_header[position] = fed_header[position];
    end
    next_count = fed_count;
    next_lost = cur_lost;
    next_looked = cur_looked || issue_current;
    if (is_row && pass_start_valid) begin
      for (int position = 0; position < 16; position++) begin
        next_header[position] = new_header[position];
      end
      next_count = new_count;
      next_lost = 1'b0;
      next_looked = issue_new;
    end else if (is_row && pass_end_valid) begin
      next_count = 5'd0;
      next_lost = 1'b0;
      next_looked = 1'b0;
    end
    if (pass_lose) begin
      next_count = 5'd0;
      next_lost = 1'b0;
      next_looked = 1'b0;
    end
  end

  logic          next_pending;

  assign next_pending = (next_count >= 5'd3) && (next_count >= size_of(next_header[2][7])) && !next_looked
                        && !next_lost && next_header[2][7];

  // TABLE UPKEEP
  logic          allocate;
  logic          release_entry;
  logic [2:0]    victim;
  logic [2:0]    touched;
  logic          any_free;
  logic [2:0]    free_index;

  always_comb begin
    any_free = 1'b0;
    free_index = 3'd0;
    victim = 3'd0;
    for (int entry = TABLE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!table_valid[entry]) begin
        any_free = 1'b1;
        free_index = 3'(entry);
      end
      if (table_rank[entry] == 3'(TABLE_ENTRIES - 1)) begin
        victim = 3'(entry);
      end
    end
    touched = table_hit ? table_index : (any_free ? free_index : victim);
  end

  // The allocation selects the touched entry one-hot, and every pair of ranks is compared from the flops, so that
  // the match reaches the ranks through an AND-OR instead of an encoder, a rank multiplexer and a compare.
  logic [TABLE_ENTRIES-1:0] hit_select;
  logic [TABLE_ENTRIES-1:0] touched_select;
  logic [TABLE_ENTRIES-1:0] rank_below [TABLE_ENTRIES];   // bit k: the entry's rank is below entry k's
  logic [TABLE_ENTRIES-1:0] ages;                          // the entry's rank is below the touched entry's

  always_comb begin
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      hit_select[entry] = table_match[entry];
      for (int above = entry + 1; above < TABLE_ENTRIES; above++) begin
        if (table_match[above]) begin
          hit_select[entry] = 1'b0;
        end
      end
    end
    touched_select = table_hit ? hit_select
                               : (any_free ? (TABLE_ENTRIES'(1) << free_index) : (TABLE_ENTRIES'(1) << victim));
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      for (int other = 0; other < TABLE_ENTRIES; other++) begin
        rank_below[entry][other] = (table_rank[entry] < table_rank[other]);
      end
      ages[entry] = ((rank_below[entry] & touched_select) != '0);
    end
  end

  // TABLE DECISION FOR BOTH FRESH VALUES
  // The header count state after the pass is found again, narrow, once from the snapshot and once from the held
  // state, and the fresh flag only chooses the allocation and release. The flag then stays off the count sum and
  // the open test behind it.
  typedef struct packed {
    logic [4:0] count;
    logic       lost;
    logic       looked;
    logic       with_tag;
  } count_state_t;

  function automatic logic [1:0] table_decision(input count_state_t start);
    logic [4:0] seen;
    logic       seen_tagged;
    logic       complete;
    logic       wants;
    logic [4:0] after_count;
    logic       after_tagged;
    logic       after_lost;
    logic       after_looked;
    logic       pending;
    logic       open;
    logic       take;
    logic       drop;
    seen = start.count;
    if (is_row && pass_framing) begin
      seen = ({1'b0, start.count} + pass_cur_feed > 6'd20) ? 5'd20 : 5'(start.count + 5'(pass_cur_feed));
    end
    seen_tagged = start.with_tag;
    if ((start.count <= 5'd2) && (7'(start.count) + 7'(pass_cur_feed) > 7'd2)) begin
      seen_tagged = pass_cbyte[8*(2 - start.count) + 7];
    end
    complete = (seen >= 5'd3) && (seen >= size_of(seen_tagged));
    wants = is_row && pass_framing && complete && !start.looked && !start.lost && seen_tagged;
    after_count = seen;
    after_tagged = seen_tagged;
    after_lost = start.lost;
    after_looked = start.looked || wants;
    if (is_row && pass_start_valid) begin
      after_count = new_count;
      after_tagged = new_header[2][7];
      after_lost = 1'b0;
      after_looked = new_wants && !wants;
    end else if (is_row && pass_end_valid) begin
      after_count = 5'd0;
      after_lost = 1'b0;
      after_looked = 1'b0;
    end
    if (pass_lose) begin
      after_count = 5'd0;
      after_lost = 1'b0;
      after_looked = 1'b0;
    end
    pending = (after_count >= 5'd3) && (after_count >= size_of(after_tagged)) && !after_looked && !after_lost
              && after_tagged;
    open = is_open(after_count, after_tagged) || pending;
    take = is_row && pass_row_done && pass_eos && pass_framing && !pass_lose && open && !after_lost;
    drop = table_hit && (is_command || pass_lose || (is_row && pass_row_done && pass_eos && !take)
                         || (is_row && (complete || new_complete) && !open));
    return {take, drop};
  endfunction

  count_state_t  held_state;
  count_state_t  fresh_start;
  logic [1:0]    held_decision;
  logic [1:0]    fresh_decision;

  always_comb begin
    held_state.count = count;
    held_state.lost = lost;
    held_state.looked = looked;
    held_state.with_tag = header[2][7];
    fresh_start.count = pass_header_count;
    fresh_start.lost = snapshot.header_lost || (pass_header_open && !table_hit);
    fresh_start.looked = pass_header_looked;
    fresh_start.with_tag = snapshot.is_tagged;
    if (is_command) begin
      held_state = '0;
      fresh_start = '0;
    end
  end

  assign held_decision = table_decision(held_state);
  assign fresh_decision = table_decision(fresh_start);
  assign allocate = fresh_state ? fresh_decision[1] : held_decision[1];
  assign release_entry = fresh_state ? fresh_decision[0] : held_decision[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        table_rank[entry] <= 3'(entry);
      end
    end else if (allocate) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if (touched_select[entry]) begin
          table_valid[entry] <= 1'b1;
          table_rank[entry] <= 3'd0;
        end else if (ages[entry]) begin
          table_rank[entry] <= table_rank[entry] + 3'd1;
        end
      end
    end else if (release_entry) begin
      table_valid[table_index] <= 1'b0;
    end
  end

  // An entry's bytes are written one cycle after its allocation, from the header register, so that the wide
  // header logic ends at one register. The tracker holds a fresh pass of a connection while the connection is
  // in flight, so no pass reads the entry in that cycle. The connection is written at once to avoid a stale match.
  logic          bytes_pending;
  logic [2:0]    bytes_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_pending <= 1'b0;
    end else begin
      bytes_pending <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    bytes_entry <= touched;
  end

  // MATCH ONE CYCLE AHEAD
  // The match of each entry is a flop, compared with the connection that the pass registers load and with the entry
  // as this cycle's allocation or release leaves it. The late allocation and release only choose in the last gate.
  logic [TABLE_ENTRIES-1:0] kept_match;
  logic          same_conn;

  always_comb begin
    same_conn = (next_conn == pass_conn);
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      kept_match[entry] = table_valid[entry] && (table_conn[entry] == next_conn);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_match <= '0;
    end else begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if (allocate) begin
          table_match[entry] <= touched_select[entry] ? same_conn : kept_match[entry];
        end else if (release_entry && (table_index == 3'(entry))) begin
          table_match[entry] <= 1'b0;
        end else begin
          table_match[entry] <= kept_match[entry];
        end
      end
    end
  end

  // each table entry loads through its own clock gates instead of hold multiplexers
  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_table
    logic entry_clk;
    logic bytes_clk;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (allocate && touched_select[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    clock_gate u_bytes_gate (
      .clk     (clk),
      .enable  (bytes_pending && (bytes_entry == 3'(entry))),
      .scan_en (scan_en),
      .gclk    (bytes_clk)
    );

    logic [7:0]  conn_q;
    logic [95:0] bytes_q;

    always_ff @(posedge entry_clk) begin
      conn_q <= pass_conn;
    end

    always_ff @(posedge bytes_clk) begin
      for (int position = 4; position < 16; position++) begin
        bytes_q[8*(15-position) +: 8] <= header[position];
      end
    end

    assign table_conn[entry] = conn_q;
    assign table_bytes[entry] = bytes_q;
  end

  // LIVE HEADER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
      lost <= 1'b0;
      looked <= 1'b0;
    end else if (is_row || (is_command && !pass_outside)) begin
      count <= next_count;
      lost <= next_lost;
      looked <= next_looked;
    end
  end

  logic          header_clk;

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (is_row || (is_command && !pass_outside)),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int position = 0; position < 16; position++) begin
      header[position] <= next_header[position];
    end
  end

  // OUTPUT REGISTER
  logic [31:0]   stag;
  assign stag = {issue_header[4], issue_header[5], issue_header[6], issue_header[7]};

  // The two request flops clear from a kept flop copy of the reset, one cycle late, so that the reset tree ends at
  // that flop. Their inputs are low from the second reset cycle on, because the pass valid bit is reset.
  logic          request_clear;

  (* keep *)
  always_ff @(posedge clk) begin
    request_clear <= rst;
  end

  always_ff @(posedge clk) begin
    if (request_clear) begin
      lookup_valid <= 1'b0;
      region_write <= 1'b0;
    end else begin
      lookup_valid <= issue_current || issue_new;
      region_write <= pass_valid && (pass_cmd == CMD_REGION);
    end
  end

  always_ff @(posedge clk) begin
    lookup_for_current <= issue_current;
    lookup_stag <= stag;
    lookup_offset <= {issue_header[8], issue_header[9], issue_header[10], issue_header[11],
                      issue_header[12], issue_header[13], issue_header[14], issue_header[15]};
    lookup_length <= {issue_header[0], issue_header[1]};
    lookup_h0 <= region_hash(pass_data[126:95], 1'b0);
    lookup_h1 <= region_hash(pass_data[126:95], 1'b1);
    region_way <= pass_data[128];
    region_entry <= pass_data[127:0];
    end_tagged <= !cur_lost && (fed_count >= 5'd3) && fed_header[2][7];
    end_last <= !cur_lost && (fed_count >= 5'd3) && fed_header[2][6];
    end_opcode <= (!cur_lost && (fed_count >= 5'd4)) ? fed_header[3][3:0] : 4'd0;
    end_length <= {fed_header[0], fed_header[1]};
    end_lost <= cur_lost;
    state_count <= next_count;
    state_length <= {next_header[0], (next_count >= 5'd2) ? next_header[1] : 8'd0};
    state_opcode <= next_header[3][3:0];
    state_tagged <= next_header[2][7];
    state_last <= next_header[2][6];
    state_lost <= next_lost;
    state_pending <= next_pending;
  end

  function automatic logic [7:0] region_hash(input logic [31:0] tag, input logic way);
    logic [7:0] t0;
    logic [7:0] t1;
    logic [7:0] t2;
    logic [7:0] t3;
    t0 = tag[7:0];
    t1 = tag[15:8];
    t2 = tag[23:16];
    t3 = tag[31:24];
    if (!way) begin
      return t0 ^ t1 ^ t2 ^ t3;
    end
    return t0 ^ {t1[6:0], t1[7]} ^ {t2[4:0], t2[7:5]} ^ {t3[2:0], t3[7:3]};
  endfunction

endmodule
