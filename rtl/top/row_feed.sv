// Row feed to the first engine

module row_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         entry_valid,
  input  logic         entry_type,
  input  logic [383:0] entry_data,
  input  logic         row_start,
  input  logic [1:0]   threshold,
  output logic         feed_valid,
  output logic         feed_start,
  output logic [127:0] feed_data,
  output logic [127:0] feed_flag
);

  logic         data_entry;
  logic [127:0] reliable;
  logic         row_clk;

  assign data_entry = entry_valid && !entry_type;

  // Mark each bit against the threshold
  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      reliable[bit_index] = entry_data[128 + 2 * bit_index +: 2] >= threshold;
    end
  end

  // Register the row at the engine boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_start <= 1'b0;
    end else begin
      feed_valid <= data_entry;
      feed_start <= row_start;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (data_entry),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    feed_data <= entry_data[127:0];
    feed_flag <= reliable;
  end

endmodule
