// Connection context: reorder half behind a write buffer, framing half as a plain port, zero sweep after reset.
module context_store (
  input  logic         clk,
  input  logic         rst,
  output logic         sweep_busy,

  // REORDER HALF
  input  logic         read_request,
  input  logic [7:0]   read_index,
  output logic [127:0] read_data,               // two cycles after the request, newest write included
  input  logic         write_request,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,

  // FRAMING HALF
  input  logic         fctx_req,
  input  logic         fctx_we,
  input  logic [7:0]   fctx_addr,
  input  logic [127:0] fctx_wdata,
  output logic [127:0] fctx_rdata               // two cycles after the request
);

  localparam int BUFFER_DEPTH = 2;
  localparam int SLOT_BITS = $clog2(BUFFER_DEPTH);

  // SWEEP
  logic       sweeping_q;
  logic [7:0] sweep_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping_q <= 1'b1;
      sweep_index_q <= '0;
    end else if (sweeping_q) begin
      sweep_index_q <= sweep_index_q + 8'd1;
      if (sweep_index_q == 8'd255)
        sweeping_q <= 1'b0;
    end
  end

  assign sweep_busy = sweeping_q;

  // WRITE BUFFER
  // Entry 0 is the oldest and drains first. A read searches every entry and takes the newest match.
  logic [BUFFER_DEPTH-1:0] buffer_valid_q;
  logic [7:0]              buffer_index_q [BUFFER_DEPTH];
  logic [127:0]            buffer_data_q [BUFFER_DEPTH];
  logic                    drain;

  assign drain = !sweeping_q && !read_request && buffer_valid_q[0];

  // Only the valid bits take the reset.
  always_ff @(posedge clk) begin
    logic [BUFFER_DEPTH-1:0] valid_next;
    logic [7:0]              index_next [BUFFER_DEPTH];
    logic [127:0]            data_next [BUFFER_DEPTH];
    logic [SLOT_BITS-1:0]    fill;

    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      valid_next[k] = buffer_valid_q[k];
      index_next[k] = buffer_index_q[k];
      data_next[k] = buffer_data_q[k];
    end

    if (drain) begin
      for (int k = 0; k < BUFFER_DEPTH - 1; k++) begin
        valid_next[k] = buffer_valid_q[k + 1];
        index_next[k] = buffer_index_q[k + 1];
        data_next[k] = buffer_data_q[k + 1];
      end
      valid_next[BUFFER_DEPTH - 1] = 1'b0;
    end

    // Writes come at most every other cycle and reads too, so the buffer holds two entries at most.
    // A write to a full buffer replaces the newest entry instead of being lost.
    if (write_request) begin
      fill = SLOT_BITS'(BUFFER_DEPTH - 1);
      for (int k = BUFFER_DEPTH - 1; k >= 0; k--)
        if (!valid_next[k])
          fill = SLOT_BITS'(k);
      valid_next[fill] = 1'b1;
      index_next[fill] = write_index;
      data_next[fill] = write_data;
    end

    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      buffer_valid_q[k] <= valid_next[k];
      buffer_index_q[k] <= index_next[k];
      buffer_data_q[k] <= data_next[k];
    end

    if (rst)
      buffer_valid_q <= '0;
  end

  // REORDER HALF PORT
  logic         reorder_ce;
  logic         reorder_we;
  logic [7:0]   reorder_addr;
  logic [127:0] reorder_wdata;
  logic [127:0] reorder_rdata;

  always_comb begin
    reorder_ce = 1'b0;
    reorder_we = 1'b0;
    reorder_addr = read_index;
    reorder_wdata = buffer_data_q[0];
    if (sweeping_q) begin
      reorder_ce = 1'b1;
      reorder_we = 1'b1;
      reorder_addr = sweep_index_q;
      reorder_wdata = '0;
    end else if (read_request) begin
      reorder_ce = 1'b1;
    end else if (drain) begin
      reorder_ce = 1'b1;
      reorder_we = 1'b1;
      reorder_addr = buffer_index_q[0];
    end
  end

  sram_256x64 u_ctx_0 (
    .clk   (clk),
    .ce    (reorder_ce),
    .we    (reorder_we),
    .addr  (reorder_addr),
    .wdata (reorder_wdata[63:0]),
    .rdata (reorder_rdata[63:0])
  );

  sram_256x64 u_ctx_1 (
    .clk   (clk),
    .ce    (reorder_ce),
    .we    (reorder_we),
    .addr  (reorder_addr),
    .wdata (reorder_wdata[127:64]),
    .rdata (reorder_rdata[127:64])
  );

  // READ DATA
  // The buffer is searched in the cycle after the read. An entry that drains in that cycle is still
  // held, and none drains in the read cycle itself, so no write falls between macro and buffer.
  logic       read_pending_q;
  logic [7:0] read_index_q;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= read_request && !sweeping_q;
    read_index_q <= read_index;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      logic [127:0] newest;
      newest = reorder_rdata;
      for (int k = 0; k < BUFFER_DEPTH; k++)
        if (buffer_valid_q[k] && buffer_index_q[k] == read_index_q)
          newest = buffer_data_q[k];
      read_data <= newest;
    end
  end

  // FRAMING HALF PORT
  logic         framing_ce;
  logic         framing_we;
  logic [7:0]   framing_addr;
  logic [127:0] framing_wdata;
  logic [127:0] framing_rdata;
  logic         framing_pending_q;

  assign framing_ce = sweeping_q || fctx_req;
  assign framing_we = sweeping_q || fctx_we;
  assign framing_addr = sweeping_q ? sweep_index_q : fctx_addr;
  assign framing_wdata = sweeping_q ? '0 : fctx_wdata;

  sram_256x64 u_ctx_2 (
    .clk   (clk),
    .ce    (framing_ce),
    .we    (framing_we),
    .addr  (framing_addr),
    .wdata (framing_wdata[63:0]),
    .rdata (framing_rdata[63:0])
  );

  sram_256x64 u_ctx_3 (
    .clk   (clk),
    .ce    (framing_ce),
    .we    (framing_we),
    .addr  (framing_addr),
    .wdata (framing_wdata[127:64]),
    .rdata (framing_rdata[127:64])
  );

  always_ff @(posedge clk) begin
    if (rst)
      framing_pending_q <= 1'b0;
    else
      framing_pending_q <= fctx_req && !fctx_we && !sweeping_q;
  end

  always_ff @(posedge clk)
    if (framing_pending_q)
      fctx_rdata <= framing_rdata;

endmodule
