// Checks the CRC-32C of every FPDU, including its markers, beside the boundary tracker.
module crc32c_check
  import taconite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         pass_valid,
  input  framer_cmd_t  pass_cmd,
  input  logic         pass_fresh,
  input  logic         pass_outside,
  input  logic [31:0]  snapshot_crc,              // context of a fresh run
  input  logic [23:0]  snapshot_field,
  input  logic         snapshot_field_marker,
  input  logic [255:0] pass_data,
  input  logic [5:0]   pass_mk_rel,
  input  logic [2:0]   pass_mk_len,
  input  logic [31:0]  pass_marker_mask,
  input  logic [4:0]   pass_first_lane,
  input  logic [6:0]   pass_after_marker,         // pass_first_lane + pass_mk_rel
  input  logic [4:0]   pass_last_lane,
  input  logic         pass_row_done,
  input  logic         pass_end_valid,
  input  logic [5:0]   pass_end_pos,
  input  logic         pass_end_here,
  input  logic [4:0]   pass_end_lo_lane,
  input  logic [6:0]   pass_end_field_lo,         // lane of the first CRC field byte, two's complement
  input  logic         pass_open_valid,
  input  logic         pass_open_here,
  input  logic [4:0]   pass_open_lo_lane,
  input  logic [6:0]   pass_open_field_lo,
  input  logic         pass_field_row_valid,      // open field by the FPDU length read in the row
  input  logic         pass_field_row_past,       // and past the marker
  input  logic [8:0]   pass_field_row_lane,       // its first lane when not past the marker
  input  logic [8:0]   pass_field_row_lane_past,  // and when past it
  input  logic         pass_field_held_valid,     // open field by the held count
  input  logic [8:0]   pass_field_held_lane,      // its first lane, two's complement

  output logic         verdict_ok,                // pass four cycles back: CRC of the FPDU that ended there
  output logic [31:0]  state_crc,                 // pass two cycles back: running CRC after it
  output logic [23:0]  state_field,               // CRC field bytes of the open FPDU seen so far
  output logic         state_field_marker         // a marker lies in the open FPDU's CRC field
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  // CRC ARITHMETIC
  // The serial forms are used only to build constant columns at elaboration. The logic itself is the XOR of the
  // columns of the set input bits, so that synthesis sees flat XOR trees instead of a chain of bit steps.
  function automatic logic [31:0] advance(input logic [31:0] value, input int bytes);
    logic [31:0] state;
    state = value;
    for (int step = 0; step < 8 * bytes; step++) begin
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return state;
  endfunction

  // bits of the byte in a lane that feed one bit of the CRC of a 32-byte row
  function automatic logic [7:0] lane_subset(input int lane, input logic [4:0] out_bit);
    logic [7:0] subset;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [31:0] column;
      column = advance(32'(1) << bit_index, 32 - lane);
      subset[bit_index] = column[out_bit];
    end
    return subset;
  endfunction

  // columns of each state bit after 2^k zero bytes
  logic [5:0][31:0][31:0] advance_column;

  for (genvar power = 0; power < 6; power++) begin : g_power
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam logic [31:0] COLUMN = advance(32'(1) << bit_index, 1 << power);
      assign advance_column[power][bit_index] = COLUMN;
    end
  end

  // three zero bytes, so that stage 3 takes its two low shift bits as one select of four sums
  logic [31:0][31:0] advance_three_column;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_three
    localparam logic [31:0] COLUMN = advance(32'(1) << bit_index, 3);
    assign advance_three_column[bit_index] = COLUMN;
  end

  // transposed, so that each output bit is one XOR reduction, which synthesis builds as a balanced tree
  logic [5:0][31:0][31:0] advance_row;
  logic [31:0][31:0] advance_three_row;

  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_three_row
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_three_bit
      assign advance_three_row[out_bit][bit_index] = advance_three_column[bit_index][out_bit];
    end
  end

  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_row
    for (genvar power = 0; power < 6; power++) begin : g_power_row
      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_power_bit
        assign advance_row[power][out_bit][bit_index] = advance_column[power][bit_index][out_bit];
      end
    end
  end

  function automatic logic [31:0] zero_bytes(input logic [31:0] value, input logic [31:0][31:0] rows);
    logic [31:0] sum;
    for (int out_bit = 0; out_bit < 32; out_bit++) begin
      sum[out_bit] = ^(value & rows[out_bit]);
    end
    return sum;
  endfunction

  // initial register value placed before lane i of a 32-byte block
  logic [31:0] init_at [32];
  for (genvar lane = 0; lane < 32; lane++) begin : g_init
    localparam logic [31:0] INIT_AT = advance(32'hFFFFFFFF, 32 - lane);
    assign init_at[lane] = INIT_AT;
  end

  // FIELD LANES
  // Each piece's CRC field is turned into its first lane once per pass, so that no lane needs its own marker-free
  // index. Marker lanes share the index of the byte after the marker, as the field rule expects. A field runs to the
  // end of its piece: the end piece stops at the FPDU end, and the open FPDU ends after the row. The end field comes
  // as a lane. The open field comes as a lane for each of its sources, and no lane lies in it when none is valid.
  logic signed [8:0] end_field_first;
  logic [6:0]   after_marker;                   // first lane after the marker
  logic [1:0]   end_slot_base;
  logic [1:0]   end_slot_after;
  logic [1:0]   open_slot_base;
  logic [1:0]   open_slot_after;
  logic         marker_behind_end_field;        // the marker lies at or after the end field's first lane

  assign end_field_first = 9'(signed'(pass_end_field_lo));
  assign after_marker = pass_after_marker;
  assign marker_behind_end_field = ($signed({2'd0, after_marker}) >= end_field_first);
  assign end_slot_base = pass_end_field_lo[1:0];
  assign end_slot_after = 2'(end_slot_base + (marker_behind_end_field ? pass_mk_len[1:0] : 2'd0));
  assign open_slot_base = 2'(pass_first_lane[1:0] + pass_open_field_lo[1:0]);
  assign open_slot_after = 2'(open_slot_base + pass_mk_len[1:0]);

  // STAGE 1: LANE MASKS AND PARTIAL SUMS
  logic [31:0]  end_lanes;
  logic [31:0]  open_lanes;
  logic [31:0]  end_field;
  logic [31:0]  open_field;
  logic [31:0]  end_sum_span;                  // without pass_end_valid, which gates the sum after the XOR tree
  logic [31:0]  open_sum_span;                 // without pass_open_valid, likewise

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic signed [8:0] lane_signed;
      logic              end_span;
      logic              open_span;
      lane_signed = $signed(9'(lane));
      end_span = (5'(lane) >= (pass_end_here ? pass_end_lo_lane : pass_first_lane)) && (6'(lane) < pass_end_pos);
      open_span = (5'(lane) >= pass_open_lo_lane) && (5'(lane) <= pass_last_lane);
      end_lanes[lane] = pass_end_valid && end_span;
      open_lanes[lane] = pass_open_valid && open_span;
      end_field[lane] = (lane_signed >= end_field_first);
      open_field[lane] = (pass_field_row_valid && !pass_field_row_past && (lane_signed >= $signed(pass_field_row_lane)))
                         || (pass_field_row_valid && pass_field_row_past
                             && (lane_signed >= $signed(pass_field_row_lane_past)))
                         || (pass_field_held_valid && (lane_signed >= $signed(pass_field_held_lane)));
      end_sum_span[lane] = end_span && !end_field[lane];
      open_sum_span[lane] = open_span && !open_field[lane];
    end
  end

  // LANE TERMS
  // The CRC of a row is the XOR of one 32-bit term per lane, so both pieces share the terms and only select
  // them. Each term bit is a parity of its lane byte, taken as the parity of a low and of a high nibble subset.
  logic [31:0][31:0] lane_term;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [15:0] low_parity;
    logic [15:0] high_parity;

    for (genvar subset = 0; subset < 16; subset++) begin : g_subset
      assign low_parity[subset] = ^(pass_data[8*lane +: 4] & 4'(subset));
      assign high_parity[subset] = ^(pass_data[8*lane+4 +: 4] & 4'(subset));
    end

    for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_term
      localparam logic [7:0] SUBSET = lane_subset(lane, out_bit);
      assign lane_term[lane][out_bit] = low_parity[SUBSET[3:0]] ^ high_parity[SUBSET[7:4]];
    end
  end

  function automatic logic [31:0] lane_sum(input logic [31:0][31:0] terms, input logic [31:0] take);
    logic [31:0] sum;
    sum = 32'd0;
    for (int lane = 0; lane < 32; lane++) begin
      sum = sum ^ (take[lane] ? terms[lane] : 32'd0);
    end
    return sum;
  endfunction

  // CRC field bytes met in this row
  // Each field slot is met in one lane at most, so the bytes are gathered with OR trees.
  logic [31:0]  end_bytes;
  logic [3:0]   end_bytes_valid;
  logic [2:0]   end_markers;
  logic [31:0]  open_bytes;
  logic [3:0]   open_bytes_valid;
  logic [2:0]   open_markers;

  // The marker lanes of a row are contiguous and share one marker-free index, so their count in a piece is an
  // overlap of two lane ranges
  function automatic logic [2:0] overlap(input logic [5:0] first_a, input logic [5:0] last_a,
                                         input logic [5:0] first_b, input logic [5:0] last_b);
    logic [5:0] low;
    logic [5:0] high;
    low = (first_a > first_b) ? first_a : first_b;
    high = (last_a < last_b) ? last_a : last_b;
    return (low <= high) ? 3'(high - low + 6'd1) : 3'd0;
  endfunction

  logic [5:0]   marker_first;
  logic [5:0]   marker_last;
  logic         marker_in_end_field;
  logic         marker_in_open_field;

  assign marker_first = {1'b0, after_marker[4:0]};
  assign marker_last = 6'(marker_first + {3'd0, pass_mk_len} - 6'd1);
  assign marker_in_end_field = (pass_mk_len != 3'd0) && marker_behind_end_field && (after_marker < 7'(pass_end_pos));
  assign marker_in_open_field = (pass_mk_len != 3'd0) && (7'({1'b0, pass_mk_rel} - pass_open_field_lo) < 7'd4);

  // The field bytes of a piece lie in four lanes at most, one of each residue modulo 4, because the only marker
  // that can lie between two of them in a row is whole. The bytes are gathered for each residue first, and each
  // residue then goes to its slot, instead of every lane going to every slot.
  always_comb begin
    logic [3:0][7:0] end_residue_byte;
    logic [3:0][7:0] open_residue_byte;
    logic [3:0]      end_residue_taken;
    logic [3:0]      open_residue_taken;
    logic [3:0]      end_residue_after;
    logic [3:0]      open_residue_after;
    end_residue_byte = '0;
    open_residue_byte = '0;
    end_residue_taken = '0;
    open_residue_taken = '0;
    end_residue_after = '0;
    open_residue_after = '0;
    for (int lane = 0; lane < 32; lane++) begin
      logic end_take;
      logic open_take;
      logic after;
      after = (7'(lane) >= after_marker);
      end_take = end_lanes[lane] && end_field[lane] && !pass_marker_mask[lane];
      open_take = open_lanes[lane] && open_field[lane] && !pass_marker_mask[lane];
      end_residue_byte[lane % 4] = end_residue_byte[lane % 4] | (pass_data[8*lane +: 8] & {8{end_take}});
      open_residue_byte[lane % 4] = open_residue_byte[lane % 4] | (pass_data[8*lane +: 8] & {8{open_take}});
      end_residue_taken[lane % 4] = end_residue_taken[lane % 4] | end_take;
      open_residue_taken[lane % 4] = open_residue_taken[lane % 4] | open_take;
      end_residue_after[lane % 4] = end_residue_after[lane % 4] | (end_take && after);
      open_residue_after[lane % 4] = open_residue_after[lane % 4] | (open_take && after);
    end

    end_bytes = 32'd0;
    end_bytes_valid = 4'd0;
    open_bytes = 32'd0;
    open_bytes_valid = 4'd0;
    for (int residue = 0; residue < 4; residue++) begin
      logic [1:0] end_index;
      logic [1:0] open_index;
      end_index = 2'(2'(residue) - (end_residue_after[residue] ? end_slot_after : end_slot_base));
      open_index = 2'(2'(residue) - (open_residue_after[residue] ? open_slot_after : open_slot_base));
      for (int slot = 0; slot < 4; slot++) begin
        if (end_residue_taken[residue] && (end_index == 2'(slot))) begin
          end_bytes[8*(3-slot) +: 8] = end_bytes[8*(3-slot) +: 8] | end_residue_byte[residue];
          end_bytes_valid[slot] = 1'b1;
        end
        if (open_residue_taken[residue] && (open_index == 2'(slot))) begin
          open_bytes[8*(3-slot) +: 8] = open_bytes[8*(3-slot) +: 8] | open_residue_byte[residue];
          open_bytes_valid[slot] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    end_markers = (pass_end_valid && marker_in_end_field)
                  ? overlap(marker_first, marker_last, {1'b0, pass_end_here ? pass_end_lo_lane : pass_first_lane},
                            6'(pass_end_pos - 6'd1))
                  : 3'd0;
    open_markers = (pass_open_valid && marker_in_open_field)
                   ? overlap(marker_first, marker_last, {1'b0, pass_open_lo_lane}, {1'b0, pass_last_lane})
                   : 3'd0;
  end

  logic         c1_valid;
  logic         c1_fresh;
  logic         c1_fresh_field;                 // copies, so the wide selects of stage 2 start from their own flop
  logic         c1_fresh_shift;
  logic         c1_command;
  logic [31:0]  c1_snapshot_crc;
  logic [23:0]  c1_snapshot_field;
  logic         c1_snapshot_marker;
  logic [31:0]  c1_end_row;
  logic [31:0]  c1_open_row;
  logic         c1_row_done;
  logic [5:0]   c1_end_pos;
  logic         c1_end_here;
  logic [4:0]   c1_end_lo;
  logic         c1_open_valid;
  logic         c1_open_here;
  logic [4:0]   c1_open_lo;
  logic [4:0]   c1_last_lane;
  logic [31:0]  c1_end_bytes;
  logic [3:0]   c1_end_bytes_valid;
  logic [2:0]   c1_end_markers;
  logic [31:0]  c1_open_bytes;
  logic [3:0]   c1_open_bytes_valid;
  logic [2:0]   c1_open_markers;

  // Region, answer and outside command passes leave the running state as it is, and only a pass with an FPDU end has its verdict
  // read, so these three flops can drop the other passes. That keeps them apart from the record builder's copies of
  // the same pass bits, which synthesis would otherwise merge into one flop placed between the two units.
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= pass_valid && (pass_cmd != CMD_REGION) && (pass_cmd != CMD_ANSWER) && !pass_outside;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    c1_fresh_field <= pass_valid && pass_fresh;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    c1_fresh_shift <= pass_valid && pass_fresh;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    c1_fresh <= pass_valid && pass_fresh;
  end

  always_ff @(posedge clk) begin
    c1_command <= (pass_cmd != CMD_ROW);
    c1_snapshot_crc <= snapshot_crc;
    c1_snapshot_field <= snapshot_field;
    c1_snapshot_marker <= snapshot_field_marker;
    c1_end_row <= lane_sum(lane_term, end_sum_span) & {32{pass_end_valid}};
    c1_open_row <= lane_sum(lane_term, open_sum_span) & {32{pass_open_valid}};
    c1_row_done <= pass_row_done;
    c1_end_pos <= pass_end_valid ? pass_end_pos : 6'd0;
    c1_end_here <= pass_end_here;
    c1_end_lo <= pass_end_lo_lane;
    c1_open_valid <= pass_open_valid;
    c1_open_here <= pass_open_here;
    c1_open_lo <= pass_open_lo_lane;
    c1_last_lane <= pass_last_lane;
    c1_end_bytes <= end_bytes;
    c1_end_bytes_valid <= end_bytes_valid;
    c1_end_markers <= end_markers;
    c1_open_bytes <= open_bytes;
    c1_open_bytes_valid <= open_bytes_valid;
    c1_open_markers <= open_markers;
  end

  // STAGE 2: RUNNING STATE
  logic [31:0]  running;
  logic [31:0]  field_seen;                     // the last byte is needed when an FPDU ends with its row
  logic [2:0]   field_markers;
  logic [31:0]  running_in;
  logic [31:0]  field_in;
  logic [2:0]   markers_in;

  always_comb begin
    running_in = c1_fresh ? c1_snapshot_crc : running;
    field_in = c1_fresh_field ? {c1_snapshot_field, 8'd0} : field_seen;
    markers_in = c1_fresh ? (c1_snapshot_marker ? 3'd4 : 3'd0) : field_markers;
  end

  // A CRC field and the marker inside it span 8 bytes at most, so they hold one marker. A run that ends inside that
  // marker saves only that the field holds one, which restores as 4 bytes, so the sum is capped at 4 to avoid
  // counting the rest of the marker twice in the next run.
  function automatic logic [2:0] field_marker_bytes(input logic [2:0] in_row, input logic [2:0] in_earlier_rows);
    logic [3:0] total;
    total = {1'b0, in_row} + {1'b0, in_earlier_rows};
    return (total > 4'd4) ? 3'd4 : total[2:0];
  endfunction

  // The marker bytes of the end field are summed for both sources of the earlier rows, and the fresh flag chooses.
  logic [2:0]   end_marker_bytes;

  always_comb begin
    logic [2:0] if_fresh;
    logic [2:0] if_running;
    if_fresh = field_marker_bytes(c1_end_markers, (c1_end_here || !c1_snapshot_marker) ? 3'd0 : 3'd4);
    if_running = field_marker_bytes(c1_end_markers, c1_end_here ? 3'd0 : field_markers);
    end_marker_bytes = c1_fresh_shift ? if_fresh : if_running;
  end

  logic [31:0]  end_sum;
  logic [31:0]  received;
  logic [5:0]   shift;
  logic [31:0]  open_sum;
  logic [31:0]  open_next;
  logic [31:0]  open_field_next;
  logic [2:0]   open_markers_next;

  always_comb begin
    logic [31:0] earlier;
    earlier = field_in;
    end_sum = (c1_end_here ? init_at[c1_end_lo] : running_in) ^ c1_end_row;
    for (int index = 0; index < 4; index++) begin
      received[8*(3-index) +: 8] = c1_end_bytes_valid[index] ? c1_end_bytes[8*(3-index) +: 8]
                                   : (c1_end_here ? 8'd0 : earlier[8*(3-index) +: 8]);
    end
    shift = 6'(6'd36 - c1_end_pos + {3'd0, end_marker_bytes});

    open_sum = (c1_open_here ? init_at[c1_open_lo] : running_in) ^ c1_open_row;
    open_next = (c1_last_lane == 5'd31) ? zero_bytes(open_sum, advance_row[5]) : open_sum;
    for (int index = 0; index < 4; index++) begin
      open_field_next[8*(3-index) +: 8] = c1_open_bytes_valid[index] ? c1_open_bytes[8*(3-index) +: 8]
                                          : (c1_open_here ? 8'd0 : earlier[8*(3-index) +: 8]);
    end
    open_markers_next = field_marker_bytes(c1_open_markers, c1_open_here ? 3'd0 : markers_in);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 32'd0;
      field_seen <= 32'd0;
      field_markers <= 3'd0;
    end else if (c1_valid) begin
      if (c1_command) begin
        running <= running_in;
        field_seen <= field_in;
        field_markers <= markers_in;
      end else if (c1_row_done && c1_open_valid) begin
        running <= open_next;
        field_seen <= open_field_next;
        field_markers <= open_markers_next;
      end else if (c1_fresh) begin
        running <= running_in;
        field_seen <= field_in;
        field_markers <= markers_in;
      end
    end
  end

  assign state_crc = running;
  assign state_field = field_seen[31:8];
  assign state_field_marker = (field_markers != 3'd0);

  // STAGES 3 TO 5: SHIFT THE RECEIVED VALUE BY THE ZERO BYTES AFTER THE DATA
  logic [31:0]  g2_value;
  logic [5:2]   g2_shift;
  logic [31:0]  g2_sum;
  logic [31:0]  g3_value;
  logic [1:0]   g3_shift;
  logic [31:0]  g3_sum;
  logic [31:0]  g4_value;
  logic [31:0]  g4_sum;

  always_ff @(posedge clk) begin
    logic [31:0] value;
    value = received ^ 32'hFFFFFFFF;
    case (shift[1:0])
      2'd1: g2_value <= zero_bytes(value, advance_row[0]);
      2'd2: g2_value <= zero_bytes(value, advance_row[1]);
      2'd3: g2_value <= zero_bytes(value, advance_three_row);
      default: g2_value <= value;
    endcase
    g2_shift <= shift[5:2];
    g2_sum <= end_sum;
  end

  always_ff @(posedge clk) begin
    logic [31:0] value;
    value = g2_value;
    if (g2_shift[2]) begin
      value = zero_bytes(value, advance_row[2]);
    end
    if (g2_shift[3]) begin
      value = zero_bytes(value, advance_row[3]);
    end
    g3_value <= value;
    g3_shift <= g2_shift[5:4];
    g3_sum <= g2_sum;
  end

  always_ff @(posedge clk) begin
    logic [31:0] value;
    value = g3_value;
    if (g3_shift[0]) begin
      value = zero_bytes(value, advance_row[4]);
    end
    if (g3_shift[1]) begin
      value = zero_bytes(value, advance_row[5]);
    end
    g4_value <= value;
    g4_sum <= g3_sum;
  end

  assign verdict_ok = (g4_value == g4_sum);

endmodule
