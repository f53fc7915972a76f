// Configuration decode

module config_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,
  input  logic        entry_valid,
  input  logic        entry_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] packet,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  threshold,
  output logic        veto_enable,
  output logic [3:0]  bypass,
  output logic        clear_counters,
  output logic        status_request,
  output logic        row_start
);

  logic       packet_valid;
  logic       row_valid;
  logic       restart_pending;
  logic [6:0] rows_since_start;

  assign packet_valid = entry_valid && entry_type;
  assign row_valid = entry_valid && !entry_type;

  // Write the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 2'd3;
      veto_enable <= 1'b1;
      bypass <= 4'd0;
    end else if (packet_valid && packet[0]) begin
      threshold <= packet[9:8];
      veto_enable <= packet[12];
      bypass <= packet[19:16];
    end
  end

  // Issue the commands as pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
      status_request <= 1'b0;
    end else begin
      clear_counters <= packet_valid && packet[1];
      status_request <= packet_valid && packet[3];
    end
  end

  // Hold a restart, from a command or a reset of the read side, until a row may start
  // The flag is set while the read side is held in reset, so that no row read in the same cycle takes the
  // start and the flag is not set again after the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (!read_rst_n || (packet_valid && packet[2])) begin
      restart_pending <= 1'b1;
    end else if (row_start) begin
      restart_pending <= 1'b0;
    end
  end

  assign row_start = row_valid && restart_pending && rows_since_start[6];

  // Count rows since the last start
  // Counting stops at 64, where bit 6 alone marks the spacing as met.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_since_start <= 7'd64;
    end else if (row_start) begin
      rows_since_start <= 7'd1;
    end else if (row_valid && !rows_since_start[6]) begin
      rows_since_start <= rows_since_start + 7'd1;
    end
  end

endmodule
