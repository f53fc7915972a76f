// Zipper decoder engine

module zipper_engine
  import zipper_engine_pkg::*;
#(
  parameter int PCT_DEPTH = 6
) (
  input  logic                dec_clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [7:0]          in_cfg,
  input  logic [ROW_BITS-1:0] in_data,
  input  logic [ROW_BITS-1:0] in_flag,
  output logic                out_valid,
  output logic                out_start,
  output logic [7:0]          out_cfg,
  output logic [ROW_BITS-1:0] out_data,
  output logic [ROW_BITS-1:0] out_flag,
  output logic                event_valid,
  output logic [1:0]          event_corrected,
  output logic                event_vetoed,
  output logic                event_failed,
  input  logic                scan_en,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  if (PCT_DEPTH < 6 || PCT_DEPTH > 12) begin : gen_depth_check
    $error("PCT_DEPTH must lie between 6 and 12");
  end

  logic engine_rst_n;
  logic input_valid;
  logic [10:0] stage_valid;
  logic input_start;
  logic [7:0] input_config;

  // Carried row state, indexed by the stage that holds the row
  logic [ROW_BITS-1:0] row_data [10];
  logic [ROW_BITS-1:0] row_flag [11];
  logic [7:0] row_number [1:10];
  logic [GROUPS-1:0] row_prestart [1:9];
  logic row_veto_enable [1:9];
  logic row_bypass [1:9];
  logic output_enable [1:3];
  logic output_start [1:3];
  logic [5:0] output_config [1:3];
  logic [ROW_BITS-1:0] virtual_data [4:9];
  logic [ROW_BITS-1:0] virtual_flag [4:9];

  logic [7:0] addressed_row;
  logic [BANKS-1:0][6:0] addressed_read_address;
  logic [GROUPS-1:0] addressed_prestart;
  logic addressed_veto_enable;
  logic addressed_bypass;
  logic addressed_output_enable;
  logic addressed_output_start;
  logic [5:0] addressed_output_config;

  logic [BANKS-1:0][6:0] read_address;
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][6:0] write_address;
  logic [BANKS-1:0][63:0] write_data;
  logic [BANKS-1:0][63:0] write_mask;

  logic [ROW_BITS-1:0] gathered_data;
  logic [ROW_BITS-1:0] gathered_flag;
  logic [ROW_BITS-1:0] leaving_data;
  logic [ROW_BITS-1:0] leaving_flag;

  logic [7:0] s1;
  logic [7:0] s3;
  logic parity;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic use_a;
  logic use_b;
  logic use_last;
  logic decode_failed;
  logic [1:0] error_count;
  logic decode_failed_e8;
  logic [1:0] error_count_e8;
  logic [255:0] pattern;
  logic [GROUPS-1:0] group_hit;

  logic [ROW_BITS-1:0] corrected_data;
  logic [1:0] word_valid;
  logic [1:0][1:0] word_group;
  logic [1:0][6:0] word_address;
  logic [1:0][GROUP_BITS-1:0] word_mask;
  logic [1:0][GROUP_BITS-1:0] word_data;
  logic [1:0] corrected_count;
  logic vetoed;
  logic failed;

  logic [BANKS-1:0] drain_enable;
  logic [BANKS-1:0][6:0] drain_address;
  logic [BANKS-1:0][GROUP_BITS-1:0] drain_mask;
  logic [BANKS-1:0][GROUP_BITS-1:0] drain_data;

  assign scan_out = '0;

  // Register the reset. The pin clears this register at once, so the whole engine
  // is in reset from the pin's fall, and releases it on the edge after its rise.
  reset_register u_reset_engine (
    .clk(dec_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(engine_rst_n)
  );

  // Register the inputs at E0
  always_ff @(posedge dec_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_start <= in_start;
    end
  end

  always_ff @(posedge dec_clk) begin
    if (in_valid) begin
      input_config <= in_cfg;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_input
    gated_register #(
      .WIDTH(2 * GROUP_BITS)
    ) u_input (
      .clk(dec_clk),
      .test_enable(scan_en),
      .enable(in_valid),
      .d({in_flag[GROUP_BITS*group +: GROUP_BITS], in_data[GROUP_BITS*group +: GROUP_BITS]}),
      .q({row_flag[0][GROUP_BITS*group +: GROUP_BITS], row_data[0][GROUP_BITS*group +: GROUP_BITS]})
    );
  end

  // Advance the row valid bits
  assign stage_valid[0] = input_valid;

  always_ff @(posedge dec_clk) begin
    if (!engine_rst_n) begin
      stage_valid[10:1] <= '0;
    end else begin
      stage_valid[10:1] <= stage_valid[9:0];
    end
  end

  // Address the window at E0
  window_addressing u_addressing (
    .clk(dec_clk),
    .rst_n(engine_rst_n),
    .pin_rst_n(rst_n),
    .valid(stage_valid[0]),
    .start(input_start),
    .configuration(input_config),
    .row(addressed_row),
    .read_address(addressed_read_address),
    .prestart(addressed_prestart),
    .veto_enable(addressed_veto_enable),
    .bypass(addressed_bypass),
    .output_enable(addressed_output_enable),
    .output_start(addressed_output_start),
    .output_config(addressed_output_config)
  );

  // Carry the row state and register the read addresses
  always_ff @(posedge dec_clk) begin
    read_address <= addressed_read_address;
    row_number[1] <= addressed_row;
    row_prestart[1] <= addressed_prestart;
    row_veto_enable[1] <= addressed_veto_enable;
    row_bypass[1] <= addressed_bypass;
    output_enable[1] <= addressed_output_enable;
    output_start[1] <= addressed_output_start;
    output_config[1] <= addressed_output_config;
    for (int stage = 2; stage <= 10; stage++) begin
      row_number[stage] <= row_number[stage-1];
    end
    for (int stage = 2; stage <= 9; stage++) begin
      row_prestart[stage] <= row_prestart[stage-1];
      row_veto_enable[stage] <= row_veto_enable[stage-1];
      row_bypass[stage] <= row_bypass[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      output_enable[stage] <= output_enable[stage-1];
      output_start[stage] <= output_start[stage-1];
      output_config[stage] <= output_config[stage-1];
    end
  end

  // Carry the real row
  for (genvar stage = 1; stage <= 9; stage++) begin : gen_row_carry
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      gated_register #(
        .WIDTH(2 * GROUP_BITS)
      ) u_carry (
        .clk(dec_clk),
        .test_enable(scan_en),
        .enable(stage_valid[stage-1]),
        .d({row_flag[stage-1][GROUP_BITS*group +: GROUP_BITS], row_data[stage-1][GROUP_BITS*group +: GROUP_BITS]}),
        .q({row_flag[stage][GROUP_BITS*group +: GROUP_BITS], row_data[stage][GROUP_BITS*group +: GROUP_BITS]})
      );
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_flag_carry
    gated_register #(
      .WIDTH(GROUP_BITS)
    ) u_carry (
      .clk(dec_clk),
      .test_enable(scan_en),
      .enable(stage_valid[9]),
      .d(row_flag[9][GROUP_BITS*group +: GROUP_BITS]),
      .q(row_flag[10][GROUP_BITS*group +: GROUP_BITS])
    );
  end

  // Window banks
  window_bank u_bank_g0_p0 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0])
  );

  window_bank u_bank_g1_p0 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1])
  );

  window_bank u_bank_g2_p0 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[2]),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .write_mask(write_mask[2])
  );

  window_bank u_bank_g3_p0 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[3]),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .write_mask(write_mask[3])
  );

  window_bank u_bank_g0_p1 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[4]),
    .read_data(read_data[4]),
    .write_enable(write_enable[4]),
    .write_address(write_address[4]),
    .write_data(write_data[4]),
    .write_mask(write_mask[4])
  );

  window_bank u_bank_g1_p1 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[5]),
    .read_data(read_data[5]),
    .write_enable(write_enable[5]),
    .write_address(write_address[5]),
    .write_data(write_data[5]),
    .write_mask(write_mask[5])
  );

  window_bank u_bank_g2_p1 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[6]),
    .read_data(read_data[6]),
    .write_enable(write_enable[6]),
    .write_address(write_address[6]),
    .write_data(write_data[6]),
    .write_mask(write_mask[6])
  );

  window_bank u_bank_g3_p1 (
    .clk(dec_clk),
    .read_enable(stage_valid[1]),
    .read_address(read_address[7]),
    .read_data(read_data[7]),
    .write_enable(write_enable[7]),
    .write_address(write_address[7]),
    .write_data(write_data[7]),
    .write_mask(write_mask[7])
  );

  // Register the reads at E2 and split them at E3
  window_read u_read (
    .clk(dec_clk),
    .test_enable(scan_en),
    .read_valid(stage_valid[2]),
    .read_parity(row_number[2][0]),
    .read_prestart(row_prestart[2]),
    .bank_data(read_data),
    .row_parity(row_number[3][0]),
    .virtual_data(gathered_data),
    .virtual_flag(gathered_flag),
    .output_data(leaving_data),
    .output_flag(leaving_flag)
  );

  // Register the output row at E3. The transfer flags clear at once with the pin.
  reset_register #(
    .WIDTH(2)
  ) u_reset_output (
    .clk(dec_clk),
    .rst_n(rst_n),
    .d({stage_valid[3] && output_enable[3], stage_valid[3] && output_start[3]}),
    .q({out_valid, out_start})
  );

  always_ff @(posedge dec_clk) begin
    if (!rst_n) begin
      out_cfg <= 8'h00;
    end else begin
      out_cfg <= (stage_valid[3] && output_start[3]) ? {2'b00, output_config[3]} : 8'h00;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_output
    gated_register #(
      .WIDTH(2 * GROUP_BITS)
    ) u_output (
      .clk(dec_clk),
      .test_enable(scan_en),
      .enable(rst_n && stage_valid[3] && output_enable[3]),
      .d({leaving_flag[GROUP_BITS*group +: GROUP_BITS], leaving_data[GROUP_BITS*group +: GROUP_BITS]}),
      .q({out_flag[GROUP_BITS*group +: GROUP_BITS], out_data[GROUP_BITS*group +: GROUP_BITS]})
    );
  end

  // Compute the syndromes at E3
  syndrome u_syndrome (
    .clk(dec_clk),
    .codeword({row_data[3], gathered_data}),
    .s1,
    .s3,
    .parity
  );

  // Carry the gathered row
  for (genvar group = 0; group < GROUPS; group++) begin : gen_gather_carry
    gated_register #(
      .WIDTH(2 * GROUP_BITS)
    ) u_carry (
      .clk(dec_clk),
      .test_enable(scan_en),
      .enable(stage_valid[3]),
      .d({gathered_flag[GROUP_BITS*group +: GROUP_BITS], gathered_data[GROUP_BITS*group +: GROUP_BITS]}),
      .q({virtual_flag[4][GROUP_BITS*group +: GROUP_BITS], virtual_data[4][GROUP_BITS*group +: GROUP_BITS]})
    );
  end

  for (genvar stage = 5; stage <= 9; stage++) begin : gen_virtual_carry
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      gated_register #(
        .WIDTH(2 * GROUP_BITS)
      ) u_carry (
        .clk(dec_clk),
        .test_enable(scan_en),
        .enable(stage_valid[stage-1]),
        .d({virtual_flag[stage-1][GROUP_BITS*group +: GROUP_BITS], virtual_data[stage-1][GROUP_BITS*group +: GROUP_BITS]}),
        .q({virtual_flag[stage][GROUP_BITS*group +: GROUP_BITS], virtual_data[stage][GROUP_BITS*group +: GROUP_BITS]})
      );
    end
  end

  // Locate errors in E4 to E7
  error_locator u_locator (
    .clk(dec_clk),
    .s1,
    .s3,
    .parity,
    .exponent_a,
    .exponent_b,
    .use_a,
    .use_b,
    .use_last,
    .failed(decode_failed),
    .error_count
  );

  // Build the error pattern at E8
  error_pattern u_pattern (
    .clk(dec_clk),
    .test_enable(scan_en),
    .valid(stage_valid[8]),
    .exponent_a,
    .exponent_b,
    .use_a,
    .use_b,
    .use_last,
    .pattern,
    .group_hit
  );

  always_ff @(posedge dec_clk) begin
    decode_failed_e8 <= decode_failed;
    error_count_e8 <= error_count;
  end

  // Veto and form the write data at E9
  veto u_veto (
    .clk(dec_clk),
    .rst_n(engine_rst_n),
    .test_enable(scan_en),
    .valid(stage_valid[9]),
    .row(row_number[9]),
    .pattern,
    .group_hit,
    .prestart(row_prestart[9]),
    .veto_enable(row_veto_enable[9]),
    .bypass(row_bypass[9]),
    .decode_failed(decode_failed_e8),
    .error_count(error_count_e8),
    .virtual_data(virtual_data[9]),
    .virtual_flag(virtual_flag[9]),
    .real_data(row_data[9]),
    .real_flag(row_flag[9]),
    .corrected_data,
    .word_valid,
    .word_group,
    .word_address,
    .word_mask,
    .word_data,
    .corrected_count,
    .vetoed,
    .failed
  );

  // Register the events at E10. The event flag clears at once with the pin.
  reset_register u_reset_event (
    .clk(dec_clk),
    .rst_n(rst_n),
    .d(stage_valid[10]),
    .q(event_valid)
  );

  always_ff @(posedge dec_clk) begin
    if (!rst_n) begin
      event_corrected <= 2'd0;
      event_vetoed <= 1'b0;
      event_failed <= 1'b0;
    end else begin
      event_corrected <= stage_valid[10] ? corrected_count : 2'd0;
      event_vetoed <= stage_valid[10] && vetoed;
      event_failed <= stage_valid[10] && failed;
    end
  end

  // Queue corrections at E10 for the writes at E11
  correction_table #(
    .DEPTH(PCT_DEPTH)
  ) u_table (
    .clk(dec_clk),
    .rst_n(engine_rst_n),
    .pin_rst_n(rst_n),
    .test_enable(scan_en),
    .word_valid,
    .word_group,
    .word_address,
    .word_mask,
    .word_data,
    .row_parity(row_number[10][0]),
    .next_row_parity(row_number[9][0]),
    .next_real_write(stage_valid[9]),
    .drain_enable,
    .drain_address,
    .drain_mask,
    .drain_data
  );

  // Write the real row under a full mask, else a table word
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_write_port
    localparam int GROUP = bank % GROUPS;
    localparam logic PARITY = (bank / GROUPS) != 0;

    logic real_write;

    assign real_write = stage_valid[10] && (row_number[10][0] == PARITY);
    assign write_enable[bank] = real_write || drain_enable[bank];
    assign write_address[bank] = real_write ? row_number[10][7:1] : drain_address[bank];
    assign write_data[bank] = real_write ? {row_flag[10][GROUP_BITS*GROUP +: GROUP_BITS], corrected_data[GROUP_BITS*GROUP +: GROUP_BITS]}
                                         : {{GROUP_BITS{1'b0}}, drain_data[bank]};
    assign write_mask[bank] = real_write ? '1 : {{GROUP_BITS{1'b0}}, drain_mask[bank]};

    // The table never drains into the bank that takes the real row
    assert property (@(posedge dec_clk) disable iff (!rst_n || !engine_rst_n) !(real_write && drain_enable[bank]));
  end

endmodule
