// Shift test that flushes a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam realtime HALF_PERIOD = 5ns;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         rec_tvalid;
  logic [127:0] rec_tdata;

  // Shift mode as the shift constraints set it: the root muxes take scan_clk, SE selects SI and
  // every clock gate is open. The functional clocks are stopped and the resets released.
  taconite_ddp dut (
    .core_clk   (1'b0),
    .rx_clk     (1'b0),
    .rec_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .rx_rst_n   (1'b1),
    .rec_rst_n  (1'b1),
    .cap_tvalid (1'b0),
    .cap_tdata  ('0),
    .cap_tkeep  ('0),
    .cap_tlast  (1'b0),
    .cap_tuser  ('0),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tready (1'b0),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int     length [CHAINS];
  int     seed;
  int     shifts;
  bit     pattern [CHAINS][];
  int     matched [CHAINS];
  int     first_miss [CHAINS];
  int     failed;

  initial begin
    // CHAIN LENGTHS
    shifts = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      shifts = (length[chain] > shifts) ? length[chain] : shifts;
    end
    shifts += CHECKED_BITS;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // PATTERN
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      matched[chain] = 0;
      first_miss[chain] = -1;
    end

    // SHIFT
    // scan_in changes mid-period. After edge e a chain of L flops shows the bit applied before
    // edge e - L + 1, inverted once for each flop because SDFH has only QN.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      foreach (pattern[chain]) begin
        if (edge_count >= length[chain]) begin
          if (scan_out[chain] === (pattern[chain][edge_count - length[chain]] ^ length[chain][0])) begin
            matched[chain]++;
          end else if (first_miss[chain] < 0) begin
            first_miss[chain] = edge_count;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    foreach (length[chain]) begin
      if (first_miss[chain] < 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits out as shifted in", chain, length[chain],
                 matched[chain], shifts - length[chain] + 1);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits out as shifted in, first miss after edge %0d",
                 chain, length[chain], matched[chain], shifts - length[chain] + 1, first_miss[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
