// Egress FIFO from core_clk to rec_clk, 128 records in two register files.
module egress_fifo (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic [7:0]   wr_free,
  input  logic         rclk,
  input  logic         rrst,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_ready,
  input  logic         scan_en = 1'b0
);

  // GRAY CODE
  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // WRITE SIDE REGISTERS
  logic [7:0] write_pointer_q;
  logic [7:0] write_gray_q;                     // source of the write pointer crossing
  logic       write_running_q;
  logic       write_request_q;                  // flush request of the write side
  logic       write_ack_q;                      // flush acknowledge of the write side
  logic [7:0] write_free_q;

  // READ SIDE REGISTERS
  logic [7:0]   read_pointer_q;
  logic [7:0]   read_gray_q;                    // source of the read pointer crossing
  logic         read_running_q;
  logic         read_request_q;
  logic         read_ack_q;
  logic         fetch_valid_q;                  // a read was issued last cycle
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;

  // CROSSINGS
  logic [7:0] read_gray_sync;
  logic       read_request_sync;
  logic       read_ack_sync;
  logic [7:0] write_gray_sync;
  logic       write_request_sync;
  logic       write_ack_sync;

  sync_cell #(.WIDTH(8)) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  sync_cell #(.WIDTH(2)) u_read_flush_sync (
    .clk (wclk),
    .d   ({read_request_q, read_ack_q}),
    .q   ({read_request_sync, read_ack_sync})
  );

  sync_cell #(.WIDTH(8)) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  sync_cell #(.WIDTH(2)) u_write_flush_sync (
    .clk (rclk),
    .d   ({write_request_q, write_ack_q}),
    .q   ({write_request_sync, write_ack_sync})
  );

  // WRITE SIDE CONTROL
  logic [7:0] read_pointer_at_write;
  logic       read_side_flushing;
  logic       write_accept;
  logic       write_running_next;
  logic [7:0] write_pointer_next;

  assign read_pointer_at_write = gray_to_binary(read_gray_sync);
  assign read_side_flushing = read_request_sync | read_ack_sync;
  assign write_accept = wr_valid & write_running_q;

  always_comb begin
    if (write_running_q)
      write_running_next = ~wrst & ~read_request_sync;
    else
      write_running_next = ~wrst & ~write_request_q & ~write_ack_q & ~read_side_flushing
                           & (read_pointer_at_write == 8'd0) & (write_pointer_q == 8'd0);
  end

  // Zero the pointer only while the read side is known to be flushing, because only then is it
  // deaf to a step that is not Gray. After our own reset the acknowledgement alone is enough.
  always_comb begin
    if (!write_running_q && (read_request_sync || (read_ack_sync && !wrst)))
      write_pointer_next = '0;
    else
      write_pointer_next = write_pointer_q + {7'd0, write_accept};
  end

  // The reset reaches only the last gate of the free count, because it arrives late on its long net. A side that
  // starts running has both pointers at zero, so it starts with all 128 entries free.
  logic [7:0] write_free_next;

  always_comb begin
    if (!write_running_next)
      write_free_next = 8'd0;
    else if (!write_running_q)
      write_free_next = 8'd128;
    else
      write_free_next = 8'd128 - (write_pointer_q + {7'd0, wr_valid} - read_pointer_at_write);
  end

  always_ff @(posedge wclk) begin
    write_pointer_q <= write_pointer_next;
    write_gray_q <= binary_to_gray(write_pointer_next);
    write_running_q <= write_running_next;
    write_request_q <= wrst | (write_request_q & ~read_ack_sync);
    write_ack_q <= ~write_running_q & (read_request_sync | (write_ack_q & (read_pointer_at_write != 8'd0)));
    write_free_q <= write_free_next;
  end

  assign wr_free = write_free_q;

  // REGISTER FILES
  logic [127:0] fetch_data;
  logic         read_enable;

  regfile_128x64 u_ram_0 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[6:0]),
    .wdata (wr_data[63:0]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[6:0]),
    .rdata (fetch_data[63:0])
  );

  regfile_128x64 u_ram_1 (
    .wclk  (wclk),
    .wen   (write_accept),
    .waddr (write_pointer_q[6:0]),
    .wdata (wr_data[127:64]),
    .rclk  (rclk),
    .ren   (read_enable),
    .raddr (read_pointer_q[6:0]),
    .rdata (fetch_data[127:64])
  );

  // READ SIDE CONTROL
  logic [7:0] write_pointer_at_read;
  logic       write_side_flushing;
  logic       read_running_next;
  logic       available;
  logic       pop;
  logic [1:0] held_after_pop;
  logic       issue;

  assign write_pointer_at_read = gray_to_binary(write_gray_sync);
  assign write_side_flushing = write_request_sync | write_ack_sync;

  always_comb begin
    if (read_running_q)
      read_running_next = ~rrst & ~write_request_sync;
    else
      read_running_next = ~rrst & ~read_request_q & ~read_ack_q & ~write_side_flushing
                          & (write_pointer_at_read == 8'd0) & (read_pointer_q == 8'd0);
  end

  // A read is issued only when the output and skid registers can hold its word whatever rd_ready
  // does, so rd_ready reaches no macro pin.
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
      read_pointer_q <= read_pointer_q + 8'd1;
      read_gray_q <= binary_to_gray(read_pointer_q + 8'd1);
    end
  end

  always_ff @(posedge rclk) begin
    read_running_q <= read_running_next;
    read_request_q <= rrst | (read_request_q & ~write_ack_sync);
    read_ack_q <= ~read_running_q & (write_request_sync | (read_ack_q & (write_pointer_at_read != 8'd0)));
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

  // Data is loaded only when a record is moved, so the X that the macro gives after a cycle
  // without a read never reaches rd_data.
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
    out_data_q <= skid_valid_q ? skid_data_q : fetch_data;

  always_ff @(posedge skid_clk)
    skid_data_q <= fetch_data;

  assign rd_valid = out_valid_q;
  assign rd_data = out_data_q;

endmodule
