// Configuration frames: checks, answers and the table writes that the reorder pipeline applies in order.
module config_engine
  import taconite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // FRAME
  input  logic [399:0]           body,             // byte 0 in bits 399:392
  input  logic                   accept,           // a configuration descriptor was taken with body
  input  logic                   too_short,
  input  logic [15:0]            body_length,      // bytes present when too_short is set
  input  logic [31:0]            timestamp,
  output logic [295:0]           tuple,            // register tuple of body, for the tag
  output logic                   ready,            // a configuration frame may be taken now

  // CAM STATE AND LOOKUP
  input  logic [CONNECTIONS-1:0] entry_valid,
  input  logic [29:0]            tag,              // one cycle after accept
  input  logic                   tag_hit,          // two cycles after accept
  input  logic [7:0]             hit_index,        // with tag_hit

  // DATA LOOKUP, one cycle after tag
  output logic                   lookup_forced,    // the CAM result is replaced by lookup_forced_hit and index
  output logic                   lookup_forced_hit,
  output logic [7:0]             lookup_forced_index,
  output logic [1:0]             lookup_removed,   // a CAM hit on lookup_removed_index is no hit
  output logic [1:0][7:0]        lookup_removed_index,

  // APPLY
  input  logic                   apply,            // at the reorder write-back stage, five cycles after accept
  output logic                   entry_we,
  output logic [7:0]             entry_index,
  output logic                   entry_valid_new,
  output logic [29:0]            entry_tag,
  output logic                   key_we,           // one cycle after accept
  output logic [31:0]            key_wdata,
  output logic [7:0]             age_limit,

  output logic                   context_we,       // with apply: write the reorder half of context_index
  output logic                   context_discard,  // with apply: drop the stored data of context_index
  output logic                   context_register, // with apply: a new registration, the epoch flips
  output logic [7:0]             context_index,
  output logic [127:0]           context_data,
  output logic                   command_valid,    // a command goes ahead of the answer
  output framer_row_t            command_item,
  output framer_row_t            answer_item,

  // ANSWER CREDITS
  input  logic                   answer_sent,      // the answer entered the framer stream
  input  logic                   answer_retired,
  input  logic [7:0]             egress_free,

  output logic                   event_frame,
  output logic                   event_refusal
);

  // A plan entry is held from the accept until the cycle after its answer enters the framer stream. That is
  // 8 cycles for a frame with a command, so 4 entries take a frame every other cycle.
  localparam int HOLD_CYCLES = 8;
  localparam int DEPTH = HOLD_CYCLES / 2;        // frames taken and not yet answered

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(DEPTH - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // FRAME REGISTERS
  // A frame is written to its plan entry when it is taken and checked there two cycles later, which is
  // as long as descriptors are apart.
  logic [5:0]   length_q;
  logic [3:0]   step_q;                          // accept one to four cycles ago

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[2:0], accept};
    end
    if (accept) begin
      if (!too_short)
        length_q <= 6'd50;
      else if (body_length > 16'd50)
        length_q <= 6'd50;
      else
        length_q <= body_length[5:0];
    end
  end

  function automatic logic [7:0] field_byte(input logic [175:0] bytes, input int offset);
    return bytes[175 - 8 * offset -: 8];
  endfunction

  // REGISTER TUPLE
  // The tuple is built from the frame on the input side, so that the CAM tags it in the accept cycle.
  // An IPv4 registration keeps only the last 4 bytes of each address, as the data tuple does.
  logic [127:0] source_address;
  logic [127:0] destination_address;
  logic         ipv6;

  assign ipv6 = body[399 - 8 * 5 - 5];
  assign source_address = ipv6 ? body[399 - 8 * 14 -: 128] : {96'b0, body[399 - 8 * 26 -: 32]};
  assign destination_address = ipv6 ? body[399 - 8 * 30 -: 128] : {96'b0, body[399 - 8 * 42 -: 32]};
  assign tuple = {ipv6 ? 8'd6 : 8'd4, source_address, destination_address, body[399 - 8 * 46 -: 32]};

  // PLANS
  // A frame stays in its entry until its answer has entered the framer stream. Apply takes the entries
  // in the same order, always ahead of the answer.
  typedef struct packed {
    logic [175:0] bytes;                         // body bytes 0 to 21
    logic [31:0]  timestamp;
    logic [29:0]  tag;
    logic [7:0]   result;
    logic         malformed;
    logic         command;                       // a command goes ahead of the answer
  } plan_t;

  plan_t [DEPTH-1:0] plan_q;
  logic [1:0] tail_q;
  logic [1:0] check_q;                           // entry of the frame being checked
  logic [1:0] apply_q;
  logic [1:0] head_q;
  logic [DEPTH-1:0] head_select_q;               // head_q one-hot, for the wide answer and command fields
  logic       head_command_q;                    // the head frame sends a command ahead of its answer
  logic [2:0] inflight_q;
  logic       tail_free;

  // FIELDS AT THE CHECK
  // The version, opcode and operand bytes 4 to 7 are copied from the body in every cycle, so in the cycle
  // after accept they hold the frame's own without a select on check_q. They are decoded there and reach
  // the check as flops, together with the valid bit of the index.
  logic [7:0]  early_version;
  logic [7:0]  early_opcode;
  logic [31:0] early_operands;                   // body bytes 4 to 7
  logic [7:0]  early_index;
  logic [5:0]  needed;
  logic        known;
  logic        early_malformed;

  always_ff @(posedge clk) begin
    early_version <= body[399 -: 8];
    early_opcode <= body[399 - 8 -: 8];
    early_operands <= body[399 - 8 * 4 -: 32];
  end

  assign early_index = early_operands[31:24];

  always_comb begin
    known = 1'b1;
    needed = 6'd4;
    case (early_opcode)
      OP_REGISTER:  needed = 6'd50;
      OP_REMOVE:    needed = 6'd5;
      OP_REGION:    needed = 6'd22;
      OP_HASH_KEY:  needed = 6'd8;
      OP_STATUS:    needed = 6'd5;
      OP_AGE_LIMIT: needed = 6'd5;
      default:      known = 1'b0;
    endcase
  end

  logic       malformed_q;
  logic       opcode_register_q;
  logic       opcode_remove_q;
  logic       opcode_region_q;
  logic       opcode_key_q;
  logic [7:0] index_q;
  logic       index_valid_q;                     // entry_valid one cycle before the check
  logic [29:0] tag_q;

  assign early_malformed = early_version != 8'd1 || !known || length_q < needed
                           || (early_opcode == OP_STATUS && early_index > 8'd5);

  always_ff @(posedge clk) begin
    malformed_q <= early_malformed;
    opcode_register_q <= early_opcode == OP_REGISTER;
    opcode_remove_q <= early_opcode == OP_REMOVE;
    opcode_region_q <= early_opcode == OP_REGION;
    opcode_key_q <= early_opcode == OP_HASH_KEY;
    index_q <= early_index;
    index_valid_q <= entry_valid[early_index];
    tag_q <= tag;
  end

  // RECENT FRAMES
  // The CAM shows a table write one cycle after its apply and the compare one cycle later, so the two
  // frames checked before this one may not be visible yet. Their outcome is forwarded while age_q says
  // so, up to age 3 for both. The index needs that extra cycle because its valid bit is sampled one
  // cycle before the check. A forwarded removal frees the tag of the entry that it clears, which is the
  // CAM hit or a forwarded registration.
  typedef struct packed {
    logic        registered;
    logic        removed;
    logic [7:0]  index;
    logic [29:0] tag;
    logic [2:0]  age;
  } recent_t;

  recent_t [1:0] recent_q;

  // The index and tag compares with the recent frames are made one cycle ahead, from the values that
  // index_q, tag_q and recent_q load, so that the check compares only the CAM hit index.
  logic [1:0] index_match_q;                     // index_q equals recent_q[k].index
  logic [1:0] tag_match_q;                       // tag_q equals recent_q[k].tag
  logic       holder_match_q;                    // recent_q[1].index equals recent_q[0].index

  // HASH KEY
  // The count of valid entries follows the checks, so a hash key frame can be checked behind registrations
  // and removals that are not applied yet. Its key is written to the CAM one cycle after accept, ahead of
  // the apply, so that any frame taken right behind it is tagged with the new key. A key is written only
  // when no entry is left once the frames ahead are applied, and a data lookup meets those removals as
  // lookup_removed below.
  logic [8:0] entry_count_q;                     // valid entries once every checked frame is applied
  logic [8:0] entry_count;
  logic       key_refused_q;
  logic       recent_fresh;                      // recent_q[0] was checked in the last cycle

  assign recent_fresh = recent_q[0].age == 3'd0;
  assign entry_count = entry_count_q + 9'(recent_fresh && recent_q[0].registered)
                       - 9'(recent_fresh && recent_q[0].removed);

  always_ff @(posedge clk) begin
    if (rst)
      entry_count_q <= '0;
    else
      entry_count_q <= entry_count;
    key_refused_q <= entry_count != 9'd0;
  end

  assign key_we = step_q[0] && early_opcode == OP_HASH_KEY && !early_malformed && entry_count == 9'd0;
  assign key_wdata = early_operands;

  // CHECKS
  logic       malformed;
  logic [1:0] recent_live;
  logic [1:0] tag_held;                          // a forwarded registration holds the tag
  logic       hit_freed;                         // a forwarded removal cleared the CAM hit
  logic       index_busy;
  logic       tag_busy;
  logic [7:0] result;

  always_comb begin
    malformed = malformed_q;

    index_busy = index_valid_q;
    for (int k = 1; k >= 0; k--) begin
      recent_live[k] = recent_q[k].age <= 3'd3;
      tag_held[k] = recent_live[k] && recent_q[k].registered && tag_match_q[k];
      if (recent_live[k] && (recent_q[k].registered || recent_q[k].removed) && index_match_q[k])
        index_busy = recent_q[k].registered;
    end

    // The hit index is compared last, because it comes from the CAM encode.
    hit_freed = (recent_live[1] && recent_q[1].removed && hit_index == recent_q[1].index)
                || (recent_live[0] && recent_q[0].removed && hit_index == recent_q[0].index);
    if (tag_held[0])
      tag_busy = 1'b1;
    else if (tag_held[1])
      tag_busy = !(recent_live[0] && recent_q[0].removed && holder_match_q);
    else
      tag_busy = tag_hit && !hit_freed;

    result = RES_DONE;
    if (malformed)
      result = RES_MALFORMED;
    else if (opcode_register_q && index_busy)
      result = RES_INDEX_BUSY;
    else if (opcode_register_q && tag_busy)
      result = RES_TAG_BUSY;
    else if (opcode_remove_q && !index_busy)
      result = RES_NOT_REGISTERED;
    else if (opcode_key_q && key_refused_q)
      result = RES_KEY_REFUSED;
  end

  // PLAN UPDATES
  logic       check;
  logic       done;
  logic       check_command;

  assign check = step_q[1];
  assign done = result == RES_DONE;
  assign check_command = done && (opcode_register_q || opcode_remove_q || opcode_region_q);

  // The free tail entry loads the incoming body in every cycle, so that neither accept nor reset
  // reaches the enable of its 208 flops. Only an accept moves the tail on.
  assign tail_free = inflight_q < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (tail_free) begin
      plan_q[tail_q].bytes <= body[399 -: 176];
      plan_q[tail_q].timestamp <= timestamp;
    end
    if (step_q[0])
      plan_q[check_q].tag <= tag;
    if (check) begin
      plan_q[check_q].result <= result;
      plan_q[check_q].malformed <= malformed;
      plan_q[check_q].command <= check_command;
      recent_q[0].index <= index_q;
      recent_q[0].tag <= tag_q;
      recent_q[1].index <= recent_q[0].index;
      recent_q[1].tag <= recent_q[0].tag;
    end

    if (rst) begin
      tail_q <= '0;
      check_q <= '0;
      apply_q <= '0;
      head_q <= '0;
      head_select_q <= DEPTH'(1);
      for (int k = 0; k < 2; k++) begin
        recent_q[k].registered <= 1'b0;
        recent_q[k].removed <= 1'b0;
        recent_q[k].age <= 3'd7;
      end
    end else begin
      for (int k = 0; k < 2; k++)
        if (recent_q[k].age != 3'd7)
          recent_q[k].age <= recent_q[k].age + 3'd1;
      if (accept) begin
        check_q <= tail_q;
        tail_q <= next_slot(tail_q);
      end
      if (check) begin
        recent_q[1].registered <= recent_q[0].registered;
        recent_q[1].removed <= recent_q[0].removed;
        recent_q[1].age <= recent_q[0].age;
        // The flags take the result rules directly, so that they do not wait for the result encode.
        recent_q[0].registered <= opcode_register_q && !malformed && !index_busy && !tag_busy;
        recent_q[0].removed <= opcode_remove_q && !malformed && index_busy;
        recent_q[0].age <= 3'd0;
      end
      if (apply)
        apply_q <= next_slot(apply_q);
      if (answer_sent) begin
        head_q <= next_slot(head_q);
        head_select_q <= {head_select_q[DEPTH-2:0], head_select_q[DEPTH-1]};
      end
    end
  end

  // RECENT COMPARES
  // Each compare is made for both values of check, which selects last.
  always_ff @(posedge clk) begin
    if (rst) begin
      index_match_q <= '0;
      tag_match_q <= '0;
      holder_match_q <= 1'b0;
    end else if (check) begin
      index_match_q <= {early_index == recent_q[0].index, early_index == index_q};
      tag_match_q <= {tag == recent_q[0].tag, tag == tag_q};
      holder_match_q <= recent_q[0].index == index_q;
    end else begin
      index_match_q <= {early_index == recent_q[1].index, early_index == recent_q[0].index};
      tag_match_q <= {tag == recent_q[1].tag, tag == recent_q[0].tag};
      holder_match_q <= recent_q[1].index == recent_q[0].index;
    end
  end

  // DATA LOOKUP
  // A data descriptor can follow a registration or removal by two cycles, so its CAM compare, made in the
  // cycle after tag, can come before that frame's CAM write. The frames checked and not yet written are
  // those of age 2 or less, at most two. Their effect on the tag of this cycle is followed here, the older
  // frame first, and sent from flops to the reorder manager, which uses it in the next cycle.
  logic       forced;
  logic       forced_hit;
  logic [7:0] forced_index;
  logic [1:0] removed;
  logic [1:0] unwritten;

  always_comb begin
    forced = 1'b0;
    forced_hit = 1'b0;
    forced_index = recent_q[1].index;
    removed = '0;
    for (int k = 1; k >= 0; k--) begin
      unwritten[k] = recent_q[k].age <= 3'd2;
      if (unwritten[k] && recent_q[k].registered && tag == recent_q[k].tag) begin
        forced = 1'b1;
        forced_hit = 1'b1;
        forced_index = recent_q[k].index;
      end
      if (unwritten[k] && recent_q[k].removed) begin
        if (!forced)
          removed[k] = 1'b1;
        else if (forced_index == recent_q[k].index)
          forced_hit = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_forced <= 1'b0;
      lookup_removed <= '0;
    end else begin
      lookup_forced <= forced;
      lookup_removed <= removed;
    end
    lookup_forced_hit <= forced_hit;
    lookup_forced_index <= forced_index;
    for (int k = 0; k < 2; k++)
      lookup_removed_index[k] <= recent_q[k].index;
  end

  // The command flag of the head is kept in a register, so that the reorder row stage does not wait
  // for the head select and the result decode. A frame can be the head before it is checked.
  logic [1:0] head_next;

  assign head_next = answer_sent ? next_slot(head_q) : head_q;

  always_ff @(posedge clk) begin
    if (rst)
      head_command_q <= 1'b0;
    else if (check && check_q == head_next)
      head_command_q <= check_command;
    else
      head_command_q <= plan_q[head_next].command;
  end

  // APPLY
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t       applied;                          // the answer fields are used at the head
  /* verilator lint_on UNUSEDSIGNAL */
  logic        applied_done;
  logic [7:0]  applied_opcode;

  assign applied = plan_q[apply_q];
  assign applied_done = applied.result == RES_DONE;
  assign applied_opcode = field_byte(applied.bytes, 1);

  // CAM WRITE FIELDS
  // The CAM write inputs fan out to every entry, so they come straight from flops that hold the fields
  // of the entry that apply will take next. Each flop loads from the next state of that entry.
  // A frame is applied exactly five cycles after accept, because the reorder pipeline in front of the
  // apply never stalls. The entry taken next is therefore followed here from step_q, one cycle ahead
  // of apply_q, so that the apply from the reorder manager stays off these flops.
  logic [1:0]   apply_next;
  logic [1:0]   apply_next_q;
  logic [175:0] upcoming_bytes;
  logic [29:0]  upcoming_tag;
  logic [7:0]   upcoming_result;
  logic         upcoming_register_q;
  logic         upcoming_remove_q;
  logic         upcoming_done_q;
  logic [7:0]   upcoming_index_q;
  logic [29:0]  upcoming_tag_q;
  logic [31:0]  upcoming_rcv_nxt_q;

  always_ff @(posedge clk) begin
    if (rst)
      apply_next_q <= '0;
    else if (step_q[3])
      apply_next_q <= next_slot(apply_next_q);
  end

  // A free tail entry that apply takes next is read from the body that it loads in this cycle.
  assign apply_next = apply_next_q;
  assign upcoming_bytes = tail_free && tail_q == apply_next ? body[399 -: 176] : plan_q[apply_next].bytes;
  assign upcoming_tag = step_q[0] && check_q == apply_next ? tag : plan_q[apply_next].tag;
  assign upcoming_result = check && check_q == apply_next ? result : plan_q[apply_next].result;

  always_ff @(posedge clk) begin
    if (rst) begin
      upcoming_register_q <= 1'b0;
      upcoming_remove_q <= 1'b0;
      upcoming_done_q <= 1'b0;
    end else begin
      upcoming_register_q <= upcoming_result == RES_DONE && field_byte(upcoming_bytes, 1) == OP_REGISTER;
      upcoming_remove_q <= upcoming_result == RES_DONE && field_byte(upcoming_bytes, 1) == OP_REMOVE;
      upcoming_done_q <= upcoming_result == RES_DONE;
    end
    upcoming_index_q <= field_byte(upcoming_bytes, 4);
    upcoming_tag_q <= upcoming_tag;
    upcoming_rcv_nxt_q <= upcoming_bytes[175 - 8 * 6 -: 32];
  end

  // CONTEXT WRITE
  always_comb begin
    reorder_ctx_t fresh;
    fresh = '0;
    fresh.rcv_nxt = upcoming_rcv_nxt_q;
    context_data = fresh;
  end

  assign context_index = upcoming_index_q;
  assign context_we = upcoming_register_q || upcoming_remove_q;
  assign context_discard = upcoming_register_q || upcoming_remove_q;
  assign context_register = upcoming_register_q;

  assign entry_we = apply && (upcoming_register_q || upcoming_remove_q);
  assign entry_index = upcoming_index_q;
  assign entry_valid_new = upcoming_register_q;
  assign entry_tag = upcoming_tag_q;

  always_ff @(posedge clk) begin
    if (rst)
      age_limit <= '0;
    else if (apply && applied_done && applied_opcode == OP_AGE_LIMIT)
      age_limit <= field_byte(applied.bytes, 4);
  end

  // HEAD FIELDS
  /* verilator lint_off UNUSEDSIGNAL */
  plan_t         head;                           // the tag is used at apply
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]    head_opcode;
  logic [15:0]   sequence_number;
  logic [7:0]    head_index;
  logic [1:0]    flags;                          // bit 1 CRC, bit 0 markers
  logic [31:0]   rcv_nxt;
  logic [8:0]    marker_ref;                     // marker_ref modulo 512
  logic          region_way;
  logic          region_valid;
  logic [31:0]   stag;
  logic [63:0]   region_base;
  logic [30:0]   region_length;                  // bit 31 of the length is reserved
  logic          head_done;

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++)
      head = head | ({$bits(plan_t){head_select_q[k]}} & plan_q[k]);
  end
  assign head_opcode = field_byte(head.bytes, 1);
  assign sequence_number = {field_byte(head.bytes, 2), field_byte(head.bytes, 3)};
  assign head_index = field_byte(head.bytes, 4);
  assign flags = head.bytes[175 - 8 * 5 - 6 -: 2];
  assign rcv_nxt = head.bytes[175 - 8 * 6 -: 32];
  assign marker_ref = head.bytes[175 - 8 * 12 - 7 -: 9];
  assign region_way = head.bytes[175 - 8 * 4 - 7];
  assign region_valid = head.bytes[175 - 8 * 5 - 7];
  assign stag = head.bytes[175 - 8 * 6 -: 32];
  assign region_base = head.bytes[175 - 8 * 10 -: 64];
  assign region_length = head.bytes[175 - 8 * 18 - 1 -: 31];
  assign head_done = head.result == RES_DONE;

  // REGION INDEX
  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  logic [7:0] region_index;

  assign region_index = region_way
                        ? (stag[7:0] ^ rotate_left(stag[15:8], 1) ^ rotate_left(stag[23:16], 3)
                           ^ rotate_left(stag[31:24], 5))
                        : (stag[7:0] ^ stag[15:8] ^ stag[23:16] ^ stag[31:24]);

  // COMMAND AHEAD OF THE ANSWER
  framing_ctx_t  framing;
  region_entry_t region;
  logic          head_register;
  logic          head_remove;

  assign head_register = head_done && head_opcode == OP_REGISTER;
  assign head_remove = head_done && head_opcode == OP_REMOVE;

  always_comb begin
    framing = '0;
    framing.markers_on = flags[0];
    framing.crc_on = flags[1];
    framing.marker_base = marker_ref;
    framing.synced = 1'b1;

    region.valid = region_valid;
    region.stag = stag;
    region.base = region_base;
    region.length = region_length;

    command_item = '0;
    command_item.conn = head_index;
    command_item.timestamp = head.timestamp;
    if (head_register) begin
      command_item.cmd = CMD_INSTALL;
      command_item.rseq = rcv_nxt[31:5];
      command_item.mask = 32'd1 << rcv_nxt[4:0];
      command_item.data = {128'b0, framing};
    end else if (head_remove) begin
      command_item.cmd = CMD_REMOVE;
    end else begin
      command_item.cmd = CMD_REGION;
      command_item.conn = '0;
      command_item.data = {127'b0, region_way, region};
    end
  end

  assign command_valid = head_command_q;

  // ANSWER
  logic [8:0] target;
  logic       status_answer;

  always_comb begin
    target = '0;
    if (!head.malformed && (head_opcode == OP_REGISTER || head_opcode == OP_REMOVE))
      target = {1'b0, head_index};
    else if (!head.malformed && head_opcode == OP_REGION)
      target = {region_way, region_index};

    status_answer = !head.malformed && head_opcode == OP_STATUS;

    answer_item = '0;
    answer_item.cmd = CMD_ANSWER;
    answer_item.timestamp = head.timestamp;
    if (status_answer)
      answer_item.data[127:0] = {REC_STATUS, 1'b0, sequence_number, head_index[2:0], 104'b0};
    else
      answer_item.data[127:0] = {REC_ACK, 1'b0, sequence_number, head_opcode, head.result, target, 50'b0,
                                 head.timestamp};
  end

  // ADMISSION
  // Answers are counted from the frame being taken until the record builder writes or drops them, and a frame
  // is taken only while that count is below the egress room kept for answers.
  logic [3:0] outstanding_q;
  logic [8:1] outstanding_below_q;              // bit r: outstanding_q < r
  logic       answer_room_free;

  // The answer count loops through the parser's accept, so its compare with the egress room is kept in
  // flops, one per room, and accept selects the next count last.
  function automatic logic [8:1] below(input logic [3:0] count);
    logic [8:1] below_count;
    for (int r = 1; r <= 8; r++)
      below_count[r] = count < 4'(r);
    return below_count;
  endfunction

  always_comb begin
    answer_room_free = outstanding_below_q[8];
    if (egress_free < 8'd8) begin
      answer_room_free = 1'b0;
      for (int r = 1; r < 8; r++)
        if (egress_free[2:0] == 3'(r))
          answer_room_free = outstanding_below_q[r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
      outstanding_below_q <= '1;
      inflight_q <= '0;
    end else begin
      if (accept) begin
        outstanding_q <= outstanding_q + 4'd1 - {3'b0, answer_retired};
        outstanding_below_q <= below(outstanding_q + 4'd1 - {3'b0, answer_retired});
      end else begin
        outstanding_q <= outstanding_q - {3'b0, answer_retired};
        outstanding_below_q <= below(outstanding_q - {3'b0, answer_retired});
      end
      inflight_q <= inflight_q + 3'(accept) - 3'(answer_sent);
    end
  end

  assign ready = answer_room_free && inflight_q < 3'(DEPTH);

  // EVENTS
  assign event_frame = apply;
  assign event_refusal = apply && !upcoming_done_q;

endmodule
