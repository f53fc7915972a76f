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

  logic        result_valid;
  logic [1:0]  result_corrected;
  logic        result_vetoed;
  logic        result_failed;
  logic        count_enable;
  logic        count_clk;
  logic [31:0] corrected_bits;
  logic [31:0] vetoed_rows;
  logic [31:0] failed_rows;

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
      corrected_bits <= '0;
      vetoed_rows <= '0;
      failed_rows <= '0;
    end else begin
      corrected_bits <= corrected_bits + 32'(result_corrected);
      vetoed_rows <= vetoed_rows + 32'(result_vetoed);
      failed_rows <= failed_rows + 32'(result_failed);
    end
  end

  assign counts = {failed_rows, vetoed_rows, corrected_bits};

endmodule
