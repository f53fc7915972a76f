// Zipper decoder top testbench

module zipper_decoder_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int IN_LINES = 16384;
  localparam int OUT_LINES = 16384;
  localparam int MARKERS = 256;
  // dsp_clk at 937.5 MHz: periods of 1067, 1067 and 1066 ps in turn, 3.2 ns every three
  localparam real DSP_PERIOD_NS = 3.2 / 3.0;
  localparam int SHOWN = 8;
  localparam int GIVE_UP = 64;
  localparam int IDLE_CYCLES = 200;
  localparam int PACKING_WORDS = 111;
  localparam int PAYLOAD_BITS = 111;
  localparam int RATE_WORDS = 2000;
  localparam int MAX_STREAMS = 16;
  localparam int LOST_MAX = 8;
  localparam int DSP_DRAIN_CYCLES = 12;
  localparam int RELEASE_EDGES = 3;
  localparam int TRAFFIC_CYCLES = 8;
  localparam int REPLY_CYCLES = 64;
  localparam real FLIGHT_NS = 40.0;
  localparam real SETTLE_NS = 0.001;

  localparam logic [7:0] ITEM_ROW = 8'h01;
  localparam logic [7:0] ITEM_PACKET = 8'h02;
  localparam logic [7:0] ITEM_IDLE = 8'h10;
  localparam logic [7:0] ITEM_DSP_RESET = 8'h20;
  localparam logic [7:0] ITEM_DEC_RESET = 8'h21;
  localparam logic [7:0] ITEM_DSP_RESET_LIVE = 8'h22;
  localparam logic [7:0] ITEM_WAIT = 8'h30;
  localparam logic [7:0] ITEM_END = 8'hff;

  localparam logic [7:0] WORD_PAYLOAD = 8'h00;
  localparam logic [7:0] WORD_STATUS = 8'h01;
  localparam logic [7:0] WORD_DEC_RESET = 8'h20;
  localparam logic [7:0] WORD_VARIANTS = 8'h30;
  localparam logic [7:0] WORD_VARIANT = 8'h31;
  localparam logic [7:0] WORD_VARIANTS_END = 8'h32;
  localparam logic [7:0] WORD_END = 8'hff;

  // Status bits outside the counters, engine index, threshold, veto enable and bypass
  localparam logic [127:0] STATUS_UNUSED = {12'hfff, 4'h0, 3'h7, 1'b0, 2'h3, 2'h0, 6'h3f, 98'h0};

  // Status request alone, and the settings after a dec_clk reset (threshold 3, veto enable 1, bypass 0)
  localparam logic [127:0] STATUS_REQUEST = 128'h8;
  localparam logic [127:0] STATUS_AFTER_RESET = {12'h0, 4'h0, 3'h0, 1'b1, 2'h0, 2'h3, 104'h0};

  // Ports
  logic dsp_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic dsp_rst_n = 1'b1;
  logic dec_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_type = 1'b0;
  logic [127:0] in_data = '0;
  logic [255:0] in_rel = '0;
  logic test_mode = 1'b0;
  logic out_valid;
  logic out_type;
  logic [127:0] out_data;
  logic [35:0] scan_out;

  zipper_decoder dut (
    .dsp_clk   (dsp_clk),
    .dsp_rst_n (dsp_rst_n),
    .in_valid  (in_valid),
    .in_type   (in_type),
    .in_data   (in_data),
    .in_rel    (in_rel),
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .out_valid (out_valid),
    .out_type  (out_type),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "";
  int gaps = 0;
  bit probe_resets = 1'b0;
  real dec_period_ns = 0.941;

  // Case data
  logic [399:0] in_items [IN_LINES];
  logic [135:0] out_items [OUT_LINES];
  logic [127:0] payload_expected [OUT_LINES];
  logic [127:0] status_expected [OUT_LINES];
  int marker_at [MARKERS];
  int payload_count = 0;
  int status_count = 0;
  int marker_count = 0;

  // Egress record
  logic [127:0] status_seen [OUT_LINES];
  realtime payload_time [OUT_LINES];
  int payload_received = 0;
  int status_received = 0;
  longint dec_cycle = 0;
  longint last_valid_cycle = 0;
  bit egress_held = 1'b0;
  int release_edges = 0;
  int reply_due = -1;
  longint reply_from_cycle = 0;

  // Streams that dsp_clk resets in traffic end, and the payload words as they leave. The expected payload of
  // each stream that a reset ends depends on the rows that the reset took from the FIFO.
  int stream_count = 1;
  int lost_rows [MAX_STREAMS];
  int group_first [MAX_STREAMS + 1];
  logic [127:0] payload_seen [OUT_LINES];

  // Results
  int errors = 0;
  int mismatches = 0;
  int extra_words = 0;
  int dec_resets = 0;
  int rows_sent = 0;
  realtime row_time [IN_LINES];
  realtime deadline_ns = 0.0;

  // Generate dsp_clk
  initial begin
    forever begin
      for (int phase = 0; phase < 3; phase++) begin
        realtime period;
        period = phase == 2 ? 1.066 : 1.067;
        #(period / 2.0);
        dsp_clk = 1'b1;
        #(period / 2.0);
        dsp_clk = 1'b0;
      end
    end
  end

  // Generate dec_clk
  // Start at an odd femtosecond offset, so that no dec_clk edge ever meets a dsp_clk edge or a bench drive.
  initial begin
    void'($value$plusargs("period_ns=%f", dec_period_ns));
    #0.3719371;
    forever begin
      dec_clk = 1'b1;
      #(dec_period_ns / 2.0);
      dec_clk = 1'b0;
      #(dec_period_ns / 2.0);
    end
  end

  task automatic finish_run();
    if (errors == 0 && mismatches == 0 && extra_words == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d payload mismatches, %0d extra words", errors, mismatches, extra_words);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  // Stop early once the run is clearly lost
  always @(posedge dsp_clk) begin
    if (errors + mismatches + extra_words > GIVE_UP) begin
      $display("giving up after %0d faults", errors + mismatches + extra_words);
      finish_run();
    end
  end

  // Watchdog
  initial begin
    wait (deadline_ns > 0.0);
    #(deadline_ns);
    $display("watchdog: no verdict after %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Follow the egress through each dec_clk reset
  // The egress may show a word only from the third dec_clk edge after dec_rst_n rises, once the synchronizer
  // has released its register. The window opens with the pin, from time 0 on.
  always @(negedge dec_rst_n) begin
    egress_held = 1'b1;
    release_edges = 0;
  end

  always @(posedge dec_clk) begin
    if (egress_held && dec_rst_n) begin
      release_edges++;
      if (release_edges == RELEASE_EDGES) begin
        egress_held = 1'b0;
      end
    end
  end

  // Check out_valid whenever it or the window moves, once the time step has settled
  always begin
    @(out_valid or egress_held);
    #(SETTLE_NS);
    if (egress_held && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b while dec_clk's domain is in reset", out_valid));
    end
  end

  // Collect egress words
  always @(posedge dec_clk) begin
    dec_cycle++;
    if (out_valid) begin
      last_valid_cycle = dec_cycle;
      if (!out_type) begin
        take_payload(out_data);
      end else begin
        take_status(out_data);
      end
    end
  end

  function automatic void take_payload(logic [127:0] word);
    if (stream_count > 1) begin
      if (payload_received < OUT_LINES) payload_seen[payload_received] = word;
    end else if (payload_received < payload_count) begin
      if (word !== payload_expected[payload_received]) begin
        if (mismatches < SHOWN) begin
          $display("payload word %0d: got %032h, expected %032h", payload_received, word, payload_expected[payload_received]);
        end
        mismatches++;
      end
    end else begin
      if (extra_words < SHOWN) begin
        $display("payload word %0d: got %032h, expected none", payload_received, word);
      end
      extra_words++;
    end
    if (payload_received < OUT_LINES) begin
      payload_time[payload_received] = $realtime;
    end
    payload_received++;
    if (payload_received % 2048 == 0) begin
      $display("%0d payload words received", payload_received);
    end
  endfunction

  // Check every reply for shape as it leaves
  function automatic void take_status(logic [127:0] word);
    int engine = status_received % 4;
    if (word[97:96] != engine[1:0]) begin
      fail($sformatf("status word %0d carries engine %0d, expected %0d", status_received, word[97:96], engine));
    end
    if ((word & STATUS_UNUSED) != '0) begin
      fail($sformatf("status word %0d has unused bits set: %032h", status_received, word));
    end
    if (status_received < OUT_LINES) begin
      status_seen[status_received] = word;
    end
    if (reply_due >= 0) begin
      check_first_reply(word, engine);
    end
    status_received++;
    if (engine == 3 && status_received <= 64) begin
      $display("status reply %0d received", status_received / 4);
    end
  endfunction

  // Check the reply requested at the first cycles after a dec_clk reset
  // It must be the first word out, with the reset settings and zero counts. The request leaves the FIFO ahead
  // of the first row's events, so no count can have moved.
  function automatic void check_first_reply(logic [127:0] word, int engine);
    logic [127:0] expected = STATUS_AFTER_RESET | (128'(engine) << 96);
    if (word !== expected) begin
      fail($sformatf("reply after dec_clk reset, word %0d: got %032h, expected %032h", engine, word, expected));
    end
    if (engine == 0) begin
      if (payload_received != marker_at[dec_resets - 1]) begin
        fail("a payload word leaves ahead of the first reply after a dec_clk reset");
      end
      if (dec_cycle - reply_from_cycle > REPLY_CYCLES) begin
        fail($sformatf("first reply after dec_clk reset leaves %0d dec_clk cycles after the release", dec_cycle - reply_from_cycle));
      end
      $display("first word after dec_clk reset %0d: status reply, %0d dec_clk cycles after dec_rst_n rises", dec_resets - 1,
               dec_cycle - reply_from_cycle);
    end
    if (engine == 3) begin
      reply_due = -1;
    end
  endfunction

  // Compose the expected payload from the case's lines, with the variant of each stream's end that
  // lost_rows gives, and note where each group of variants begins
  function automatic void compose_payload();
    int group = -1;
    int variant = -1;
    bit in_group = 1'b0;
    int count = 0;
    for (int line = 0; line < OUT_LINES; line++) begin
      logic [7:0] kind;
      kind = out_items[line][135:128];
      if (kind == WORD_END) break;
      case (kind)
        WORD_VARIANTS: begin
          group++;
          in_group = 1'b1;
          variant = -1;
          if (group < MAX_STREAMS) group_first[group] = count;
        end
        WORD_VARIANT: variant = int'(out_items[line][31:0]);
        WORD_VARIANTS_END: in_group = 1'b0;
        WORD_PAYLOAD: begin
          if (!in_group || (group < MAX_STREAMS && variant == lost_rows[group])) begin
            payload_expected[count] = out_items[line][127:0];
            count++;
          end
        end
        default: ;
      endcase
    end
    payload_count = count;
    group_first[group + 1 < MAX_STREAMS ? group + 1 : MAX_STREAMS] = count;
  endfunction

  // Find the rows that each dsp_clk reset in traffic took from the FIFO
  // Exactly one count must make the payload from the reset's group of variants up to the next group, the new
  // stream's first words included, match what left. A start on any row but the first row taken after the reset
  // moves the padded word and changes the new stream's decoding, so no count matches it.
  task automatic match_lost_rows();
    for (int group = 0; group < stream_count - 1; group++) begin
      int found = -1;
      int matching = 0;
      for (int lost = 0; lost <= LOST_MAX; lost++) begin
        bit same = 1'b1;
        lost_rows[group] = lost;
        compose_payload();
        for (int word = group_first[group]; word < group_first[group + 1]; word++) begin
          if (word >= payload_received || payload_seen[word] !== payload_expected[word]) same = 1'b0;
        end
        if (same) begin
          found = lost;
          matching++;
        end
      end
      if (matching != 1) begin
        fail($sformatf("the payload after dsp_clk reset %0d matches %0d counts of rows lost in the FIFO, not one", group,
                       matching));
        lost_rows[group] = 0;
      end else begin
        lost_rows[group] = found;
        $display("dsp_clk reset %0d: the payload matches %0d rows lost in the FIFO", group, found);
      end
    end
    compose_payload();
  endtask

  // Drive one ingress cycle
  // Inputs change at the falling edge of dsp_clk, half a period from the edge that samples them. Verilator
  // applies a nonblocking assignment in an initial block at once, so a drive at the rising edge would race.
  task automatic present(logic valid, logic packet, logic [127:0] data, logic [255:0] rel);
    @(negedge dsp_clk);
    in_valid = valid;
    in_type = packet;
    in_data = data;
    in_rel = rel;
  endtask

  task automatic present_idle();
    present(1'b0, 1'b0, '0, '0);
  endtask

  // Insert idle cycles by a fixed pseudo-random pattern
  // Gaps follow data rows only. Two status requests in adjacent packets must meet one reply, and a gap
  // between them could let the reply leave first.
  logic [15:0] gap_pattern = 16'hace1;

  task automatic insert_gap();
    if (gaps > 0) begin
      gap_pattern = {gap_pattern[14:0], gap_pattern[15] ^ gap_pattern[13] ^ gap_pattern[12] ^ gap_pattern[10]};
      if (gap_pattern[1:0] == 2'b00) begin
        repeat (1 + int'(gap_pattern[7:2]) % gaps) present_idle();
      end
    end
  endtask

  // Hold the ingress idle until the egress has been quiet for the given count
  task automatic wait_quiet(int cycles);
    longint from = dec_cycle;
    present_idle();
    while (dec_cycle - from < cycles || dec_cycle - last_valid_cycle < cycles) begin
      present_idle();
    end
  endtask

  // Account for the payload that a dec_clk reset cuts off
  // Rows offered within FLIGHT_NS of the reset may still be on their way, and each holds back the word that its
  // arrival would push out of the engines. Every word that did leave was compared in order.
  task automatic check_marker();
    int in_flight = 0;
    int short_words;
    for (int row = rows_sent - 1; row >= 0 && $realtime - row_time[row] < FLIGHT_NS; row--) begin
      in_flight++;
    end
    short_words = (in_flight * PAYLOAD_BITS + 127) / 128 + 1;
    if (dec_resets >= marker_count) begin
      fail($sformatf("dec_clk reset %0d has no marker in the expected output", dec_resets));
    end else begin
      if (payload_received > marker_at[dec_resets] || payload_received < marker_at[dec_resets] - short_words) begin
        fail($sformatf("%0d payload words before dec_clk reset %0d, expected %0d less at most %0d for %0d rows in flight",
                       payload_received, dec_resets, marker_at[dec_resets], short_words, in_flight));
      end
      $display("dec_clk reset %0d: %0d of %0d payload words out, %0d rows in flight", dec_resets, payload_received,
               marker_at[dec_resets], in_flight);
      payload_received = marker_at[dec_resets];
    end
    if (status_received % 4 != 0) begin
      fail($sformatf("dec_clk reset %0d cuts a status reply", dec_resets));
    end
    dec_resets++;
  endtask

  // Offer a row that must be dropped
  task automatic present_probe();
    present(1'b1, 1'b0, {128{1'b1}}, {256{1'b1}});
  endtask

  // Pulse one reset pin at a falling edge of dsp_clk
  // A dsp_clk reset follows a short drain, which empties the FIFO while the engines and the egress are still
  // busy, because a row caught in the FIFO may be lost and the model keeps every row. A dec_clk reset arrives
  // with rows still coming. The pin moves half a period from any rising edge, so the third rising edge after
  // its release is the first that may accept a transfer. The task returns at the falling edge before the
  // second rising edge, so that the next present() call drives for the third.
  //
  // A dsp_clk reset in traffic (live) comes with no drain, right after the last row, and holds the pin low for
  // five dsp_clk cycles.
  task automatic pulse_reset(bit dec_domain, bit live = 1'b0);
    longint payload_at_reset;
    if (!dec_domain && !live) begin
      repeat (DSP_DRAIN_CYCLES) present_idle();
    end
    @(negedge dsp_clk);
    if (dec_cycle - last_valid_cycle > TRAFFIC_CYCLES) begin
      fail($sformatf("no egress traffic in the %0d dec_clk cycles before the reset", TRAFFIC_CYCLES));
    end
    payload_at_reset = payload_received;
    if (dec_domain) begin
      $display("dec_clk reset at %0.3f ns", $realtime);
      dec_rst_n = 1'b0;
      check_marker();
    end else begin
      $display("dsp_clk reset%s at %0.3f ns", live ? " in traffic" : "", $realtime);
      dsp_rst_n = 1'b0;
      in_valid = 1'b0;
    end

    // Probe every dsp_clk edge while the ingress is held
    repeat (live ? 5 : 4) begin
      if (probe_resets) begin
        present_probe();
      end else begin
        present_idle();
      end
    end
    if (dec_domain) begin
      dec_rst_n = 1'b1;
      reply_from_cycle = dec_cycle;
    end else begin
      dsp_rst_n = 1'b1;
      if (payload_received == payload_at_reset) begin
        fail("no payload word leaves while dsp_rst_n is low");
      end
      $display("%0d payload words out while dsp_rst_n is low", payload_received - payload_at_reset);
    end

    // Probe the second edge after the release, one before the first accepting edge
    if (probe_resets) begin
      present_probe();
    end else begin
      present_idle();
    end
  endtask

  // Request status right behind the first row after a dec_clk reset
  task automatic request_first_reply();
    present(1'b1, 1'b1, STATUS_REQUEST, '0);
    reply_due = status_received;
  endtask

  // Read the case files
  task automatic read_cases();
    string in_name = {"tests/cases/top/", test_name, ".in.hex"};
    string out_name = {"tests/cases/top/", test_name, ".out.hex"};
    int file;
    int line;
    bit in_group = 1'b0;
    int variant = -1;

    foreach (in_items[index]) in_items[index] = {8'hff, 392'd0};
    foreach (out_items[index]) out_items[index] = {8'hff, 128'd0};
    foreach (marker_at[index]) marker_at[index] = 0;

    file = $fopen(in_name, "r");
    if (file == 0) begin
      fail({"cannot read ", in_name});
      finish_run();
    end
    $fclose(file);
    file = $fopen(out_name, "r");
    if (file == 0) begin
      fail({"cannot read ", out_name});
      finish_run();
    end
    $fclose(file);
    $readmemh(in_name, in_items);
    $readmemh(out_name, out_items);

    // Count the streams that dsp_clk resets in traffic begin
    for (line = 0; line < IN_LINES; line++) begin
      logic [7:0] kind;
      kind = in_items[line][399:392];
      if (kind == ITEM_END) break;
      if (kind == ITEM_DSP_RESET_LIVE) stream_count++;
    end
    if (stream_count > MAX_STREAMS) fail($sformatf("%s holds more than %0d streams", in_name, MAX_STREAMS));
    foreach (lost_rows[index]) lost_rows[index] = 0;

    // Split the expected output into payload and status streams, with no row lost to a reset at first. A dec_clk
    // reset's marker stands after the payload words before it.
    for (line = 0; line < OUT_LINES; line++) begin
      logic [7:0] kind;
      kind = out_items[line][135:128];
      if (kind == WORD_END) break;
      case (kind)
        WORD_VARIANTS: begin
          in_group = 1'b1;
          variant = -1;
        end
        WORD_VARIANT: variant = int'(out_items[line][31:0]);
        WORD_VARIANTS_END: in_group = 1'b0;
        WORD_PAYLOAD: begin
          if (!in_group || variant == 0) payload_count++;
        end
        WORD_STATUS: begin
          status_expected[status_count] = out_items[line][127:0];
          status_count++;
        end
        WORD_DEC_RESET: begin
          if (marker_count < MARKERS) marker_at[marker_count] = payload_count;
          marker_count++;
        end
        default: fail($sformatf("%s line %0d has unknown kind %02h", out_name, line + 1, kind));
      endcase
    end
    if (line == OUT_LINES) fail({out_name, " has no end line"});
    compose_payload();
    if (status_count % 4 != 0) fail($sformatf("%s holds %0d status words, not whole replies", out_name, status_count));
    if (marker_count > MARKERS) fail($sformatf("%s holds more than %0d reset markers", out_name, MARKERS));
    $display("%s: %0d payload words, %0d status words, %0d dec_clk resets", out_name, payload_count, status_count, marker_count);
  endtask

  // Bound the run from the items it holds
  function automatic realtime run_bound();
    realtime bound = 5000.0;
    for (int line = 0; line < IN_LINES; line++) begin
      logic [7:0] kind;
      logic [7:0] argument;
      kind = in_items[line][399:392];
      argument = in_items[line][391:384];
      if (kind == ITEM_END) break;
      case (kind)
        ITEM_ROW, ITEM_PACKET: bound += DSP_PERIOD_NS * (1 + gaps);
        ITEM_IDLE: bound += DSP_PERIOD_NS * argument;
        ITEM_DSP_RESET, ITEM_DEC_RESET, ITEM_DSP_RESET_LIVE: bound += 200.0;
        ITEM_WAIT: bound += 2000.0;
        default: bound += 0.0;
      endcase
    end
    return bound;
  endfunction

  // Measure the coded rate in steady state
  // Take the longest run of payload words in which no gap exceeds six dec_clk periods, which any stall breaks.
  // Each pair of words a whole number of 111-word packing periods apart meets the gearbox at one phase, but
  // each word's time is that of a dec_clk edge, up to one period from the ideal. So the span between the
  // words of a pair is averaged over one pair for each word of the run's first part, at least a packing
  // period of them, so that the pairs meet dsp_clk and dec_clk at many phases.
  task automatic report_rate();
    int first = 0;
    int best_first = 0;
    int best_words = 0;
    int stored = payload_received < OUT_LINES ? payload_received : OUT_LINES;
    int span;
    int pairs;
    real total = 0.0;
    real rate;

    for (int word = 1; word <= stored; word++) begin
      if (word == stored || payload_time[word] - payload_time[word - 1] > 6.0 * dec_period_ns) begin
        if (word - first > best_words) begin
          best_first = first;
          best_words = word - first;
        end
        first = word;
      end
    end
    span = ((best_words - PACKING_WORDS) / PACKING_WORDS) * PACKING_WORDS;
    if (span < RATE_WORDS) begin
      fail($sformatf("steady state holds %0d words, fewer than %0d and a packing period", best_words, RATE_WORDS));
      return;
    end
    pairs = best_words - span;
    for (int pair = 0; pair < pairs; pair++) begin
      total += payload_time[best_first + pair + span] - payload_time[best_first + pair];
    end

    rate = span * 128.0 * 128.0 / 111.0 / (total / pairs);
    $display("rate window: words %0d to %0d, %0.3f ns to %0.3f ns, %0d pairs %0d words apart", best_first,
             best_first + best_words - 1, payload_time[best_first], payload_time[best_first + best_words - 1], pairs, span);
    $display("ingress rate at this dsp_clk: %0.3f Gb/s", 128.0 / DSP_PERIOD_NS);
    $display("FIGURE coded_gbps %0.3f", rate);
  endtask

  // Check the replies and counts that remain
  task automatic final_checks();
    int replies = status_received / 4;
    int exact = status_count / 4;

    // Compare the payload of a case with dsp_clk resets in traffic once the lost rows are known
    if (stream_count > 1) begin
      match_lost_rows();
      for (int word = 0; word < payload_received && word < OUT_LINES; word++) begin
        if (word >= payload_count) begin
          if (extra_words < SHOWN) $display("payload word %0d: got %032h, expected none", word, payload_seen[word]);
          extra_words++;
        end else if (payload_seen[word] !== payload_expected[word]) begin
          if (mismatches < SHOWN) begin
            $display("payload word %0d: got %032h, expected %032h", word, payload_seen[word], payload_expected[word]);
          end
          mismatches++;
        end
      end
    end

    if (payload_received < payload_count) begin
      fail($sformatf("%0d payload words received, %0d expected", payload_received, payload_count));
    end
    if (dec_resets != marker_count) begin
      fail($sformatf("%0d dec_clk resets applied, %0d markers expected", dec_resets, marker_count));
    end
    if (status_received % 4 != 0) begin
      fail($sformatf("%0d status words received, not whole replies", status_received));
    end
    if (replies < exact) begin
      fail($sformatf("%0d status replies received, %0d expected at the end", replies, exact));
    end else if (status_received > OUT_LINES) begin
      fail($sformatf("%0d status words received, more than the bench can hold", status_received));
    end else begin
      for (int word = 0; word < status_count; word++) begin
        logic [127:0] seen;
        seen = status_seen[(replies - exact) * 4 + word];
        if (seen !== status_expected[word]) begin
          fail($sformatf("status word %0d of reply %0d: got %032h, expected %032h", word % 4,
                         replies - exact + word / 4, seen, status_expected[word]));
        end
      end
    end
    $display("%0d payload words and %0d status replies checked", payload_received, replies);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", dec_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    void'($value$plusargs("gaps=%d", gaps));

    // Take every reset straight from its pin in test mode
    void'($value$plusargs("test_mode=%b", test_mode));
    probe_resets = (test_name == "dsp_reset" || test_name == "dec_reset");
    $display("test %s, gaps %0d, test_mode %0d, dec_clk %0.3f ns, dsp_clk %0.5f ns", test_name, gaps, test_mode, dec_period_ns,
             DSP_PERIOD_NS);

    read_cases();
    deadline_ns = run_bound();

    // Assert both resets, then release dec_rst_n ahead of dsp_rst_n
    #0.05;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    repeat (6) @(negedge dsp_clk);
    dec_rst_n = 1'b1;
    repeat (2) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    @(negedge dsp_clk);

    // Send the items
    for (int line = 0; line < IN_LINES; line++) begin
      bit after_dec_reset;
      logic [399:0] item;
      logic [7:0] kind;
      item = in_items[line];
      kind = item[399:392];
      if (kind == ITEM_END) break;
      case (kind)
        ITEM_ROW, ITEM_PACKET: begin
          after_dec_reset = line > 0 && in_items[line - 1][399:392] == ITEM_DEC_RESET;
          present(1'b1, kind == ITEM_PACKET, item[127:0], item[383:128]);
          if (kind == ITEM_ROW) begin
            row_time[rows_sent] = $realtime;
            rows_sent++;
            if (rows_sent % 2048 == 0) $display("%0d rows sent", rows_sent);
          end
          if (after_dec_reset && probe_resets) begin
            request_first_reply();
          end else if (kind == ITEM_ROW) begin
            insert_gap();
          end
        end
        ITEM_IDLE: begin
          repeat (item[391:384]) present_idle();
        end
        ITEM_DSP_RESET: begin
          pulse_reset(1'b0);
        end
        ITEM_DEC_RESET: begin
          pulse_reset(1'b1);
        end
        ITEM_DSP_RESET_LIVE: begin
          pulse_reset(1'b0, 1'b1);
        end
        ITEM_WAIT: begin
          wait_quiet(IDLE_CYCLES);
          $display("egress quiet at %0.3f ns", $realtime);
        end
        default: begin
          fail($sformatf("input line %0d has unknown kind %02h", line + 1, kind));
        end
      endcase
    end

    // Drain and judge
    $display("%0d rows sent, draining", rows_sent);
    wait_quiet(IDLE_CYCLES + 100);
    final_checks();
    if (test_name == "workload") report_rate();
    finish_run();
  end

endmodule
