// Record output registers and the rec_tready handshake.
module record_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_ready,
  output logic         rec_tvalid,
  output logic [127:0] rec_tdata,
  input  logic         rec_tready,
  input  logic         scan_en = 1'b0
);

  // PORT AND SKID REGISTERS
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;

  // fifo_ready comes from a register, so rec_tready only steers the output registers and never
  // reaches the FIFO. A record taken while the port is stalled waits in the skid register.
  logic accept;
  logic port_free;

  assign fifo_ready = ~skid_valid_q;
  assign accept = fifo_valid & ~skid_valid_q;
  assign port_free = ~out_valid_q | rec_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (port_free) begin
      out_valid_q <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | accept;
    end
  end

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (port_free && (skid_valid_q || accept)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (!port_free && accept),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk)
    out_data_q <= skid_valid_q ? skid_data_q : fifo_data;

  always_ff @(posedge skid_clk)
    skid_data_q <= fifo_data;

  assign rec_tvalid = out_valid_q;
  assign rec_tdata = out_data_q;

endmodule
