// Status reply

module status_reply (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             status_request,
  input  logic             payload_ready,
  input  logic [1:0]       threshold,
  input  logic             veto_enable,
  input  logic [3:0]       bypass,
  input  logic [3:0][95:0] counts,
  output logic             status_send,
  output logic [127:0]     status_word
);

  logic             reply_active;
  logic             request_taken;
  logic [1:0]       word_index;
  logic             first_word;
  logic             sample_clk;
  logic [2:0][95:0] sampled_counts;
  logic [3:0][95:0] reply_counts;
  logic [1:0]       reply_threshold;
  logic             reply_veto_enable;
  logic [3:0]       reply_bypass;

  // Send a word in each cycle that the gearbox leaves free
  assign status_send = reply_active && !payload_ready;
  assign first_word = status_send && word_index == 2'd0;

  // Merge a request that arrives while a reply is pending or leaving
  assign request_taken = status_request && !reply_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_active <= 1'b0;
    end else if (status_send && word_index == 2'd3) begin
      reply_active <= 1'b0;
    end else if (request_taken) begin
      reply_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 2'd0;
    end else if (status_send) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Keep the settings in force when the request was taken
  always_ff @(posedge clk) begin
    if (request_taken) begin
      reply_threshold <= threshold;
      reply_veto_enable <= veto_enable;
      reply_bypass <= bypass;
    end
  end

  // Sample the counters as the first word leaves
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (first_word),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sampled_counts <= counts[3:1];
  end

  // Build the word of one engine
  // Word 0 takes engine 0's counters live, at the edge that samples the other three.
  assign reply_counts = {sampled_counts, counts[0]};

  assign status_word = {12'd0, reply_bypass, 3'd0, reply_veto_enable, 2'd0, reply_threshold,
                        6'd0, word_index, reply_counts[word_index]};

endmodule
