// Clock-gated data register

module gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk,
    .enable,
    .test_enable,
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
