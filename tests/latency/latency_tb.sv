// Core pipeline latency test: every in-order FPDU record against its last byte's core input register cycle.
`timescale 1ns/1ps

module latency_tb;
  import taconite_pkg::*;

  localparam int LIMIT_CYCLES = 22;
  localparam int MAX_FRAMES = 65536;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rec_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         rec_rst_n = 1'b0;
  logic         cap_tvalid = 1'b0;
  logic [255:0] cap_tdata = '0;
  logic [31:0]  cap_tkeep = '0;
  logic         cap_tlast = 1'b0;
  logic [63:0]  cap_tuser = '0;
  logic         rec_tvalid;
  logic [127:0] rec_tdata;
  logic [7:0]   scan_out;

  taconite_ddp dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .rec_clk    (rec_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .rec_rst_n  (rec_rst_n),
    .cap_tvalid (cap_tvalid),
    .cap_tdata  (cap_tdata),
    .cap_tkeep  (cap_tkeep),
    .cap_tlast  (cap_tlast),
    .cap_tuser  (cap_tuser),
    .rec_tvalid (rec_tvalid),
    .rec_tdata  (rec_tdata),
    .rec_tready (1'b1),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial forever #0.512 core_clk = ~core_clk;

  initial begin
    #0.311;
    forever #0.64 rx_clk = ~rx_clk;
  end

  initial begin
    #0.423;
    forever #0.5 rec_clk = ~rec_clk;
  end

  // CORE CYCLE COUNT
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // INPUT REGISTER AND DESCRIPTOR PROBES
  // The core input register is the ingress FIFO's read register; a beat enters the core when the parser takes it.
  longint    beat_cycle [MAX_FRAMES][int];
  logic [31:0] frame_seq_of_stamp [logic [31:0]];
  logic [31:0] tcp_seq_of_frame [MAX_FRAMES];
  int          offset_of_frame [MAX_FRAMES];
  int          segment_of_frame [MAX_FRAMES];    // data frames in the order they are taken
  int          segments = 0;
  bit          data_frame [MAX_FRAMES];

  always @(posedge core_clk) begin
    if (dut.ingress_valid && dut.ingress_ready)
      beat_cycle[dut.ingress_word.frame_seq][dut.ingress_word.beat_index] = cycle;
    if (dut.desc_valid && dut.desc_ready && dut.desc.kind == FRAME_DATA) begin
      tcp_seq_of_frame[dut.desc.frame_seq] = dut.desc.tcp_seq;
      offset_of_frame[dut.desc.frame_seq] = dut.desc.payload_offset;
      data_frame[dut.desc.frame_seq] = 1'b1;
      segment_of_frame[dut.desc.frame_seq] = segments;
      segments++;
      frame_seq_of_stamp[dut.desc.timestamp[31:0]] = {16'd0, dut.desc.frame_seq};
    end
  end

  // INGRESS FIFO FILL
  // The write side's own count of taken entries, which is what overflows.
  int ingress_peak = 0;

  always @(posedge rx_clk)
    if (dut.u_ingress_fifo.write_running_q && 64 - int'(dut.u_ingress_fifo.write_free_q) > ingress_peak)
      ingress_peak = 64 - int'(dut.u_ingress_fifo.write_free_q);

  // RECORD PROBE
  // With timed_from_segment in the case's plan, every FPDU record of that data frame and later ones must be
  // framed as it arrives, and only those are held to the limit. The worst of the earlier records is printed apart.
  int checked = 0;
  int failed = 0;
  int replayed = 0;
  int unmatched = 0;
  int late_replayed = 0;
  int timed_from = -1;
  longint worst = 0;
  longint worst_before = 0;

  always @(posedge core_clk) begin
    logic [127:0] record;
    logic [31:0]  stamp;
    logic [31:0]  last_byte;
    int           frame;
    int           beat;
    longint       latency;
    if (dut.egress_wr_valid && dut.egress_wr_data[127:124] == REC_FPDU) begin
      record = dut.egress_wr_data;
      stamp = record[31:0];
      if (record[55]) begin
        replayed++;
        if (timed_from >= 0 && frame_seq_of_stamp.exists(stamp)
            && segment_of_frame[frame_seq_of_stamp[stamp]] >= timed_from) begin
          late_replayed++;
          if (late_replayed <= 10)
            $display("ERROR record %h: replayed, from segment %0d on every record must be framed as it arrives",
                     record, timed_from);
        end
      end else if (!frame_seq_of_stamp.exists(stamp)) begin
        unmatched++;
        $display("ERROR record %h: no data frame with timestamp %h", record, stamp);
      end else begin
        frame = frame_seq_of_stamp[stamp];
        last_byte = record[114:83] - 32'd1;
        beat = (offset_of_frame[frame] + int'(last_byte - tcp_seq_of_frame[frame])) / 32;
        if (!beat_cycle[frame].exists(beat)) begin
          unmatched++;
          $display("ERROR record %h: beat %0d of frame %0d never entered the core", record, beat, frame);
        end else begin
          latency = cycle - beat_cycle[frame][beat];
          if (timed_from >= 0 && segment_of_frame[frame] < timed_from) begin
            if (latency > worst_before)
              worst_before = latency;
          end else begin
            checked++;
            if (latency > worst)
              worst = latency;
            if (latency > LIMIT_CYCLES) begin
              failed++;
              if (failed <= 10)
                $display("ERROR record %h: %0d core cycles from the input register", record, latency);
            end
          end
        end
      end
    end
  end

  // STIMULUS
  string case_name;
  int    fd;
  string line;
  int    gap;
  int    last;
  logic [31:0]  keep;
  logic [63:0]  user;
  logic [255:0] data;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    fd = $fopen({"tests/cases/", case_name, ".plan"}, "r");
    if (fd != 0) begin
      string key;
      int    value;
      while ($fgets(line, fd))
        if ($sscanf(line, "%s %d", key, value) == 2 && key == "timed_from_segment")
          timed_from = value;
      $fclose(fd);
    end
    repeat (20) @(posedge rx_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    rec_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    fd = $fopen({"tests/cases/", case_name, ".beats"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open tests/cases/%s.beats", case_name);
      $display("LATENCY FAIL");
      $finish;
    end
    while ($fgets(line, fd)) begin
      if (line.len() < 10 || line[0] == "#")
        continue;
      void'($sscanf(line, "%d %d %h %h %h", gap, last, keep, user, data));
      repeat (gap) @(posedge rx_clk);
      cap_tvalid <= 1'b1;
      cap_tlast <= last[0];
      cap_tkeep <= keep;
      cap_tuser <= user;
      cap_tdata <= data;
      @(posedge rx_clk);
      cap_tvalid <= 1'b0;
    end
    $fclose(fd);
    repeat (3000) @(posedge core_clk);
    $display("case %s: %0d in-order records checked, worst %0d core cycles, %0d over %0d, %0d replayed not timed, %0d unmatched",
             case_name, checked, worst, failed, LIMIT_CYCLES, replayed, unmatched);
    $display("FIGURE latency_worst_cycles %0d", worst);
    if (timed_from >= 0) begin
      $display("case %s: records before segment %0d worst %0d core cycles, %0d replayed from it on",
               case_name, timed_from, worst_before, late_replayed);
      $display("FIGURE latency_before_timed_cycles %0d", worst_before);
    end
    $display("FIGURE ingress_peak_beats %0d", ingress_peak);
    if (checked == 0 || failed != 0 || unmatched != 0 || late_replayed != 0)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
