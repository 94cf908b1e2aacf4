// Finds the MPA marker bytes of each framer row and packs the marker-free bytes in stream order.
module marker_strip
  import taconite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en = 1'b0,

  input  logic         frow_valid,
  input  framer_row_t  frow,
  output logic         frow_ready,
  output logic         frow_ready_free,           // frow_ready when the output register is free
  output logic         frow_ready_held,           // and when it is held
  input  logic         frow_hold,                 // no write-back credit for a new run

  output logic         s0_reads,                  // first stage holds a row that read its context
  output logic [7:0]   s0_conn,

  // second stage, where the framing context of the row is known
  output logic         s1_valid,
  output framer_cmd_t  s1_cmd,
  output logic [7:0]   s1_conn,
  output logic         s1_sos,
  output logic [127:0] s1_data,
  input  logic         s1_go,
  input  logic         s1_fresh,
  input  logic [127:0] s1_ctx,
  input  logic         s1_candidate,              // the context holds an unverified candidate FPDU
  input  logic         s1_markers_on,
  input  logic [8:0]   s1_marker_base,
  output logic         s1_moving,
  output logic         s1_moving_free,            // s1_moving when the output register is free
  output logic         s1_moving_held,            // and when it is held
  input  logic         s1_outside,                // INSTALL or REMOVE that leaves the run ahead of it open

  // third stage, between the context and the tracker
  output logic         s2_valid,
  output framer_cmd_t  s2_cmd,
  output logic [7:0]   s2_conn,
  output logic         s2_markers_on,
  output logic [8:0]   s2_marker_base,
  output logic         s2_sos,
  output logic [5:0]   s2_bytes,                  // marker-free bytes of the third stage row
  output logic [7:0]   s2_first_byte,             // its first marker-free byte

  output logic         out_valid,
  output logic         out_valid_copy,            // kept copy of out_valid for the tracker's early compares
  input  logic         out_take,
  output framer_cmd_t  out_cmd,
  output logic [7:0]   out_conn,
  output logic [26:0]  out_rseq,
  output logic         out_sos,
  output logic         out_eos,
  output logic         out_replay,
  output logic         out_hunt,
  output logic [31:0]  out_timestamp,
  output logic [255:0] out_data,
  output logic         out_fresh,
  output logic [127:0] out_ctx,
  output logic         out_candidate,
  output logic         out_markers_on,
  output logic [8:0]   out_marker_base,
  output logic [5:0]   out_count,                 // marker-free bytes present
  output logic [255:0] out_cbyte,                 // marker-free bytes, byte k in [8k+7:8k]
  output logic         out_join,                  // the next row's first byte follows them
  output logic [5:0]   out_room,                  // out_count plus out_join
  output logic [7:0]   out_tail,                  // that byte, also for a row of 32
  output logic [4:0]   out_first_lane,
  output logic [4:0]   out_last_lane,
  output logic [5:0]   out_mk_rel,                // marker-free bytes before the marker
  output logic [2:0]   out_mk_len,                // marker bytes present
  output logic [31:0]  out_marker_mask,
  output logic         out_ptr_valid,
  output logic [31:0]  out_marker_seq,
  output logic [31:0]  out_marker_target,        // FPDU start that the pointer names
  output logic         out_split_valid,          // the row ends on a marker's first pointer byte
  output logic [7:0]   out_split_high            // that byte
);

  // STAGE REGISTERS
  logic          s0_valid;
  framer_row_t   s0_row;
  logic [4:0]    s0_first;
  logic [4:0]    s0_last;
  logic [5:0]    s0_present;

  logic          s1v;
  framer_row_t   s1_row;
  logic [4:0]    s1_first;
  logic [4:0]    s1_last;
  logic [5:0]    s1_present;

  logic          s2v;
  framer_row_t   s2_row;
  logic [4:0]    s2_first;
  logic [4:0]    s2_last;
  logic          s2_fresh;
  logic          s2_outside;
  logic [127:0]  s2_ctx;
  logic          s2_candidate;
  logic [5:0]    s2_mk_rel;
  logic [2:0]    s2_mk_len;
  logic [5:0]    s2_count;
  logic          s2_any;                         // the row holds bytes
  logic [26:0]   s2_previous_rseq;
  logic          s2_marker_starts;
  logic          s2_marker_tail;
  logic [255:0]  s2_rot;

  logic          s1_move;
  logic          s2_move;
  logic          s0_move;
  logic          r2_free;

  assign r2_free = !out_valid || out_take;
  assign s2_move = s2v && r2_free;
  assign s1_move = s1v && s1_go && (!s2v || s2_move);
  assign s1_moving = s1_move;
  assign s1_moving_free = s1v && s1_go;
  assign s1_moving_held = s1v && s1_go && !s2v;
  assign s2_valid = s2v;
  assign s2_cmd = s2_row.cmd;
  assign s2_conn = s2_row.conn;
  assign s2_sos = s2_row.sos;
  assign s2_bytes = s2_count;
  assign s0_move = s0_valid && (!s1v || s1_move);

  // The ready is formed for both values of the output slot and selected last, because the output valid and the
  // tracker's take come late through their load trees.
  logic          ready_if_free;
  logic          ready_if_held;

  assign ready_if_free = (!s0_valid || !s1v || s1_go) && !frow_hold;
  assign ready_if_held = (!s0_valid || !s1v || (s1_go && !s2v)) && !frow_hold;
  assign frow_ready = r2_free ? ready_if_free : ready_if_held;
  assign frow_ready_free = ready_if_free;
  assign frow_ready_held = ready_if_held;
  assign s0_reads = s0_valid && (((s0_row.cmd == CMD_ROW) && s0_row.sos) || (s0_row.cmd == CMD_RESYNC));
  assign s0_conn = s0_row.conn;

  // STAGE CLOCK GATES
  // Each stage register loads whenever its slot is free, so the gate enables come from stage flops and the
  // tracker handshake. A stage loaded without a row keeps its valid bit at 0, and nothing reads it.
  logic          s0_load;
  logic          s1_load;
  logic          s2_load;
  logic          s0_clk;
  logic          s1_clk;
  logic          s2_clk;
  logic          out_clk;

  assign s0_load = !s0_valid || s0_move;
  assign s1_load = !s1v || s1_move;
  assign s2_load = !s2v || s2_move;

  clock_gate u_s0_gate (
    .clk     (clk),
    .enable  (s0_load),
    .scan_en (scan_en),
    .gclk    (s0_clk)
  );

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (s1_load),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s2_load),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (r2_free),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  assign s1_valid = s1v;
  assign s1_cmd = s1_row.cmd;
  assign s1_conn = s1_row.conn;
  assign s1_sos = s1_row.sos;
  assign s1_data = s1_row.data[127:0];

  // FIRST AND LAST LANE
  logic [4:0]    in_first;
  logic [4:0]    in_last;

  always_comb begin
    in_first = 5'd0;
    for (int lane = 31; lane >= 0; lane--) begin
      if (frow.mask[lane]) begin
        in_first = 5'(lane);
      end
    end
    in_last = 5'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (frow.mask[lane]) begin
        in_last = 5'(lane);
      end
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else if (!s0_valid || s0_move) begin
      s0_valid <= frow_valid && frow_ready;
    end
  end

  always_ff @(posedge s0_clk) begin
    s0_row <= frow;
    s0_first <= in_first;
    s0_last <= in_last;
    s0_present <= (frow.mask == 32'd0) ? 6'd0 : 6'({1'b0, in_last} - {1'b0, in_first} + 6'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1v <= 1'b0;
    end else if (!s1v || s1_move) begin
      s1v <= s0_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_row <= s0_row;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_present <= s0_present;
  end


  // MARKER LANES
  // The marker bytes of a row are found from two differences of the marker lane with the first and last lane of the
  // row, and each result is chosen among values that are ready beside those differences. The marker base, which
  // arrives late with the context, then passes one subtraction and a select instead of compares, selects and
  // subtractions in series. The mask is formed in the third stage, see MARKER MASK.
  logic [4:0]    marker_lane;
  logic          marker_starts;
  logic          marker_tail;
  logic [31:0]   row_lanes;
  logic [5:0]    mk_rel;
  logic [2:0]    mk_len;
  logic [5:0]    count;

  assign marker_lane = s1_marker_base[4:0];
  assign marker_starts = s1_markers_on && (s1_row.cmd == CMD_ROW) && (s1_row.rseq[3:0] == s1_marker_base[8:5]);
  assign marker_tail = s1_markers_on && (s1_row.cmd == CMD_ROW) && (marker_lane > 5'd28)
                       && (s1_row.rseq[3:0] == 4'(s1_marker_base[8:5] + 4'd1));

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      row_lanes[lane] = (s1_present != 6'd0) && (5'(lane) >= s1_first) && (5'(lane) <= s1_last);
    end
  end

  always_comb begin
    logic signed [6:0] from_first;              // marker lane - first lane
    logic signed [6:0] to_last;                 // last lane - marker lane
    logic              after_first;
    logic              before_last;             // all four marker bytes end before the last lane
    logic              start_meets_row;
    logic [2:0]        start_len;
    logic [5:0]        start_count;
    logic [2:0]        tail_bytes;
    logic [2:0]        tail_len;

    from_first = $signed({2'b00, marker_lane}) - $signed({2'b00, s1_first});
    to_last = $signed({2'b00, s1_last}) - $signed({2'b00, marker_lane});
    after_first = (from_first > 7'sd0);
    before_last = (to_last >= 7'sd3);
    start_meets_row = (s1_present != 6'd0) && (to_last >= 7'sd0) && (from_first >= -7'sd3);
    case ({after_first, before_last})
      2'b11: begin
        start_len = 3'd4;
        start_count = 6'(s1_present - 6'd4);
      end
      2'b10: begin
        start_len = 3'(to_last + 7'sd1);
        start_count = 6'(from_first);
      end
      2'b01: begin
        start_len = 3'(from_first + 7'sd4);
        start_count = 6'(to_last - 7'sd3);
      end
      default: begin
        start_len = 3'(s1_present);
        start_count = 6'd0;
      end
    endcase

    tail_bytes = {marker_lane == 5'd31, marker_lane >= 5'd30, 1'b1} & row_lanes[2:0];
    tail_len = 3'({2'd0, tail_bytes[0]} + {2'd0, tail_bytes[1]} + {2'd0, tail_bytes[2]});

    if (marker_starts && start_meets_row) begin
      mk_len = start_len;
      mk_rel = after_first ? 6'(from_first) : 6'd0;
      count = start_count;
    end else if (marker_tail && (tail_len != 3'd0)) begin
      mk_len = tail_len;
      mk_rel = 6'd0;
      count = 6'(s1_present - {3'd0, tail_len});
    end else begin
      mk_len = 3'd0;
      mk_rel = 6'd32;
      count = s1_present;
    end
  end


  // prefix adder: the carry tree is written out, because synthesis maps a plain + to a ripple chain
  function automatic logic [66:0] prefix_add(input logic [65:0] a, input logic [65:0] b, input logic carry_in);
    logic [65:0] generate_bits;
    logic [65:0] propagate_bits;
    logic [65:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 66; distance = distance * 2) begin
      for (int bit_index = 65; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
      end
    end
    return {generate_bits[65], half_sum ^ {generate_bits[64:0], carry_in}};
  endfunction

  // MARKER POINTER
  // The pointer bytes of a marker can be split over rows and over runs, and the first byte then ends its row. The
  // third stage finds the marker number and takes the pointer bytes, from the registered marker base, which keeps
  // these loads off the late marker base of the context. A first byte is kept with its marker number for the
  // connection's next row. The split register holds it for a row that follows its own connection. For a run that
  // reads its context afresh it comes from the framing half, where the tracker keeps it in the CRC field while the
  // connection hunts, because that field is idle then and pointers are read only then.
  localparam int SPARE_HUNTING = 26;              // framing_ctx_t spare bit set while hunting

  logic          split_valid;
  logic [7:0]    split_high;
  logic [22:0]   split_marker;                   // marker sequence bits 31:9
  /* verilator lint_off UNUSEDSIGNAL */
  logic [66:0]   previous_row;
  logic [66:0]   target_sum;
  logic [66:0]   leading_sum;
  logic [31:0]   marker_target;
  /* verilator lint_on UNUSEDSIGNAL */

  assign previous_row = prefix_add({39'd0, s1_row.rseq}, {39'd0, 27'h7FFFFFF}, 1'b0);

  // marker sequence bits 31:16 less one, for either row
  logic [15:0]   rseq_high_less;
  logic [15:0]   previous_high_less;

  assign rseq_high_less = 16'(s1_row.rseq[26:11] - 16'd1);
  assign previous_high_less = 16'(previous_row[26:11] - 16'd1);

  // The tracker leaves the marker fields of an INSTALL or REMOVE command to this stage, which decodes the command
  // from its own flops. The lane logic above runs for rows only.
  logic          s1_install;
  logic          s1_remove;

  assign s1_install = (s1_row.cmd == CMD_INSTALL);
  assign s1_remove = (s1_row.cmd == CMD_REMOVE);

  // THIRD STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      s2v <= 1'b0;
    end else if (!s2v || s2_move) begin
      s2v <= s1_move;
    end
  end

  logic [8:0]    s2_marker_base_next;
  logic [4:0]    s2_high_lane;                  // copy of the marker lane for the high pointer byte
  logic [4:0]    s2_low_lane;                   // copy for the low pointer byte
  logic [15:0]   s2_rseq_high_less;
  logic [15:0]   s2_previous_high_less;

  assign s2_marker_base_next = s1_install ? s1_row.data[10:2] : (s1_marker_base & {9{!s1_remove}});

  // The pointer byte selects have lane copies of their own, so the marker base flops keep their other loads. The
  // three blocks are kept, because synthesis merges flops with the same input.
  (* keep *)
  always_ff @(posedge s2_clk) begin
    s2_marker_base <= s2_marker_base_next;
  end

  (* keep *)
  always_ff @(posedge s2_clk) begin
    s2_high_lane <= s2_marker_base_next[4:0];
  end

  (* keep *)
  always_ff @(posedge s2_clk) begin
    s2_low_lane <= s2_marker_base_next[4:0];
  end

  always_ff @(posedge s2_clk) begin
    s2_row <= s1_row;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_fresh <= s1_fresh;
    s2_outside <= s1_outside;
    s2_ctx <= s1_ctx;
    s2_candidate <= s1_candidate;
    s2_markers_on <= s1_install ? s1_row.data[0] : (s1_markers_on && !s1_remove);
    s2_rseq_high_less <= rseq_high_less;
    s2_previous_high_less <= previous_high_less;
    s2_mk_rel <= mk_rel;
    s2_mk_len <= mk_len;
    s2_count <= count;
    s2_any <= (s1_present != 6'd0);
    s2_previous_rseq <= previous_row[26:0];
    s2_marker_starts <= marker_starts;
    s2_marker_tail <= marker_tail;
  end

  // POINTER BYTES
  /* verilator lint_off UNUSEDSIGNAL */
  framing_ctx_t  s2_fctx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          s2_owning;
  logic          kept_valid;
  logic [7:0]    kept_high;
  logic [22:0]   kept_marker;
  logic [4:0]    s2_lane;
  logic [31:0]   marker_seq;
  logic          high_here;
  logic          low_here;
  logic          high_from_pending;
  logic          ptr_valid;
  logic          keep_high;
  logic [7:0]    high_byte;
  logic [15:0]   ptr;

  assign s2_fctx = framing_ctx_t'(s2_ctx);
  assign s2_owning = !s2_outside
                     && ((s2_row.cmd == CMD_ROW) || (s2_row.cmd == CMD_INSTALL) || (s2_row.cmd == CMD_REMOVE)
                         || (s2_row.cmd == CMD_RESYNC));
  assign s2_lane = s2_marker_base[4:0];
  assign marker_seq = {s2_marker_starts ? s2_row.rseq : s2_previous_rseq, s2_lane};

  // The pointer lanes are the marker lane plus 2 and 3. The mask and the bytes are rotated by wiring, so the
  // marker lane selects them directly and no sum stands in front of the selects.
  logic [31:0]   high_mask;
  logic [31:0]   low_mask;
  logic [7:0]    high_bytes [32];
  logic [7:0]    low_bytes [32];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      high_mask[lane] = s2_row.mask[(lane + 2) % 32];
      low_mask[lane] = s2_row.mask[(lane + 3) % 32];
      high_bytes[lane] = s2_row.data[8*((lane + 2) % 32) +: 8];
      low_bytes[lane] = s2_row.data[8*((lane + 3) % 32) +: 8];
    end
  end

  always_comb begin
    if (s2_marker_starts) begin
      high_here = (s2_high_lane <= 5'd29) && high_mask[s2_high_lane];
      low_here = (s2_low_lane <= 5'd28) && low_mask[s2_low_lane];
    end else begin
      high_here = s2_marker_tail && (s2_high_lane >= 5'd30) && high_mask[s2_high_lane];
      low_here = s2_marker_tail && low_mask[s2_low_lane];
    end
    high_from_pending = kept_valid && (kept_marker == marker_seq[31:9]);
    ptr_valid = low_here && (high_here || high_from_pending);
    keep_high = high_here && !low_here;
  end

  // first byte kept for this row: from the context for a fresh run, else from the split register
  always_comb begin
    if (s2_fresh) begin
      kept_valid = s2_fctx.spare[SPARE_HUNTING] && s2_fctx.crc[31];
      kept_high = s2_fctx.crc[30:23];
      kept_marker = s2_fctx.crc[22:0];
    end else begin
      kept_valid = split_valid;
      kept_high = split_high;
      kept_marker = split_marker;
    end
  end

  assign high_byte = high_bytes[s2_high_lane];
  assign ptr = {high_here ? high_byte : kept_high, low_bytes[s2_low_lane]};

  // The pointer is 16 bits, so only the low half is subtracted, and its borrow chooses the upper half or the upper
  // half minus one. The second is registered a cycle ahead for both rows, because synthesis otherwise folds the
  // select into a decrement that ripples behind the borrow.
  logic [15:0]   marker_seq_high_less;
  logic          leading_marker;
  logic [31:0]   length_target;
  logic [31:0]   leading_target;

  assign marker_seq_high_less = s2_marker_starts ? s2_rseq_high_less : s2_previous_high_less;
  assign target_sum = prefix_add({50'd0, marker_seq[15:0]}, {50'h3FFFFFFFFFFFF, ~ptr}, 1'b1);
  assign length_target = {target_sum[16] ? marker_seq_high_less : marker_seq[31:16], target_sum[15:0]};

  // A pointer of 508 modulo 512 names a length field right behind a marker, which then starts the FPDU, so the
  // target is m - p - 4. Its low nine bits equal those of m, and bits 15:9 are summed beside the full sum so that
  // the pointer's low bits select between the two after both adders.
  assign leading_marker = (ptr[8:0] == 9'd508);
  assign leading_sum = prefix_add({59'd0, marker_seq[15:9]}, {{59{1'b1}}, ~ptr[15:9]}, 1'b0);
  assign leading_target = {leading_sum[7] ? marker_seq_high_less : marker_seq[31:16], leading_sum[6:0],
                           marker_seq[8:0]};
  assign marker_target = leading_marker ? leading_target : length_target;

  // SPLIT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      split_high <= 8'd0;
      split_marker <= 23'd0;
    end else if (s2_move && s2_owning) begin
      split_valid <= keep_high;
      if (keep_high) begin
        split_high <= high_byte;
        split_marker <= marker_seq[31:9];
      end
    end
  end

  // ROTATE TO THE FIRST LANE
  // The row is rotated in the second stage and the result loads with the third stage. Rotated behind s2_first, the
  // 32-to-1 selects and the load tree of the five lane flops stood in front of the packing and the joined byte.
  logic [255:0]  rot_next;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      rot_next[8*k +: 8] = s1_row.data[8*(5'(k) + s1_first) +: 8];
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_rot <= rot_next;
  end

  // MARKER MASK
  // The mask is a window of up to four lanes from a decoder, cut to the lanes of the row. It is formed here from the
  // registered marker base, because its decoder loaded the late marker base of the second stage, which also feeds
  // the byte count. A window that misses the row is cut to nothing by the row lanes, and the start and tail cases
  // exclude each other, so the mask needs neither the row test nor the lane differences.
  logic [31:0]   s2_marker_mask;

  always_comb begin
    logic [31:0] at_lane;
    logic [31:0] start_window;
    logic [31:0] lanes;
    at_lane = 32'd1 << s2_lane;
    for (int lane = 0; lane < 32; lane++) begin
      start_window[lane] = at_lane[lane] || ((lane >= 1) && at_lane[(lane + 31) % 32])
                           || ((lane >= 2) && at_lane[(lane + 30) % 32]) || ((lane >= 3) && at_lane[(lane + 29) % 32]);
      lanes[lane] = s2_any && (5'(lane) >= s2_first) && (5'(lane) <= s2_last);
    end
    s2_marker_mask = ({32{s2_marker_starts}} & start_window & lanes)
                     | ({32{s2_marker_tail}} & {29'd0, s2_lane == 5'd31, s2_lane >= 5'd30, 1'b1} & lanes);
  end

  // PACK MARKER-FREE BYTES
  // The bytes from the marker on move down by the marker length, in three steps of 1, 2 and 4 lanes.
  function automatic logic [255:0] pack(input logic [255:0] bytes, input logic [5:0] rel, input logic [2:0] len);
    logic [255:0] packed_bytes;
    logic [255:0] moved;
    packed_bytes = bytes;
    for (int level = 0; level < 3; level++) begin
      moved = packed_bytes;
      for (int k = 0; k < 32; k++) begin
        if (len[level] && (6'(k) >= rel)) begin
          moved[8*k +: 8] = (k + (1 << level) < 32) ? packed_bytes[8*(k + (1 << level)) +: 8] : 8'd0;
        end
      end
      packed_bytes = moved;
    end
    return packed_bytes;
  endfunction

  logic [255:0]  cbyte;

  assign cbyte = pack(s2_rot, s2_mk_rel, s2_mk_len);
  assign s2_first_byte = cbyte[7:0];

  // NEXT ROW'S FIRST BYTE
  // The first byte of the row behind, when it continues the same run, is stored behind the row's own bytes, so that
  // an FPDU length split over the two rows is read in one tracker pass. A row behind that a marker can reach is not
  // joined, because its marker lanes wait for the late marker base. It belongs to the same registration as the row
  // ahead, so the marker fields of the third stage hold for it.
  logic [7:0]    s1_first_byte;
  logic          s1_joins;
  logic [255:0]  joined_cbyte;

  assign s1_first_byte = s1_row.data[8*s1_first +: 8];
  assign s1_joins = s1v && (s1_row.cmd == CMD_ROW) && !s1_row.sos && (s1_present != 6'd0)
                    && (s2_row.cmd == CMD_ROW) && !s2_row.eos && (s1_row.conn == s2_row.conn)
                    && (!s2_markers_on || ((s1_row.rseq[3:0] != s2_marker_base[8:5])
                                           && (s1_row.rseq[3:0] != 4'(s2_marker_base[8:5] + 4'd1))));

  // A select for each lane, as in the tracker, since a part-select written at a variable offset was lost in the
  // Verilog that Yosys writes for the mutation test.
  always_comb begin
    for (int lane = 0; lane < 32; lane++)
      joined_cbyte[8*lane +: 8] = (!s2_count[5] && s2_count[4:0] == 5'(lane)) ? s1_first_byte : cbyte[8*lane +: 8];
  end

  // OUTPUT REGISTER
  // The valid has a copy for the tracker's compares of the next cycle, which select on it last. Both blocks are
  // kept, because synthesis merges flops with the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (r2_free) begin
      out_valid <= s2_move;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_copy <= 1'b0;
    end else if (r2_free) begin
      out_valid_copy <= s2_move;
    end
  end

  always_ff @(posedge out_clk) begin
    out_cmd <= s2_row.cmd;
    out_conn <= s2_row.conn;
    out_rseq <= s2_row.rseq;
    out_sos <= s2_row.sos;
    out_eos <= s2_row.eos;
    out_replay <= s2_row.replay;
    out_hunt <= s2_row.hunt;
    out_timestamp <= s2_row.timestamp;
    out_data <= s2_row.data;
    out_fresh <= s2_fresh;
    out_ctx <= s2_ctx;
    out_candidate <= s2_candidate;
    out_markers_on <= s2_markers_on;
    out_marker_base <= s2_marker_base;
    out_count <= s2_count;
    out_cbyte <= joined_cbyte;
    out_join <= s1_joins;
    out_room <= 6'(s2_count + {5'd0, s1_joins});
    out_tail <= s1_first_byte;
    out_first_lane <= s2_first;
    out_last_lane <= s2_last;
    out_mk_rel <= s2_mk_rel;
    out_mk_len <= s2_mk_len;
    out_marker_mask <= s2_marker_mask;
    out_ptr_valid <= ptr_valid;
    out_marker_seq <= marker_seq;
    out_marker_target <= marker_target;
    out_split_valid <= keep_high;
    out_split_high <= high_byte;
  end

endmodule
