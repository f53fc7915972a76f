// Zipper decoder top

module zipper_decoder (
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         in_valid,
  input  logic         in_type,
  input  logic [127:0] in_data,
  input  logic [255:0] in_rel,
  input  logic         dec_clk,
  input  logic         dec_rst_n,
  output logic         out_valid,
  output logic         out_type,
  output logic [127:0] out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic              dsp_side_rst_n;
  logic              dec_rst_n_at_dsp;
  logic              write_rst_n;
  logic              dec_side_rst_n;
  logic              dsp_rst_n_at_dec;
  logic              read_rst_n;
  logic              read_rst_n_next;
  logic [3:0]        engine_rst_n;
  logic              config_rst_n;
  logic [3:0]        counter_rst_n;
  logic              gearbox_rst_n;

  logic              write_enable;
  logic [5:0]        write_address;
  logic [383:0]      write_data;
  logic [6:0]        write_pointer_gray;
  logic [6:0]        write_pointer_gray_at_dec;
  logic [63:0]       type_column;
  logic              read_enable;
  logic [5:0]        read_address;
  logic [6:0]        read_pointer_gray;
  logic [6:0]        read_pointer_gray_at_dsp;
  logic              entry_valid;
  logic              entry_type;
  logic [383:0]      entry_data;

  logic [1:0]        threshold;
  logic              veto_enable;
  logic [3:0]        bypass;
  logic              clear_counters;
  logic              status_request;
  logic              row_start;

  logic [4:0]        stream_valid;
  logic [4:0]        stream_start;
  // The last engine's flags, settings and parity bits have no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][7:0]   stream_cfg;
  logic [4:0][127:0] stream_data;
  logic [4:0][127:0] stream_flag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]        event_valid;
  logic [3:0][1:0]   event_corrected;
  logic [3:0]        event_vetoed;
  logic [3:0]        event_failed;
  logic [3:0][95:0]  engine_counts;

  logic              payload_ready;
  logic [127:0]      payload_word;
  logic              status_send;
  logic [127:0]      status_word;

  // Synchronize the resets in each domain
  reset_sync u_reset_sync_dsp (
    .clk         (dsp_clk),
    .async_rst_n (dsp_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dsp_side_rst_n)
  );

  reset_sync u_reset_sync_dec_at_dsp (
    .clk         (dsp_clk),
    .async_rst_n (dec_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dec_rst_n_at_dsp)
  );

  reset_sync u_reset_sync_dec (
    .clk         (dec_clk),
    .async_rst_n (dec_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dec_side_rst_n)
  );

  reset_sync u_reset_sync_dsp_at_dec (
    .clk         (dec_clk),
    .async_rst_n (dsp_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (dsp_rst_n_at_dec)
  );

  // Hold each side of the FIFO empty until both domains are out of reset
  assign write_rst_n = dsp_side_rst_n && dec_rst_n_at_dsp;
  assign read_rst_n_next = dec_side_rst_n && dsp_rst_n_at_dec;

  // Register the read side's reset so that a dsp_clk reset in mid-traffic
  // stops the read on a clock edge, and a row reaches u_engine0 whole or not
  // at all. It still stops before the write pointer's return to zero arrives.
  always_ff @(posedge dec_clk) begin
    read_rst_n <= read_rst_n_next;
  end

  // Pipeline the engine resets along the south band
  // Every stage clears as soon as the reset asserts, so each engine's rst_n is low before its first edge.
  // Release still moves one stage per edge.
  reset_pipeline #(
    .DEPTH (4)
  ) u_reset_engine (
    .clk         (dec_clk),
    .async_rst_n (dec_side_rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (engine_rst_n)
  );

  // Register the reset again for each wide group
  // Each copy is placed with its own group, so that the reset no longer crosses the whole top to every
  // flop in one cycle. The copies are kept, or synthesis merges these identical flops back into one. The
  // egress registers stay on the direct reset, which clears out_valid as soon as it asserts.
  (* keep *)
  always_ff @(posedge dec_clk) begin
    config_rst_n <= dec_side_rst_n;
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_counter_reset
    (* keep *)
    always_ff @(posedge dec_clk) begin
      counter_rst_n[engine] <= dec_side_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge dec_clk) begin
    gearbox_rst_n <= dec_side_rst_n;
  end

  // Ingress and FIFO write side
  fifo_write u_fifo_write (
    .clk                (dsp_clk),
    .rst_n              (write_rst_n),
    .in_valid           (in_valid),
    .in_type            (in_type),
    .in_data            (in_data),
    .in_rel             (in_rel),
    .read_pointer_gray  (read_pointer_gray_at_dsp),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .type_column        (type_column)
  );

  // FIFO banks, 64 bits of each entry apiece
  fifo_bank u_fifo_bank0 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[63:0])
  );

  fifo_bank u_fifo_bank1 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[127:64])
  );

  fifo_bank u_fifo_bank2 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[191:128])
  );

  fifo_bank u_fifo_bank3 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[255:192])
  );

  fifo_bank u_fifo_bank4 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[319:256])
  );

  fifo_bank u_fifo_bank5 (
    .write_clk     (dsp_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[383:320]),
    .read_clk      (dec_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry_data[383:320])
  );

  // Pass the Gray pointers across
  sync_2ff #(
    .WIDTH (7)
  ) u_sync_write_pointer (
    .clk (dec_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_at_dec)
  );

  sync_2ff #(
    .WIDTH (7)
  ) u_sync_read_pointer (
    .clk (dsp_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_at_dsp)
  );

  // FIFO read side
  fifo_read u_fifo_read (
    .clk                (dec_clk),
    .rst_n              (read_rst_n),
    .write_pointer_gray (write_pointer_gray_at_dec),
    .type_column        (type_column),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_pointer_gray  (read_pointer_gray),
    .entry_valid        (entry_valid),
    .entry_type         (entry_type)
  );

  // Configuration and stream starts
  config_decode u_config_decode (
    .clk            (dec_clk),
    .rst_n          (config_rst_n),
    .read_rst_n     (read_rst_n),
    .entry_valid    (entry_valid),
    .entry_type     (entry_type),
    .packet         (entry_data[19:0]),
    .threshold      (threshold),
    .veto_enable    (veto_enable),
    .bypass         (bypass),
    .clear_counters (clear_counters),
    .status_request (status_request),
    .row_start      (row_start)
  );

  // Marked rows into the first engine
  row_feed u_row_feed (
    .clk         (dec_clk),
    .rst_n       (dec_side_rst_n),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry_type  (entry_type),
    .entry_data  (entry_data),
    .row_start   (row_start),
    .threshold   (threshold),
    .feed_valid  (stream_valid[0]),
    .feed_start  (stream_start[0]),
    .feed_data   (stream_data[0]),
    .feed_flag   (stream_flag[0])
  );

  // Drive in_cfg from the settings registers. The engine samples it one edge after the start row is
  // registered, before a later packet can change them.
  assign stream_cfg[0] = {bypass[3], veto_enable, bypass[2], veto_enable, bypass[1], veto_enable, bypass[0], veto_enable};

  // Engine chain, west to east
  zipper_engine u_engine0 (
    .dec_clk         (dec_clk),
    .rst_n           (engine_rst_n[0]),
    .in_valid        (stream_valid[0]),
    .in_start        (stream_start[0]),
    .in_cfg          (stream_cfg[0]),
    .in_data         (stream_data[0]),
    .in_flag         (stream_flag[0]),
    .out_valid       (stream_valid[1]),
    .out_start       (stream_start[1]),
    .out_cfg         (stream_cfg[1]),
    .out_data        (stream_data[1]),
    .out_flag        (stream_flag[1]),
    .event_valid     (event_valid[0]),
    .event_corrected (event_corrected[0]),
    .event_vetoed    (event_vetoed[0]),
    .event_failed    (event_failed[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  zipper_engine u_engine1 (
    .dec_clk         (dec_clk),
    .rst_n           (engine_rst_n[1]),
    .in_valid        (stream_valid[1]),
    .in_start        (stream_start[1]),
    .in_cfg          (stream_cfg[1]),
    .in_data         (stream_data[1]),
    .in_flag         (stream_flag[1]),
    .out_valid       (stream_valid[2]),
    .out_start       (stream_start[2]),
    .out_cfg         (stream_cfg[2]),
    .out_data        (stream_data[2]),
    .out_flag        (stream_flag[2]),
    .event_valid     (event_valid[1]),
    .event_corrected (event_corrected[1]),
    .event_vetoed    (event_vetoed[1]),
    .event_failed    (event_failed[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  zipper_engine u_engine2 (
    .dec_clk         (dec_clk),
    .rst_n           (engine_rst_n[2]),
    .in_valid        (stream_valid[2]),
    .in_start        (stream_start[2]),
    .in_cfg          (stream_cfg[2]),
    .in_data         (stream_data[2]),
    .in_flag         (stream_flag[2]),
    .out_valid       (stream_valid[3]),
    .out_start       (stream_start[3]),
    .out_cfg         (stream_cfg[3]),
    .out_data        (stream_data[3]),
    .out_flag        (stream_flag[3]),
    .event_valid     (event_valid[2]),
    .event_corrected (event_corrected[2]),
    .event_vetoed    (event_vetoed[2]),
    .event_failed    (event_failed[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  zipper_engine u_engine3 (
    .dec_clk         (dec_clk),
    .rst_n           (engine_rst_n[3]),
    .in_valid        (stream_valid[3]),
    .in_start        (stream_start[3]),
    .in_cfg          (stream_cfg[3]),
    .in_data         (stream_data[3]),
    .in_flag         (stream_flag[3]),
    .out_valid       (stream_valid[4]),
    .out_start       (stream_start[4]),
    .out_cfg         (stream_cfg[4]),
    .out_data        (stream_data[4]),
    .out_flag        (stream_flag[4]),
    .event_valid     (event_valid[3]),
    .event_corrected (event_corrected[3]),
    .event_vetoed    (event_vetoed[3]),
    .event_failed    (event_failed[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // Result counters in the north band
  event_counter u_counter0 (
    .clk             (dec_clk),
    .rst_n           (counter_rst_n[0]),
    .scan_en         (scan_en),
    .clear           (clear_counters),
    .event_valid     (event_valid[0]),
    .event_corrected (event_corrected[0]),
    .event_vetoed    (event_vetoed[0]),
    .event_failed    (event_failed[0]),
    .counts          (engine_counts[0])
  );

  event_counter u_counter1 (
    .clk             (dec_clk),
    .rst_n           (counter_rst_n[1]),
    .scan_en         (scan_en),
    .clear           (clear_counters),
    .event_valid     (event_valid[1]),
    .event_corrected (event_corrected[1]),
    .event_vetoed    (event_vetoed[1]),
    .event_failed    (event_failed[1]),
    .counts          (engine_counts[1])
  );

  event_counter u_counter2 (
    .clk             (dec_clk),
    .rst_n           (counter_rst_n[2]),
    .scan_en         (scan_en),
    .clear           (clear_counters),
    .event_valid     (event_valid[2]),
    .event_corrected (event_corrected[2]),
    .event_vetoed    (event_vetoed[2]),
    .event_failed    (event_failed[2]),
    .counts          (engine_counts[2])
  );

  event_counter u_counter3 (
    .clk             (dec_clk),
    .rst_n           (counter_rst_n[3]),
    .scan_en         (scan_en),
    .clear           (clear_counters),
    .event_valid     (event_valid[3]),
    .event_corrected (event_corrected[3]),
    .event_vetoed    (event_vetoed[3]),
    .event_failed    (event_failed[3]),
    .counts          (engine_counts[3])
  );

  // Status reply
  status_reply u_status_reply (
    .clk            (dec_clk),
    .rst_n          (dec_side_rst_n),
    .scan_en        (scan_en),
    .status_request (status_request),
    .payload_ready  (payload_ready),
    .threshold      (threshold),
    .veto_enable    (veto_enable),
    .bypass         (bypass),
    .counts         (engine_counts),
    .status_send    (status_send),
    .status_word    (status_word)
  );

  // Parity stripping and repacking
  egress_gearbox u_egress_gearbox (
    .clk           (dec_clk),
    .rst_n         (gearbox_rst_n),
    .scan_en       (scan_en),
    .row_valid     (stream_valid[4]),
    .row_start     (stream_start[4]),
    .row_payload   (stream_data[4][110:0]),
    .payload_ready (payload_ready),
    .payload_word  (payload_word)
  );

  egress_port u_egress_port (
    .clk           (dec_clk),
    .rst_n         (dec_side_rst_n),
    .scan_en       (scan_en),
    .payload_ready (payload_ready),
    .payload_word  (payload_word),
    .status_send   (status_send),
    .status_word   (status_word),
    .out_valid     (out_valid),
    .out_type      (out_type),
    .out_data      (out_data)
  );

  // Tie the top's own chains, which scan insertion stitches
  assign scan_out[35:32] = 4'd0;

endmodule
