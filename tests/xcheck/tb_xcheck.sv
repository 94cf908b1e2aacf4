`timescale 1ps/1ps

module tb_xcheck;

  // CLOCKS
  localparam int CORE_HALF = 512;
  localparam int RX_HALF = 640;
  localparam int REC_HALF = 500;
  localparam int SCAN_HALF = 5000;

  // MINIMUM RESET LENGTHS
  // Each is the longest of the clock counts that the interface gives for that reset.
  localparam int RX_RESET = 10240;              // 8 rx_clk cycles, which also cover 8 core_clk cycles
  localparam int CORE_RESET = 10240;            // 8 rx_clk cycles, which cover core_clk and rec_clk too
  localparam int REC_RESET = 8192;              // 8 core_clk cycles, which cover 8 rec_clk cycles
  localparam int ACT_EDGES = 4;                 // rec_clk edges before a reset has reached the output register

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rec_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         rec_rst_n = 1'b0;
  logic         rec_tvalid;
  logic [127:0] rec_tdata;
  logic [7:0]   scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #RX_HALF rx_clk = ~rx_clk;
  always #REC_HALF rec_clk = ~rec_clk;
  always #SCAN_HALF scan_clk = ~scan_clk;

  // The capture port stays idle and the writer is always ready.
  taconite_ddp dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .rec_clk    (rec_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .rec_rst_n  (rec_rst_n),
    .cap_tvalid (1'b0),
    .cap_tdata  (256'b0),
    .cap_tkeep  (32'b0),
    .cap_tlast  (1'b0),
    .cap_tuser  (64'b0),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tready (1'b1),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // OUTPUT CHECK
  // Outputs are sampled on the falling edge of rec_clk, clear of the output register's update.
  string phase = "power-on";
  bit armed = 1'b0;
  int checks = 0;
  int errors = 0;

  always @(negedge rec_clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(rec_tvalid) || $isunknown(scan_out) || (rec_tvalid === 1'b1 && $isunknown(rec_tdata))) begin
        errors++;
        if (errors <= 10)
          $display("%0t ps, %s: rec_tvalid %b scan_out %b rec_tdata %h", $time, phase, rec_tvalid, scan_out, rec_tdata);
      end
    end
  end

  task automatic pulse(input string name, input int length, input bit rx, input bit core, input bit rec);
    @(posedge core_clk);
    #137;
    phase = name;
    if (rx) rx_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (rec) rec_rst_n = 1'b0;
    #length;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rec_rst_n = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
    $display("after %-22s rec_tvalid %b scan_out %b", phase, rec_tvalid, scan_out);
  endtask

  // RESETS
  // The power-on reset starts every flop at X. After it, each reset is applied alone and then all
  // together, and the core resets are followed by the 256-cycle table sweep.
  initial begin
    fork
      begin
        repeat (ACT_EDGES) @(posedge rec_clk);
        armed = 1'b1;
      end
    join_none
    #CORE_RESET;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rec_rst_n = 1'b1;
    settle(400);

    pulse("rx_rst_n", RX_RESET, 1, 0, 0);
    settle(100);
    pulse("core_rst_n", CORE_RESET, 0, 1, 0);
    settle(300);
    pulse("rec_rst_n", REC_RESET, 0, 0, 1);
    settle(100);
    pulse("all resets", CORE_RESET, 1, 1, 1);
    settle(300);

    $display("%0d samples, %0d with an unknown control output", checks, errors);
    if (checks > 0 && errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
