// Stream start queue

module start_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_rst_n,
  input  logic       push,
  input  logic [7:0] push_release,
  input  logic [5:0] push_config,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_release,
  output logic [5:0] head_config
);

  localparam int DEPTH = 4;

  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [7:0] entry_release [DEPTH];
  logic [5:0] entry_config [DEPTH];

  assign head_valid = (count != 3'd0);
  assign head_release = entry_release[read_pointer];
  assign head_config = entry_config[read_pointer];

  // Track fill and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Store the marks
  always_ff @(posedge clk) begin
    if (push) begin
      entry_release[write_pointer] <= push_release;
      entry_config[write_pointer] <= push_config;
    end
  end

  // Check the queue bound, which holds for starts at least 64 rows apart
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(push && !pop && count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) !(pop && !head_valid));

endmodule
