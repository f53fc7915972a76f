// Egress gearbox

module egress_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic         row_start,
  input  logic [110:0] row_payload,
  output logic         payload_ready,
  output logic [127:0] payload_word
);

  logic         tail_valid;
  logic         tail_start;
  logic [110:0] tail_payload;
  logic [6:0]   fill;
  logic [7:0]   fill_sum;
  logic         flush;
  logic         emit;
  logic [6:0]   shift;
  logic         placed_valid;
  logic         placed_emit;
  logic         placed_flush;
  logic         placed_clk;
  logic [237:0] placed_payload;
  logic [237:0] merged;
  logic         held_enable;
  logic         held_clk;
  logic [126:0] held_bits;

  // Register the rows leaving the last engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_start <= 1'b0;
    end else begin
      tail_valid <= row_valid;
      tail_start <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    tail_payload <= row_payload;
  end

  // Find where the row lands
  // A start row behind a partial word first sends that word out, padded with zeros.
  assign flush = tail_valid && tail_start && fill != 7'd0;
  assign fill_sum = {1'b0, fill} + 8'd111;
  assign emit = tail_valid && !flush && fill_sum[7];
  assign shift = flush ? 7'd0 : fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
    end else if (tail_valid) begin
      fill <= flush ? 7'd111 : fill_sum[6:0];
    end
  end

  // Shift the payload to its place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
      placed_emit <= 1'b0;
      placed_flush <= 1'b0;
    end else begin
      placed_valid <= tail_valid;
      placed_emit <= emit;
      placed_flush <= flush;
    end
  end

  clock_gate u_placed_gate (
    .clk         (clk),
    .enable      (tail_valid),
    .test_enable (scan_en),
    .gated_clk   (placed_clk)
  );

  always_ff @(posedge placed_clk) begin
    placed_payload <= 238'(tail_payload) << shift;
  end

  // Merge with the held bits and hand out a full word
  // Held bits at and above the fill are always zero, which lets an OR merge the row.
  assign merged = {111'd0, held_bits} | placed_payload;
  assign payload_ready = placed_emit || placed_flush;
  assign payload_word = placed_flush ? {1'b0, held_bits} : merged[127:0];

  // Open the gate for reset too, because the held bits clear synchronously.
  assign held_enable = placed_valid || !rst_n;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_bits <= '0;
    end else if (placed_flush) begin
      held_bits <= placed_payload[126:0];
    end else if (placed_emit) begin
      held_bits <= {17'd0, merged[237:128]};
    end else begin
      held_bits <= merged[126:0];
    end
  end

endmodule
