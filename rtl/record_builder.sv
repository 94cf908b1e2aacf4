// Builds FPDU records and answers in stream order and writes them to the egress FIFO.
module record_builder
  import taconite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // tracker pass, one cycle after the tracker
  input  logic         pass_valid,
  input  framer_cmd_t  pass_cmd,
  input  logic [7:0]   pass_conn,
  input  logic         pass_fresh,
  input  logic         pass_outside,
  input  logic [127:0] pass_snapshot,
  input  logic [127:0] pass_data,
  input  logic [26:0]  pass_rseq,
  input  logic         pass_framing,
  input  logic         pass_synced,
  input  logic         pass_end_valid,
  input  logic [5:0]   pass_end_pos,
  input  logic         pass_end_candidate,
  input  logic [31:0]  pass_end_timestamp,
  input  logic         pass_end_replay,
  input  logic         pass_wb,
  input  logic [127:0] pass_ctx,

  // decoder, two cycles after the tracker
  input  logic         lookup_valid,
  input  logic         lookup_for_current,
  input  logic         end_tagged,
  input  logic         end_last,
  input  logic [3:0]   end_opcode,
  input  logic [15:0]  end_length,
  input  logic         end_lost,
  input  logic [4:0]   state_count,
  input  logic [15:0]  state_length,
  input  logic [3:0]   state_opcode,
  input  logic         state_tagged,
  input  logic         state_last,
  input  logic         state_lost,
  input  logic         state_pending,

  // CRC, three cycles after the tracker (verdict five)
  input  logic [31:0]  state_crc,
  input  logic [23:0]  state_field,
  input  logic         state_field_marker,
  input  logic         verdict_ok,

  // region lookup, five cycles after the tracker
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [8:0]   result_region,
  input  logic         result_bounds_ok,

  input  logic [7:0]   egress_free,
  output logic         egress_wr_valid,
  output logic [127:0] egress_wr_data,
  output logic         answer_retired,           // an answer was written or lost to a flush

  output logic [2:0]   status_group,
  input  logic [95:0]  status_values,            // counters 3g, 3g + 1 and 3g + 2

  output logic         wb_valid,
  output logic [7:0]   wb_conn,
  output logic [127:0] wb_ctx,

  output logic         event_fpdu,
  output logic         event_crc_error,
  output logic         event_region_miss,
  output logic         event_bounds_error,
  output logic         event_header_loss,
  output logic         event_record_dropped
);

  // ALIGNMENT
  typedef struct packed {
    logic          valid;
    framer_cmd_t   cmd;
    logic [7:0]    conn;
    logic          fresh;
    logic          outside;
    logic          snapshot_hit;
    logic          snapshot_bounds_ok;
    logic [8:0]    snapshot_region;
    logic [26:0]   rseq;
    logic          framing;
    logic          synced;
    logic          end_valid;
    logic [5:0]    end_pos;
    logic          end_candidate;
    logic [31:0]   end_timestamp;
    logic          end_replay;
    logic          wb;
    logic [127:0]  payload;                      // answer record, command context, or the tracker's context
  } pass_info_t;

  typedef struct packed {
    logic          lookup_valid;
    logic          lookup_for_current;
    logic          end_tagged;
    logic          end_last;
    logic [3:0]    end_opcode;
    logic [15:0]   end_length;
    logic          end_lost;
    logic [4:0]    state_count;
    logic [15:0]   state_length;
    logic [3:0]    state_opcode;
    logic          state_tagged;
    logic          state_last;
    logic          state_lost;
    logic          state_pending;
  } header_info_t;

  typedef struct packed {
    logic [31:0]   crc;
    logic [23:0]   field;
    logic          field_marker;
  } crc_info_t;

  /* verilator lint_off UNUSEDSIGNAL */
  framing_ctx_t  snapshot;
  /* verilator lint_on UNUSEDSIGNAL */
  pass_info_t    pass_in;
  header_info_t  header_in;
  crc_info_t     crc_in;
  pass_info_t    pass_line [4];
  header_info_t  header_line [3];
  crc_info_t     crc_line [2];

  assign snapshot = framing_ctx_t'(pass_snapshot);

  always_comb begin
    pass_in.valid = pass_valid;
    pass_in.cmd = pass_cmd;
    pass_in.conn = pass_conn;
    pass_in.fresh = pass_fresh;
    pass_in.outside = pass_outside;
    pass_in.snapshot_hit = snapshot.region_hit;
    pass_in.snapshot_bounds_ok = snapshot.bounds_ok;
    pass_in.snapshot_region = snapshot.region;
    pass_in.rseq = pass_rseq;
    pass_in.framing = pass_framing;
    pass_in.synced = pass_synced;
    pass_in.end_valid = pass_end_valid;
    pass_in.end_pos = pass_end_pos;
    pass_in.end_candidate = pass_end_candidate;
    pass_in.end_timestamp = pass_end_timestamp;
    pass_in.end_replay = pass_end_replay;
    pass_in.wb = pass_wb;
    pass_in.payload = ((pass_cmd == CMD_ANSWER) || (pass_cmd == CMD_INSTALL) || (pass_cmd == CMD_REMOVE)) ? pass_data
                                                                                                       : pass_ctx;
    header_in.lookup_valid = lookup_valid;
    header_in.lookup_for_current = lookup_for_current;
    header_in.end_tagged = end_tagged;
    header_in.end_last = end_last;
    header_in.end_opcode = end_opcode;
    header_in.end_length = end_length;
    header_in.end_lost = end_lost;
    header_in.state_count = state_count;
    header_in.state_length = state_length;
    header_in.state_opcode = state_opcode;
    header_in.state_tagged = state_tagged;
    header_in.state_last = state_last;
    header_in.state_lost = state_lost;
    header_in.state_pending = state_pending;
    crc_in.crc = state_crc;
    crc_in.field = state_field;
    crc_in.field_marker = state_field_marker;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        pass_line[stage].valid <= 1'b0;
      end
    end else begin
      pass_line[0].valid <= pass_in.valid;
      for (int stage = 1; stage < 4; stage++) begin
        pass_line[stage].valid <= pass_line[stage-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_line[0][$bits(pass_info_t)-2:0] <= pass_in[$bits(pass_info_t)-2:0];
    for (int stage = 1; stage < 4; stage++) begin
      pass_line[stage][$bits(pass_info_t)-2:0] <= pass_line[stage-1][$bits(pass_info_t)-2:0];
    end
    header_line[0] <= header_in;
    for (int stage = 1; stage < 3; stage++) begin
      header_line[stage] <= header_line[stage-1];
    end
    crc_line[0] <= crc_in;
    for (int stage = 1; stage < 2; stage++) begin
      crc_line[stage] <= crc_line[stage-1];
    end
  end

  pass_info_t    now;
  header_info_t  header;
  crc_info_t     crc;

  assign now = pass_line[3];
  assign header = header_line[2];
  assign crc = crc_line[1];

  // REGION OF THE OPEN FPDU
  logic          held_hit;
  logic          held_bounds_ok;
  logic [8:0]    held_region;
  logic          base_hit;
  logic          base_bounds_ok;
  logic [8:0]    base_region;
  logic          use_result;
  logic          record_hit;
  logic          record_bounds_ok;
  logic [8:0]    record_region;
  logic          next_hit;
  logic          next_bounds_ok;
  logic [8:0]    next_region;
  logic          is_row;
  logic          is_context;

  assign is_row = now.valid && (now.cmd == CMD_ROW);
  assign is_context = now.valid && ((now.cmd == CMD_INSTALL) || (now.cmd == CMD_REMOVE) || (now.cmd == CMD_RESYNC));

  always_comb begin
    base_hit = now.fresh ? now.snapshot_hit : held_hit;
    base_bounds_ok = now.fresh ? now.snapshot_bounds_ok : held_bounds_ok;
    base_region = now.fresh ? now.snapshot_region : held_region;
    use_result = header.lookup_valid && result_valid;
    record_hit = (use_result && header.lookup_for_current) ? result_hit : base_hit;
    record_bounds_ok = (use_result && header.lookup_for_current) ? result_bounds_ok : base_bounds_ok;
    record_region = (use_result && header.lookup_for_current) ? result_region : base_region;
    if (use_result && (!header.lookup_for_current || !now.end_valid)) begin
      next_hit = result_hit;
      next_bounds_ok = result_bounds_ok;
      next_region = result_region;
    end else if (now.end_valid || is_context) begin
      next_hit = is_context ? base_hit : 1'b0;
      next_bounds_ok = is_context ? base_bounds_ok : 1'b0;
      next_region = is_context ? base_region : 9'd0;
    end else begin
      next_hit = base_hit;
      next_bounds_ok = base_bounds_ok;
      next_region = base_region;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_hit <= 1'b0;
      held_bounds_ok <= 1'b0;
      held_region <= 9'd0;
    end else if (is_row || (is_context && !now.outside)) begin
      held_hit <= next_hit;
      held_bounds_ok <= next_bounds_ok;
      held_region <= next_region;
    end
  end

  // FPDU RECORD
  framing_ctx_t  tracker_ctx;
  logic          produce;
  logic          crc_on;
  logic          crc_good;
  logic          found;
  logic [31:0]   end_seq;
  logic [26:0]   rseq_next;                      // now.rseq + 1, formed a stage ahead
  logic [127:0]  fpdu_record;
  logic [127:0]  answer_record;

  assign tracker_ctx = framing_ctx_t'(now.payload);
  assign crc_on = tracker_ctx.crc_on;
  assign crc_good = crc_on && verdict_ok;
  assign produce = is_row && now.framing && now.end_valid && (now.synced || (now.end_candidate && verdict_ok));
  assign found = record_hit && header.end_tagged && !header.end_lost;
  // An FPDU end at lane 32 lies in the next row. The next row number is formed a stage ahead, so the record's end
  // sequence number needs no carry chain behind the delay line.
  always_ff @(posedge clk) begin
    rseq_next <= pass_line[2].rseq + 27'd1;
  end

  assign end_seq = {now.end_pos[5] ? rseq_next : now.rseq, now.end_pos[4:0]};

  always_comb begin
    fpdu_record = 128'd0;
    fpdu_record[127:124] = REC_FPDU;
    fpdu_record[122:115] = now.conn;
    fpdu_record[114:83] = end_seq;
    fpdu_record[82:67] = header.end_length;
    fpdu_record[66:63] = header.end_opcode;
    fpdu_record[62] = header.end_tagged;
    fpdu_record[61] = header.end_last;
    fpdu_record[60] = crc_on;
    fpdu_record[59] = crc_good;
    fpdu_record[58] = found;
    fpdu_record[57] = found && record_bounds_ok;
    fpdu_record[56] = header.end_lost;
    fpdu_record[55] = now.end_replay;
    fpdu_record[54:46] = found ? record_region : 9'd0;
    fpdu_record[31:0] = now.end_timestamp;
  end

  // bits 81 to 32 of an answer are 0 in both formats, so they are not carried down the delay line
  assign answer_record = {now.payload[127:82], 50'd0, now.payload[31:0]};

  // EGRESS WRITE
  logic          is_answer;
  logic          fpdu_room;
  logic          answer_room;
  logic          write_fpdu;
  logic          drop_fpdu;
  logic          write_answer;
  logic          drop_pending;

  // The write in the output register is not counted in egress_free yet. A flush sets egress_free to 0 with
  // such a write still there, so the room is compared against one more entry rather than subtracted.
  assign is_answer = now.valid && (now.cmd == CMD_ANSWER);
  assign fpdu_room = egress_wr_valid ? egress_free > 8'd9 : egress_free > 8'd8;
  assign answer_room = egress_wr_valid ? egress_free > 8'd1 : egress_free != 8'd0;
  assign write_fpdu = produce && fpdu_room;
  assign drop_fpdu = produce && !write_fpdu;
  assign write_answer = is_answer && answer_room;

  logic          status_write;
  logic [127:0]  record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_wr_valid <= 1'b0;
      answer_retired <= 1'b0;
      drop_pending <= 1'b0;
      status_write <= 1'b0;
    end else begin
      egress_wr_valid <= write_fpdu || write_answer;
      // An answer only finds no room while the egress FIFO is flushed, and its count is returned all the same.
      answer_retired <= is_answer;
      status_write <= write_answer && (now.payload[127:124] == REC_STATUS);
      if (write_fpdu || write_answer) begin
        drop_pending <= 1'b0;
      end else if (drop_fpdu) begin
        drop_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_q <= write_answer ? answer_record : fpdu_record;
    record_q[123] <= drop_pending;
    status_group <= now.payload[106:104];
  end

  // STATUS VALUES
  // The counters take each event one cycle after it, so a status answer reads them in the cycle of its egress write.
  // They then hold every event up to the cycle before the answer, which includes an FPDU record right ahead of it.
  assign egress_wr_data = status_write ? {record_q[127:96], status_values} : record_q;

  assign event_fpdu = produce;
  assign event_crc_error = produce && crc_on && !verdict_ok;
  assign event_region_miss = produce && header.end_tagged && !header.end_lost && !record_hit;
  assign event_bounds_error = produce && found && !record_bounds_ok;
  assign event_header_loss = produce && header.end_lost;
  assign event_record_dropped = drop_fpdu;

  // CONTEXT WRITE-BACK
  // registered, so that the write buffer takes it six cycles after the tracker pass
  framing_ctx_t  ctx;
  logic          is_command;

  // An INSTALL or REMOVE is written back as its own data, which holds no FPDU state.
  assign is_command = (now.cmd == CMD_INSTALL) || (now.cmd == CMD_REMOVE);

  always_comb begin
    ctx = tracker_ctx;
    if (!is_command) begin
      ctx.header_count = header.state_pending ? 5'd31 : header.state_count;
      ctx.ulpdu_len = header.state_length;
      ctx.opcode = header.state_opcode;
      ctx.is_tagged = header.state_tagged;
      ctx.last = header.state_last;
      ctx.header_lost = header.state_lost || tracker_ctx.header_lost;
      ctx.region_hit = next_hit;
      ctx.bounds_ok = next_bounds_ok;
      ctx.region = next_region;

      // while the connection hunts, the tracker's CRC field holds a split marker pointer
      if (!tracker_ctx.spare[26]) begin
        ctx.crc = crc.crc;
        ctx.spare[24] = crc.field_marker;
        ctx.spare[23:0] = crc.field;
      end
      if (now.end_candidate) begin
        ctx.synced = verdict_ok;
        if (!verdict_ok) begin
          ctx.remaining = 17'd0;
          ctx.header_count = 5'd0;
        end
      end
    end
  end

  // wb_valid clears from a kept flop copy of the reset, one cycle late, so that the reset tree ends at that flop. Its
  // input is low from the second reset cycle on, because the pass line valid bits are reset.
  logic          wb_clear;

  (* keep *)
  always_ff @(posedge clk) begin
    wb_clear <= rst;
  end

  always_ff @(posedge clk) begin
    if (wb_clear) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= now.valid && now.wb;
    end
  end

  always_ff @(posedge clk) begin
    wb_conn <= now.conn;
    wb_ctx <= ctx;
  end

endmodule
