// Engine constants and field tables

package zipper_engine_pkg;

  // Row and window geometry
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 32;
  localparam int ROW_BITS = 128;
  localparam int BANKS = 8;

  // Group delays in rows, one byte per group from group 0 up
  localparam logic [31:0] GROUP_DELAYS = {8'd242, 8'd166, 8'd90, 8'd16};

  // GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] FIELD_REDUCTION = 8'h1d;
  localparam int FIELD_ORDER = 255;

  // The maps below are flat so that every simulator takes them as
  // parameters. Entry k of a byte map sits at [8k +: 8].

  // Powers of alpha, alpha^255 = 1 at the last index
  function automatic logic [2047:0] power_map();
    logic [2047:0] entries;
    logic [7:0] value;
    value = 8'h01;
    for (int exponent = 0; exponent < 256; exponent++) begin
      entries[8*exponent +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? FIELD_REDUCTION : 8'h00);
    end
    return entries;
  endfunction

  // Logarithms, with 0 for the zero element
  function automatic logic [2047:0] log_map();
    logic [2047:0] powers;
    logic [2047:0] entries;
    powers = power_map();
    entries = '0;
    for (int exponent = 0; exponent < FIELD_ORDER; exponent++) begin
      entries[8*powers[8*exponent +: 8] +: 8] = 8'(exponent);
    end
    return entries;
  endfunction

  // Logarithm of x^3
  function automatic logic [2047:0] cube_log_map();
    logic [2047:0] logs;
    logic [2047:0] entries;
    logs = log_map();
    for (int value = 0; value < 256; value++) begin
      entries[8*value +: 8] = 8'((3 * int'(logs[8*value +: 8])) % FIELD_ORDER);
    end
    return entries;
  endfunction

  // Smallest root y of y^2 + y = c and a solvable flag, 9 bits an entry
  function automatic logic [2303:0] quadratic_roots();
    logic [2303:0] entries;
    logic [2047:0] powers;
    logic [2047:0] logs;
    logic [7:0] square;
    logic [7:0] constant;
    powers = power_map();
    logs = log_map();
    entries = '0;
    for (int root = 0; root < 256; root++) begin
      square = (root == 0) ? 8'h00 : powers[8*((2 * int'(logs[8*root +: 8])) % FIELD_ORDER) +: 8];
      constant = square ^ 8'(root);
      if (!entries[9*constant + 8]) begin
        entries[9*constant +: 9] = {1'b1, 8'(root)};
      end
    end
    return entries;
  endfunction

  // Locator roots indexed by log(S3 / S1^3), 17 bits an entry. With
  // c = 1 + S3 / S1^3 and y^2 + y = c, an entry holds the solvable flag,
  // log(y + 1) and log(y).
  function automatic logic [4351:0] root_log_map();
    logic [4351:0] entries;
    logic [2303:0] roots;
    logic [2047:0] powers;
    logic [2047:0] logs;
    logic [7:0] constant;
    logic [7:0] root;
    powers = power_map();
    logs = log_map();
    roots = quadratic_roots();
    entries = '0;
    for (int exponent = 0; exponent < FIELD_ORDER; exponent++) begin
      constant = powers[8*exponent +: 8] ^ 8'h01;
      root = roots[9*constant +: 8];
      entries[17*exponent +: 17] = {roots[9*constant + 8], logs[8*(root ^ 8'h01) +: 8], logs[8*root +: 8]};
    end
    return entries;
  endfunction

  // Positions that feed each syndrome bit, 256 bits a syndrome bit. Position j
  // weighs alpha^(power * (254 - j)), and position 255 feeds only the overall
  // parity.
  function automatic logic [2047:0] syndrome_masks(int power);
    logic [2047:0] masks;
    logic [2047:0] powers;
    logic [7:0] weight;
    powers = power_map();
    masks = '0;
    for (int position = 0; position < FIELD_ORDER; position++) begin
      weight = powers[8*((power * (FIELD_ORDER - 1 - position)) % FIELD_ORDER) +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        masks[256*bit_index + position] = weight[bit_index];
      end
    end
    return masks;
  endfunction

  // Sum of two exponents modulo 255
  function automatic logic [7:0] add_exponents(logic [7:0] first, logic [7:0] second);
    logic [8:0] sum;
    logic [8:0] sum_plus_one;
    sum = {1'b0, first} + {1'b0, second};
    sum_plus_one = sum + 9'd1;
    return sum_plus_one[8] ? sum_plus_one[7:0] : sum[7:0];
  endfunction

endpackage
