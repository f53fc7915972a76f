// Syndrome calculation

module syndrome
  import zipper_engine_pkg::*;
(
  input  logic         clk,
  input  logic [255:0] codeword,
  output logic [7:0]   s1,
  output logic [7:0]   s3,
  output logic         parity
);

  localparam logic [2047:0] S1_MASKS = syndrome_masks(1);
  localparam logic [2047:0] S3_MASKS = syndrome_masks(3);

  // Reduce each syndrome bit over its positions
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      s1[bit_index] <= ^(codeword & S1_MASKS[256*bit_index +: 256]);
      s3[bit_index] <= ^(codeword & S3_MASKS[256*bit_index +: 256]);
    end
    parity <= ^codeword;
  end

endmodule
