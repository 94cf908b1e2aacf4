// The eighteen 32-bit event counters of the slice.
module status_counters
  import taconite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [COUNTERS-1:0] events_front,
  input  logic [COUNTERS-1:0] events_reorder,
  input  logic [COUNTERS-1:0] events_framer,

  input  logic [2:0]          read_group,
  output logic [95:0]         read_values    // counters 3g, 3g + 1 and 3g + 2
);

  logic [31:0] count [COUNTERS];

  // A counter can get a pulse from each source in one cycle, so the pulses are added. The sum is registered to keep
  // the event logic of the sources out of the counter adders, and every count lands one cycle after its event.
  // The step register takes no reset, because every source holds its pulses low in reset.
  //
  // The step of 0 to 3 is added to the two low bits, and their carry increments the upper bits. The carry into each
  // upper bit needs the lower bits to be ones, which is found from kept groups of four bits and kept pairs of groups.
  // Without them the flat mapping chained the carry through 18 OR gates, since the counters have slack before wires.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [1:0] step;

    always_ff @(posedge clk) begin
      step <= {1'b0, events_front[index]} + {1'b0, events_reorder[index]} + {1'b0, events_framer[index]};
    end

    (* keep *) logic [6:0] quad_ones;           // bits 4j+2 to 4j+5
    (* keep *) logic [2:0] pair_ones;           // quads 2j and 2j+1
    logic [31:2] ones_below;                    // bits 2 to k-1 are all ones
    logic [2:0]  low_sum;

    always_comb begin
      for (int quad = 0; quad < 7; quad++) begin
        quad_ones[quad] = &count[index][4*quad+2 +: 4];
      end
      for (int pair = 0; pair < 3; pair++) begin
        pair_ones[pair] = quad_ones[2*pair] && quad_ones[2*pair+1];
      end
      for (int k = 2; k < 32; k++) begin
        logic below;
        below = 1'b1;
        for (int pair = 0; pair < 3; pair++) begin
          if (k >= 8*pair + 10) begin
            below = below && pair_ones[pair];
          end
        end
        for (int quad = 0; quad < 7; quad++) begin
          if ((k >= 4*quad + 6) && !((quad % 2 == 0) && (k >= 4*quad + 10)) && !((quad % 2 == 1) && (k >= 4*quad + 6))) begin
            below = below && quad_ones[quad];
          end
        end
        for (int bit_index = 2; bit_index < k; bit_index++) begin
          if (bit_index >= 2 + 4 * ((k - 2) / 4)) begin
            below = below && count[index][bit_index];
          end
        end
        ones_below[k] = below;
      end
      low_sum = {1'b0, count[index][1:0]} + {1'b0, step};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count[index] <= 32'd0;
      end else begin
        count[index] <= {count[index][31:2] ^ (ones_below & {30{low_sum[2]}}), low_sum[1:0]};
      end
    end
  end

  always_comb begin
    read_values = 96'd0;
    for (int group = 0; group < COUNTERS / 3; group++) begin
      if (read_group == 3'(group)) begin
        read_values = {count[3*group], count[3*group+1], count[3*group+2]};
      end
    end
  end

endmodule
