// Ingress FIFO from rx_clk to core_clk, 64 capture beats in six register files.
module ingress_fifo
  import taconite_pkg::*;
(
  input  logic          wclk,
  input  logic          wrst,
  input  logic          wr_valid,
  input  ingress_word_t wr_word,
  output logic [6:0]    wr_free,
  output logic          wr_enable,
  input  logic          overflow_pulse,
  input  logic          rclk,
  input  logic          rrst,
  output logic          rd_valid,
  output ingress_word_t rd_word,
  input  logic          rd_ready,
  output logic          rd_abort,
  output logic [6:0]    rd_used,
  output logic          overflow_event,
  input  logic          scan_en = 1'b0
);

  // GRAY CODE
  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [3:0] count_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_count(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // WRITE SIDE REGISTERS
  logic [6:0] write_pointer_q;
  logic [6:0] write_gray_q;                     // source of the write pointer crossing
  logic [3:0] overflow_count_q;
  logic [3:0] overflow_gray_q;                  // source of the overflow count crossing
  logic       write_running_q;
  logic       write_request_q;                  // flush request of the write side
  logic       write_ack_q;                      // flush acknowledge of the write side
  logic [6:0] write_free_q;

  // READ SIDE REGISTERS
  logic [6:0]   read_pointer_q;
  logic [6:0]   read_gray_q;                    // source of the read pointer crossing
  logic [3:0]   overflow_seen_q;
  logic         read_running_q;
  logic         read_request_q;
  logic         read_ack_q;
  logic         fetch_valid_q;                  // a read was issued last cycle
  logic         out_valid_q;
  logic [383:0] out_word_q;                     // core input register
  logic         skid_valid_q;
  logic [383:0] skid_word_q;
  logic         abort_q;
  logic [6:0]   read_used_q;                    // beats in the macros, as the read side sees them
  logic         overflow_event_q;

  // CROSSINGS
  logic [6:0] read_gray_sync;
  logic       read_request_sync;
  logic       read_ack_sync;
  logic [6:0] write_gray_sync;
  logic [3:0] overflow_gray_sync;
  logic       write_request_sync;
  logic       write_ack_sync;

  sync_cell #(.WIDTH(7)) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  sync_cell #(.WIDTH(2)) u_read_flush_sync (
    .clk (wclk),
    .d   ({read_request_q, read_ack_q}),
    .q   ({read_request_sync, read_ack_sync})
  );

  sync_cell #(.WIDTH(7)) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  sync_cell #(.WIDTH(4)) u_overflow_gray_sync (
    .clk (rclk),
    .d   (overflow_gray_q),
    .q   (overflow_gray_sync)
  );

  sync_cell #(.WIDTH(2)) u_write_flush_sync (
    .clk (rclk),
    .d   ({write_request_q, write_ack_q}),
    .q   ({write_request_sync, write_ack_sync})
  );

  // WRITE SIDE CONTROL
  logic [6:0] read_pointer_at_write;
  logic       read_side_flushing;
  logic       write_accept;
  logic       write_running_next;
  logic [6:0] write_pointer_next;
  logic [3:0] overflow_count_next;

  assign read_pointer_at_write = gray_to_binary(read_gray_sync);
  assign read_side_flushing = read_request_sync | read_ack_sync;
  assign write_accept = wr_valid & write_running_q;

  always_comb begin
    if (write_running_q)
      write_running_next = ~wrst & ~read_request_sync;
    else
      write_running_next = ~wrst & ~write_request_q & ~write_ack_q & ~read_side_flushing
                           & (read_pointer_at_write == 7'd0) & (write_pointer_q == 7'd0);
  end

  // Zero the pointers only while the read side is known to be flushing, because only then is it
  // deaf to a step that is not Gray. After our own reset the acknowledgement alone is enough.
  always_comb begin
    write_pointer_next = write_pointer_q;
    overflow_count_next = overflow_count_q;
    if (!write_running_q && (read_request_sync || (read_ack_sync && !wrst))) begin
      write_pointer_next = '0;
      overflow_count_next = '0;
    end else if (write_running_q) begin
      write_pointer_next = write_pointer_q + {6'd0, write_accept};
      overflow_count_next = overflow_count_q + {3'd0, overflow_pulse};
    end
  end

  // The capture input writes a beat in the cycle that it decides on it, and the pointers cross one cycle
  // later, so a beat reaches the core side when it did with the capture write register in place. The
  // core-side stall pattern, and with it the in-order latency, depends on that phase.
  always_ff @(posedge wclk) begin
    write_pointer_q <= write_pointer_next;
    write_gray_q <= binary_to_gray(write_pointer_q);
    overflow_count_q <= overflow_count_next;
    overflow_gray_q <= count_to_gray(overflow_count_q);
    write_running_q <= write_running_next;
    write_request_q <= wrst | (write_request_q & ~read_ack_sync);
    write_ack_q <= ~write_running_q & (read_request_sync | (write_ack_q & (read_pointer_at_write != 7'd0)));
    write_free_q <= write_running_next ? 7'd64 - (write_pointer_next - read_pointer_at_write) : 7'd0;
  end

  assign wr_enable = write_running_q;
  assign wr_free = write_free_q;

  // REGISTER FILES
  logic [383:0] write_bits;
  logic [383:0] fetch_bits;
  logic         read_enable;

  assign write_bits = wr_word;

  regfile_64x64 u_ram_0 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[63:0]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[63:0])
  );

  regfile_64x64 u_ram_1 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[127:64]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[127:64])
  );

  regfile_64x64 u_ram_2 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[191:128]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[191:128])
  );

  regfile_64x64 u_ram_3 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[255:192]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[255:192])
  );

  regfile_64x64 u_ram_4 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[319:256]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[319:256])
  );

  regfile_64x64 u_ram_5 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_bits[383:320]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (fetch_bits[383:320])
  );

  // READ SIDE CONTROL
  logic [6:0] write_pointer_at_read;
  logic [3:0] overflow_count_at_read;
  logic       write_side_flushing;
  logic       read_running_next;
  logic       available;
  logic       pop;
  logic [1:0] held_after_pop;
  logic       issue;

  assign write_pointer_at_read = gray_to_binary(write_gray_sync);
  assign overflow_count_at_read = gray_to_count(overflow_gray_sync);
  assign write_side_flushing = write_request_sync | write_ack_sync;

  always_comb begin
    if (read_running_q)
      read_running_next = ~rrst & ~write_request_sync;
    else
      read_running_next = ~rrst & ~read_request_q & ~read_ack_q & ~write_side_flushing
                          & (write_pointer_at_read == 7'd0) & (overflow_count_at_read == 4'd0)
                          & (read_pointer_q == 7'd0);
  end

  // The macro read is issued one cycle ahead of the core input register. A read is issued only
  // when the output and skid registers can hold its word whatever rd_ready does, so rd_ready
  // reaches no macro pin.
  assign available = read_pointer_q != write_pointer_at_read;
  assign read_enable = read_running_q & available;
  assign pop = out_valid_q & rd_ready;
  assign held_after_pop = {1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, fetch_valid_q} - {1'b0, pop};
  assign issue = read_enable & (held_after_pop < 2'd2);

  always_ff @(posedge rclk) begin
    if (!read_running_q && (write_request_sync || (write_ack_sync && !rrst))) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (issue) begin
      read_pointer_q <= read_pointer_q + 7'd1;
      read_gray_q <= binary_to_gray(read_pointer_q + 7'd1);
    end
  end

  always_ff @(posedge rclk) begin
    read_running_q <= read_running_next;
    read_request_q <= rrst | (read_request_q & ~write_ack_sync);
    read_ack_q <= ~read_running_q & (write_request_sync | (read_ack_q & (write_pointer_at_read != 7'd0)));
    abort_q <= read_running_q & ~read_running_next & ~rrst;
  end

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge rclk) begin
    if (!read_running_next) begin
      fetch_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue;
      if (!out_valid_q || pop) begin
        out_valid_q <= skid_valid_q | fetch_valid_q;
        skid_valid_q <= skid_valid_q & fetch_valid_q;
      end else begin
        skid_valid_q <= skid_valid_q | fetch_valid_q;
      end
    end
  end

  // Words are loaded only when one is moved, so the X that the macro gives after a cycle
  // without a read never reaches rd_word.
  logic out_load;
  logic skid_load;

  assign out_load = (~out_valid_q | pop) & (skid_valid_q | fetch_valid_q);
  assign skid_load = fetch_valid_q & (out_valid_q & ~pop | skid_valid_q);

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk     (rclk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (rclk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk)
    out_word_q <= skid_valid_q ? skid_word_q : fetch_bits;

  always_ff @(posedge skid_clk)
    skid_word_q <= fetch_bits;

  assign rd_valid = out_valid_q;
  assign rd_word = out_word_q;
  assign rd_abort = abort_q;

  // FILL LEVEL
  always_ff @(posedge rclk) begin
    if (!read_running_q)
      read_used_q <= '0;
    else
      read_used_q <= write_pointer_at_read - read_pointer_q;
  end

  assign rd_used = read_used_q;

  // OVERFLOW EVENTS
  always_ff @(posedge rclk) begin
    if (!read_running_q && (write_request_sync || (write_ack_sync && !rrst))) begin
      overflow_seen_q <= '0;
      overflow_event_q <= 1'b0;
    end else if (read_running_q && overflow_seen_q != overflow_count_at_read) begin
      overflow_seen_q <= overflow_seen_q + 4'd1;
      overflow_event_q <= 1'b1;
    end else begin
      overflow_event_q <= 1'b0;
    end
  end

  assign overflow_event = overflow_event_q;

endmodule
