// Engine four-state reset testbench

`timescale 1ps / 1ps

module zipper_engine_xcheck_tb;

  localparam int HIGH_PS = 470;
  localparam int LOW_PS = 471;
  localparam int RESET_EDGES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int ROWS = 320;
  localparam int DRAIN_CYCLES = 40;
  localparam int LINES = 8192;
  localparam int SHOWN_FAILURES = 10;
  localparam string CASE_FILE = "tests/cases/engine/errors.in.hex";

  // The pin clears the port registers at the first edge that samples it low, so the
  // outputs must be known from the second edge on.
  localparam int FIRST_CHECKED_EDGE = 2;

  logic dec_clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [7:0] in_cfg = 'x;
  logic [127:0] in_data = 'x;
  logic [127:0] in_flag = 'x;
  logic out_valid;
  logic out_start;
  logic [7:0] out_cfg;
  logic [127:0] out_data;
  logic [127:0] out_flag;
  logic event_valid;
  logic [1:0] event_corrected;
  logic event_vetoed;
  logic event_failed;
  logic [7:0] scan_out;

  logic [22:0] control;
  logic [271:0] case_lines [LINES];
  int edge_number = 0;
  int failures = 0;
  int checked = 0;
  int valid_rows = 0;
  int events = 0;
  int starts = 0;

  zipper_engine dut (
    .dec_clk,
    .rst_n,
    .in_valid,
    .in_start,
    .in_cfg,
    .in_data,
    .in_flag,
    .out_valid,
    .out_start,
    .out_cfg,
    .out_data,
    .out_flag,
    .event_valid,
    .event_corrected,
    .event_vetoed,
    .event_failed,
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out
  );

  assign control = {out_valid, out_start, out_cfg, event_valid, event_corrected, event_vetoed, event_failed, scan_out};

  always begin
    #(LOW_PS) dec_clk = 1'b1;
    #(HIGH_PS) dec_clk = 1'b0;
  end

  // Check the control outputs at every edge once the reset has acted. The values read here are
  // those that the previous edge registered. Icarus misreads $isunknown on a concatenation, so an
  // unknown bit is found by reduction instead.
  always @(posedge dec_clk) begin
    edge_number++;
    if (edge_number >= FIRST_CHECKED_EDGE) begin
      checked++;
      if ((^control) === 1'bx) begin
        report_failure("control outputs");
      end else if (out_valid && (^{out_data, out_flag}) === 1'bx) begin
        report_failure("row leaving with out_valid");
      end
      valid_rows += out_valid;
      starts += out_start;
      events += event_valid;
    end
  end

  task automatic report_failure(string what);
    failures++;
    if (failures <= SHOWN_FAILURES) begin
      $display("xcheck: FAIL %s unknown at edge %0d: out_valid %b out_start %b out_cfg %b event_valid %b event_corrected %b event_vetoed %b event_failed %b scan_out %b",
               what, edge_number, out_valid, out_start, out_cfg, event_valid, event_corrected, event_vetoed, event_failed, scan_out);
    end
  endtask

  // Offer one row, holding the data unknown when idle
  task automatic send(logic valid, logic [271:0] line);
    @(negedge dec_clk);
    in_valid = valid;
    in_start = valid && line[264];
    in_cfg = valid ? line[263:256] : 'x;
    in_flag = valid ? line[255:128] : 'x;
    in_data = valid ? line[127:0] : 'x;
  endtask

  initial begin
    $readmemh(CASE_FILE, case_lines);
    if ((^case_lines[ROWS - 1]) === 1'bx) begin
      $display("xcheck: %s has fewer than %0d rows", CASE_FILE, ROWS);
      $display("XCHECK FAIL");
      $finish;
    end

    // Reset from an unknown state
    #100 rst_n = 1'b0;
    $display("xcheck: engine in reset, outputs checked from dec_clk edge %0d", FIRST_CHECKED_EDGE);
    repeat (RESET_EDGES) @(posedge dec_clk);
    @(negedge dec_clk);
    rst_n = 1'b1;
    $display("xcheck: reset released after edge %0d", edge_number);

    // Idle, then rows from the error case with gaps
    repeat (IDLE_CYCLES) send(1'b0, '0);
    $display("xcheck: %0d idle cycles done at edge %0d, sending %0d rows", IDLE_CYCLES, edge_number, ROWS);
    for (int row = 0; row < ROWS; row++) begin
      send(1'b1, case_lines[row]);
      if (row % 7 == 3) begin
        send(1'b0, '0);
      end
    end
    repeat (DRAIN_CYCLES) send(1'b0, '0);

    $display("xcheck: %0d edges checked, %0d events, %0d rows out, %0d stream starts out", checked, events, valid_rows, starts);
    if (failures == 0 && events == ROWS && valid_rows > 0 && starts > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d failures", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
