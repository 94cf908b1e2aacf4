// Payload aligner that rotates payload beats onto sequence lanes and cuts them into rows.
module payload_aligner
  import taconite_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en = 1'b0,

  input  logic          beat_valid,
  input  payload_beat_t beat,
  output logic          beat_ready,

  output logic          row_valid,
  output aligned_row_t  row,
  input  logic          row_ready
);

  // TYPES
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  mask;                     // payload bytes of the beat, in beat lanes
    logic [4:0]   lane;                     // sequence lane of beat byte 0
    logic [26:0]  rseq;                     // row of the first payload byte
    logic         low_empty;                // every byte lies in the upper row
    logic         spill;                    // some bytes lie in the upper row
    logic         sos;
    logic         eos;
    logic         cut;
  } entry_t;

  // INPUT REGISTER
  // The parser's beat register waits while a last beat gives its second row, so no skid register is kept
  // here. beat_ready follows arow_ready and current_valid only.
  entry_t arriving;
  entry_t current;
  logic   current_valid;
  logic   consume;

  assign beat_ready = !current_valid || consume;

  always_comb begin
    arriving.data = beat.data;
    for (int j = 0; j < 32; j++) begin
      arriving.mask[j] = (5'(j) >= beat.first_byte) && (6'(j) < beat.end_byte);
    end
    arriving.lane = beat.seq[4:0] - beat.first_byte;
    arriving.rseq = beat.seq[31:5];
    arriving.low_empty = beat.seq[4:0] < beat.first_byte;
    arriving.spill = {1'b0, beat.end_byte} + {2'b00, arriving.lane} > 7'd32;
    arriving.sos = beat.sos;
    arriving.eos = beat.eos;
    arriving.cut = beat.cut;
  end

  always_ff @(posedge clk) begin
    if (rst)
      current_valid <= 1'b0;
    else if (beat_ready)
      current_valid <= beat_valid;
  end

  logic current_clk;

  // The register loads whenever it is ready, valid beat or not, so that the parser's beat_valid, which
  // waits on the reorder manager's desc_ready, reaches only current_valid and not the gate.
  clock_gate u_current_gate (
    .clk     (clk),
    .enable  (beat_ready),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= arriving;
  end

  // ROTATION
  logic [7:0]   lane_byte [6][32];
  logic         lane_mask [6][32];
  logic [255:0] rotated;
  logic [31:0]  rotated_mask;
  logic [31:0]  upper_lanes;                // lanes below the rotation hold bytes of the next row

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      lane_byte[0][j] = current.data[8*j +: 8];
      lane_mask[0][j] = current.mask[j];
    end
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (current.lane[level]) begin
          lane_byte[level + 1][j] = lane_byte[level][(j - (1 << level)) & 31];
          lane_mask[level + 1][j] = lane_mask[level][(j - (1 << level)) & 31];
        end else begin
          lane_byte[level + 1][j] = lane_byte[level][j];
          lane_mask[level + 1][j] = lane_mask[level][j];
        end
      end
    end
    for (int j = 0; j < 32; j++) begin
      rotated[8*j +: 8] = lane_byte[5][j];
      rotated_mask[j] = lane_mask[5][j];
      upper_lanes[j] = 5'(j) < current.lane;
    end
  end

  // ROW ASSEMBLY
  logic [255:0] hold_data;
  logic [31:0]  hold_mask;
  logic [26:0]  hold_rseq;
  logic         started;                  // a row of this segment has been sent
  logic         extra;                    // the upper row of the last beat is due
  logic         step;
  logic [31:0]  held_mask;
  logic [31:0]  low_mask;
  logic         lower_sent;
  aligned_row_t lower_row;
  aligned_row_t upper_row;

  // The row is formed from the input and hold registers without a register of its own, so the item in
  // the input register steps when its row is taken or when it gives no row.
  assign row_valid = current_valid && (extra || lower_sent);
  assign row = extra ? upper_row : lower_row;
  assign step = current_valid && (!row_valid || row_ready);
  assign consume = step && (extra || !(current.eos && current.spill));

  always_comb begin
    held_mask = current.sos ? 32'd0 : hold_mask;
    low_mask = rotated_mask & ~upper_lanes;
    lower_sent = !current.low_empty || (held_mask != 32'd0);

    lower_row.rseq = current.rseq;
    lower_row.mask = held_mask | low_mask;
    lower_row.sos = current.sos || !started;
    lower_row.eos = current.eos && !current.spill;
    lower_row.cut = current.eos && !current.spill && current.cut;
    for (int j = 0; j < 32; j++) begin
      lower_row.data[8*j +: 8] = upper_lanes[j] ? hold_data[8*j +: 8] : rotated[8*j +: 8];
    end

    upper_row.rseq = hold_rseq;
    upper_row.mask = hold_mask;
    upper_row.sos = !started;
    upper_row.eos = 1'b1;
    upper_row.cut = current.cut;
    upper_row.data = hold_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      extra <= 1'b0;
      started <= 1'b0;
    end else if (step) begin
      if (extra) begin
        extra <= 1'b0;
        started <= 1'b0;
      end else begin
        extra <= current.eos && current.spill;
        started <= (started && !current.sos) || lower_sent;
      end
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (step && !extra),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= rotated;
    hold_mask <= rotated_mask & upper_lanes;
    hold_rseq <= current.low_empty ? current.rseq : current.rseq + 27'd1;
  end

endmodule
