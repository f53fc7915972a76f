// Window addressing and stream tracking

module window_addressing
  import zipper_engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic             valid,
  input  logic             start,
  input  logic [7:0]       configuration,
  output logic [7:0]       row,
  output logic [BANKS-1:0][6:0] read_address,
  output logic [GROUPS-1:0] prestart,
  output logic             veto_enable,
  output logic             bypass,
  output logic             output_enable,
  output logic             output_start,
  output logic [5:0]       output_config
);

  logic [7:0] row_count;
  logic [7:0] rows_since_start;
  logic window_filled;
  logic veto_enable_setting;
  logic bypass_setting;
  logic stream_start;
  logic [7:0] distance;
  logic [6:0] output_address;
  logic [GROUPS-1:0][6:0] gather_address;
  logic queue_valid;
  logic [7:0] queue_release;
  logic [5:0] queue_config;
  logic queue_match;

  assign stream_start = valid && start;

  // Count rows since the stream start
  assign distance = stream_start ? 8'd0 : rows_since_start;

  // Address the gathers and the output read. Row i - 255 is row i + 1
  // modulo 256.
  assign output_address = 7'((row_count + 8'd1) >> 1);
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      gather_address[group] = 7'((row_count - GROUP_DELAYS[8*group +: 8]) >> 1);
    end
  end

  // Start marks waiting for their output read. A mark leaves with the output
  // read of row s + 255, so it is stored as s - 1 to compare with the count.
  assign queue_match = queue_valid && (queue_release == row_count);

  start_queue u_start_queue (
    .clk,
    .rst_n,
    .pin_rst_n,
    .push(stream_start),
    .push_release(row_count - 8'd1),
    .push_config(configuration[7:2]),
    .pop(valid && queue_match),
    .head_valid(queue_valid),
    .head_release(queue_release),
    .head_config(queue_config)
  );

  // Count rows and take settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 8'd0;
      rows_since_start <= 8'd0;
      window_filled <= 1'b0;
      veto_enable_setting <= 1'b1;
      bypass_setting <= 1'b0;
    end else begin
      if (valid) begin
        row_count <= row_count + 8'd1;
        rows_since_start <= (distance == 8'hff) ? 8'hff : distance + 8'd1;
      end
      if (valid && row_count == 8'hff) begin
        window_filled <= 1'b1;
      end
      if (stream_start) begin
        veto_enable_setting <= configuration[0];
        bypass_setting <= configuration[1];
      end
    end
  end

  // Pass the row state to E1
  assign row = row_count;
  assign veto_enable = stream_start ? configuration[0] : veto_enable_setting;
  assign bypass = stream_start ? configuration[1] : bypass_setting;
  assign output_enable = window_filled || (row_count == 8'hff);
  assign output_start = queue_match;
  assign output_config = queue_config;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if ((bank / GROUPS) == int'(row_count[0])) begin
        read_address[bank] = gather_address[bank % GROUPS];
      end else begin
        read_address[bank] = output_address;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      prestart[group] = (distance < GROUP_DELAYS[8*group +: 8]);
    end
  end

endmodule
