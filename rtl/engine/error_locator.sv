// Error locator

module error_locator
  import zipper_engine_pkg::*;
(
  input  logic       clk,
  input  logic [7:0] s1,
  input  logic [7:0] s3,
  input  logic       parity,
  output logic [7:0] exponent_a,
  output logic [7:0] exponent_b,
  output logic       use_a,
  output logic       use_b,
  output logic       use_last,
  output logic       failed,
  output logic [1:0] error_count
);

  localparam logic [2047:0] LOGS = log_map();
  localparam logic [2047:0] CUBE_LOGS = cube_log_map();
  localparam logic [4351:0] ROOT_LOGS = root_log_map();

  // Roots of y^2 + y + 1 = 0, used when S3 is zero
  localparam logic [7:0] CUBE_ROOT_LOG_A = 8'd85;
  localparam logic [7:0] CUBE_ROOT_LOG_B = 8'd170;

  // E4
  logic [7:0] log_s1_e4;
  logic [7:0] cube_log_s1_e4;
  logic [7:0] log_s3_e4;
  logic s1_zero_e4;
  logic s3_zero_e4;
  logic parity_e4;

  // E5
  logic [7:0] log_s1_e5;
  logic [7:0] quotient_log_e5;
  logic s1_zero_e5;
  logic s3_zero_e5;
  logic parity_e5;

  // E6
  logic [16:0] root_entry;
  logic [7:0] log_s1_e6;
  logic [7:0] root_log_a_e6;
  logic [7:0] root_log_b_e6;
  logic solvable_e6;
  logic cube_e6;
  logic s1_zero_e6;
  logic s3_zero_e6;
  logic parity_e6;

  // Look up logarithms
  always_ff @(posedge clk) begin
    log_s1_e4 <= LOGS[8*s1 +: 8];
    cube_log_s1_e4 <= CUBE_LOGS[8*s1 +: 8];
    log_s3_e4 <= LOGS[8*s3 +: 8];
    s1_zero_e4 <= (s1 == 8'h00);
    s3_zero_e4 <= (s3 == 8'h00);
    parity_e4 <= parity;
  end

  // Divide S3 by S1^3
  always_ff @(posedge clk) begin
    log_s1_e5 <= log_s1_e4;
    quotient_log_e5 <= add_exponents(log_s3_e4, ~cube_log_s1_e4);
    s1_zero_e5 <= s1_zero_e4;
    s3_zero_e5 <= s3_zero_e4;
    parity_e5 <= parity_e4;
  end

  // Solve y^2 + y = 1 + S3 / S1^3 for X = S1 y
  assign root_entry = ROOT_LOGS[17*quotient_log_e5 +: 17];

  always_ff @(posedge clk) begin
    log_s1_e6 <= log_s1_e5;
    if (s3_zero_e5) begin
      root_log_a_e6 <= CUBE_ROOT_LOG_A;
      root_log_b_e6 <= CUBE_ROOT_LOG_B;
      solvable_e6 <= 1'b1;
    end else begin
      root_log_a_e6 <= root_entry[15:8];
      root_log_b_e6 <= root_entry[7:0];
      solvable_e6 <= root_entry[16];
    end
    cube_e6 <= !s3_zero_e5 && (quotient_log_e5 == 8'h00);
    s1_zero_e6 <= s1_zero_e5;
    s3_zero_e6 <= s3_zero_e5;
    parity_e6 <= parity_e5;
  end

  // Add exponents and classify
  always_ff @(posedge clk) begin
    exponent_a <= add_exponents(log_s1_e6, root_log_a_e6);
    exponent_b <= add_exponents(log_s1_e6, root_log_b_e6);
    if (s1_zero_e6) begin
      use_a <= 1'b0;
      use_b <= 1'b0;
      use_last <= s3_zero_e6 && parity_e6;
      failed <= !s3_zero_e6;
      error_count <= {1'b0, s3_zero_e6 && parity_e6};
    end else if (cube_e6) begin
      use_a <= 1'b1;
      use_b <= 1'b0;
      use_last <= !parity_e6;
      failed <= 1'b0;
      error_count <= parity_e6 ? 2'd1 : 2'd2;
    end else begin
      use_a <= !parity_e6 && solvable_e6;
      use_b <= !parity_e6 && solvable_e6;
      use_last <= 1'b0;
      failed <= parity_e6 || !solvable_e6;
      error_count <= (!parity_e6 && solvable_e6) ? 2'd2 : 2'd0;
    end
  end

endmodule
