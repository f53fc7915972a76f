// Error pattern

module error_pattern
  import zipper_engine_pkg::*;
(
  input  logic              clk,
  input  logic              test_enable,
  input  logic              valid,
  input  logic [7:0]        exponent_a,
  input  logic [7:0]        exponent_b,
  input  logic              use_a,
  input  logic              use_b,
  input  logic              use_last,
  output logic [255:0]      pattern,
  output logic [GROUPS-1:0] group_hit
);

  logic [15:0] high_a;
  logic [15:0] low_a;
  logic [15:0] high_b;
  logic [15:0] low_b;
  logic [255:0] next_pattern;

  // Predecode the exponent nibbles
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      high_a[value] = use_a && (exponent_a[7:4] == 4'(value));
      low_a[value] = (exponent_a[3:0] == 4'(value));
      high_b[value] = use_b && (exponent_b[7:4] == 4'(value));
      low_b[value] = (exponent_b[3:0] == 4'(value));
    end
  end

  // Decode exponents to positions. Exponent e marks position 254 - e, and
  // position 255 is the overall parity bit.
  always_comb begin
    for (int position = 0; position < 255; position++) begin
      next_pattern[position] = (high_a[(254 - position) / 16] && low_a[(254 - position) % 16])
                            || (high_b[(254 - position) / 16] && low_b[(254 - position) % 16]);
    end
    next_pattern[255] = use_last;
  end

  // Register the pattern
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    gated_register #(
      .WIDTH(64)
    ) u_pattern (
      .clk,
      .test_enable,
      .enable(valid),
      .d(next_pattern[64*slice +: 64]),
      .q(pattern[64*slice +: 64])
    );
  end

  // Mark the virtual groups that hold an error
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_hit[group] <= |next_pattern[GROUP_BITS*group +: GROUP_BITS];
    end
  end

endmodule
