// Veto and write data

module veto
  import zipper_engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       valid,
  input  logic [7:0]                 row,
  input  logic [255:0]               pattern,
  input  logic [GROUPS-1:0]          group_hit,
  input  logic [GROUPS-1:0]          prestart,
  input  logic                       veto_enable,
  input  logic                       bypass,
  input  logic                       decode_failed,
  input  logic [1:0]                 error_count,
  input  logic [ROW_BITS-1:0]        virtual_data,
  input  logic [ROW_BITS-1:0]        virtual_flag,
  input  logic [ROW_BITS-1:0]        real_data,
  input  logic [ROW_BITS-1:0]        real_flag,
  output logic [ROW_BITS-1:0]        corrected_data,
  output logic [1:0]                 word_valid,
  output logic [1:0][1:0]            word_group,
  output logic [1:0][6:0]            word_address,
  output logic [1:0][GROUP_BITS-1:0] word_mask,
  output logic [1:0][GROUP_BITS-1:0] word_data,
  output logic [1:0]                 corrected_count,
  output logic                       vetoed,
  output logic                       failed
);

  logic reliable_hit;
  logic prestart_hit;
  logic row_failed;
  logic row_vetoed;
  logic apply;
  logic [ROW_BITS-1:0] real_fix;
  logic [1:0] found;
  logic [1:0][1:0] group_select;
  logic [1:0][GROUP_BITS-1:0] word_pattern;
  logic [1:0][GROUP_BITS-1:0] word_source;
  logic [1:0][6:0] word_row_address;

  // Find reliable corrected bits
  assign reliable_hit = |(pattern & {real_flag, virtual_flag});

  // Fail corrections into zero-filled groups
  assign prestart_hit = |(group_hit & prestart);

  // Decide the row outcome
  assign row_failed = !bypass && (decode_failed || prestart_hit);
  assign row_vetoed = !bypass && !row_failed && veto_enable && reliable_hit;
  assign apply = !bypass && !row_failed && !row_vetoed;

  // Correct the real row
  assign real_fix = pattern[255:128] & {ROW_BITS{apply}};

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LOW = GROUP_BITS * group;

    gated_register #(
      .WIDTH(GROUP_BITS)
    ) u_real (
      .clk,
      .test_enable,
      .enable(valid),
      .d(real_data[LOW +: GROUP_BITS] ^ real_fix[LOW +: GROUP_BITS]),
      .q(corrected_data[LOW +: GROUP_BITS])
    );
  end

  // Pick the first two groups with an error. Two errors make at most two
  // words, and the choice does not wait for the veto.
  always_comb begin
    found = 2'b00;
    group_select = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_hit[group]) begin
        found[1] = found[0];
        group_select[1] = group_select[0];
        found[0] = 1'b1;
        group_select[0] = 2'(group);
      end
    end
  end

  // Form the correction words
  for (genvar word = 0; word < 2; word++) begin : gen_word
    assign word_pattern[word] = pattern[GROUP_BITS*group_select[word] +: GROUP_BITS];
    assign word_source[word] = virtual_data[GROUP_BITS*group_select[word] +: GROUP_BITS];
    assign word_row_address[word] = 7'((row - GROUP_DELAYS[8*group_select[word] +: 8]) >> 1);

    gated_register #(
      .WIDTH(2 * GROUP_BITS)
    ) u_word (
      .clk,
      .test_enable,
      .enable(valid),
      .d({word_pattern[word] & {GROUP_BITS{apply}}, ~word_source[word]}),
      .q({word_mask[word], word_data[word]})
    );
  end

  always_ff @(posedge clk) begin
    word_group <= group_select;
    word_address <= word_row_address;
  end

  // Register the outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
    end else begin
      word_valid <= (valid && apply) ? found : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    corrected_count <= apply ? error_count : 2'd0;
    vetoed <= row_vetoed;
    failed <= row_failed;
  end

endmodule
