// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1100;
  parameter int WINDOW = 64;
  parameter int HALF_PERIOD = 5;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic [23:0] chain_table [CHAINS];
  logic pattern [CHAINS][CYCLES + 1];
  logic [CHAINS-1:0] observed [CYCLES + 1];
  logic [31:0] state [CHAINS];
  string table_path;
  int failed_chains = 0;

  // Hold the functional inputs unknown, so that only scan_en and the clock can steer a chain
`ifdef SCAN_TOP
  zipper_decoder dut (
    .dsp_clk(clock),
    .dsp_rst_n(1'b1),
    .in_valid(1'bx),
    .in_type(1'bx),
    .in_data({128{1'bx}}),
    .in_rel({256{1'bx}}),
    .dec_clk(clock),
    .dec_rst_n(1'b1),
    .out_valid(),
    .out_type(),
    .out_data(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  zipper_engine dut (
    .dec_clk(clock),
    .rst_n(1'b1),
    .in_valid(1'bx),
    .in_start(1'bx),
    .in_cfg({8{1'bx}}),
    .in_data({128{1'bx}}),
    .in_flag({128{1'bx}}),
    .out_valid(),
    .out_start(),
    .out_cfg(),
    .out_data(),
    .out_flag(),
    .event_valid(),
    .event_corrected(),
    .event_vetoed(),
    .event_failed(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD) clock = ~clock;

  // Count the mismatches of one chain against its pattern delayed by a given length
  function automatic int mismatches(int chain, int length, int polarity, int first);
    int count = 0;
    for (int cycle = first; cycle <= CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (pattern[chain][cycle - length] ^ polarity[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan: no +chains table");
      $display("scan: simulation FAIL");
      $finish;
    end
    $readmemh(table_path, chain_table);

    // Draw one pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][7];
      end
    end
    $display("scan: shifting %0d chains for %0d cycles with scan_en = 1 from the first edge", CHAINS, CYCLES);
    $fflush();

    // Shift, sampling each scan_out before the next bit goes in
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    #(HALF_PERIOD - 1);
    observed[0] = scan_out;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 250 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
        $fflush();
      end
    end

    // Judge each chain from its own length on
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      int errors;
      int unknown;
      int first_unknown;
      int measured;
      int measured_polarity;
      string sense;

      length = int'(chain_table[chain][15:0]);
      polarity = int'(chain_table[chain][23:16]);
      unknown = 0;
      first_unknown = -1;

      // Copy each bit out first, because Icarus misreads $isunknown on a bit of an array word
      for (int cycle = length; cycle <= CYCLES; cycle++) begin
        logic value;
        value = observed[cycle][chain];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
          end
        end else if (polarity > 1) begin
          polarity = int'(value ^ pattern[chain][cycle - length]);
        end
      end
      errors = mismatches(chain, length, polarity, length);
      sense = polarity == 1 ? "inverted" : "true";

      if (errors == 0) begin
        $display("scan: chain %2d length %4d %s, PASS", chain, length, sense);
      end else begin
        // Find the delay that the chain really has, over the last bits shifted
        measured = -1;
        measured_polarity = 0;
        for (int delay = 1; delay <= CYCLES - WINDOW && measured < 0; delay++) begin
          for (int candidate = 0; candidate < 2 && measured < 0; candidate++) begin
            if (mismatches(chain, delay, candidate, CYCLES - WINDOW + 1) == 0) begin
              measured = delay;
              measured_polarity = candidate;
            end
          end
        end
        failed_chains++;
        sense = measured_polarity ? "inverted" : "true";
        if (measured < 0) begin
          $display("scan: chain %2d length %4d, FAIL: %0d of %0d bits wrong, %0d unknown from cycle %0d, no delay matches",
                   chain, length, errors, CYCLES - length + 1, unknown, first_unknown);
        end else begin
          $display("scan: chain %2d length %4d, FAIL: %0d bits wrong, %0d unknown, shifts as %0d flops %s",
                   chain, length, errors, unknown, measured, sense);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("scan: simulation PASS");
    end else begin
      $display("scan: simulation FAIL, %0d chains", failed_chains);
    end
    $finish;
  end

endmodule
