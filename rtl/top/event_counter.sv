// Engine event counters

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        event_valid,
  input  logic [1:0]  event_corrected,
  input  logic        event_vetoed,
  input  logic        event_failed,
  output logic [95:0] counts
);

  logic             result_valid;
  logic [1:0]       result_corrected;
  logic             result_vetoed;
  logic             result_failed;
  logic [2:0][1:0]  increment;
  logic [2:0][15:0] low_sum;
  logic [2:0]       carry_out;
  logic [2:0][15:0] high_sum;
  logic [2:0][15:0] low_half;
  logic [2:0][15:0] high_half;
  logic [2:0]       carry;
  logic             count_enable;
  logic             count_clk;

  // Register the engine results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_corrected <= event_corrected;
    result_vetoed <= event_vetoed;
    result_failed <= event_failed;
  end

  // Add the results to the low halves
  assign increment[0] = result_corrected;
  assign increment[1] = {1'b0, result_vetoed};
  assign increment[2] = {1'b0, result_failed};

  // Split each count into 16-bit halves
  // The low half's carry is held and added to the high half at the next counting edge, to keep each carry
  // chain to 16 bits. The low half needs many more results to wrap again, so one carry bit is enough. The
  // counts show the high half with the held carry added, so a sampled count is always exact.
  always_comb begin
    for (int counter = 0; counter < 3; counter++) begin
      {carry_out[counter], low_sum[counter]} = {1'b0, low_half[counter]} + 17'(increment[counter]);
      high_sum[counter] = high_half[counter] + 16'(carry[counter]);
    end
  end

  // Count the results
  // Open the gate for a clear and for reset too, because both load zero and win over a result.
  assign count_enable = result_valid || clear || !rst_n;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      low_half <= '0;
      high_half <= '0;
      carry <= '0;
    end else begin
      low_half <= low_sum;
      high_half <= high_sum;
      carry <= carry_out;
    end
  end

  assign counts = {high_sum[2], low_half[2], high_sum[1], low_half[1], high_sum[0], low_half[0]};

endmodule
