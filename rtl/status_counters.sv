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

  // prefix adder: the carry tree is written out, because synthesis maps a plain + to a ripple chain
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int bit_index = 31; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index-distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-distance];
      end
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  // A counter can get a pulse from each source in one cycle, so the pulses are added. The sum is registered to keep
  // the event logic of the sources out of the counter adders, and every count lands one cycle after its event.
  // The step register takes no reset, because every source holds its pulses low in reset.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [1:0] step;

    always_ff @(posedge clk) begin
      step <= {1'b0, events_front[index]} + {1'b0, events_reorder[index]} + {1'b0, events_framer[index]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count[index] <= 32'd0;
      end else begin
        count[index] <= prefix_add(count[index], {30'd0, step});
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
