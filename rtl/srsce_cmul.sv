module srsce_cmul (
  input  logic        clock,
  input  logic [31:0] sample,
  input  logic [16:0] factor_real,
  input  logic [16:0] factor_imag,
  output logic [31:0] product,
  output logic [33:0] real_sum
);

  // three products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  // real = k1 - k3 and imag = k1 + k2, all exact

  // radix-4 booth digit as {negate, two, one}, negated on request
  function automatic logic [2:0] booth_digit(input logic [2:0] bits, input logic flip);
    logic one;
    logic two;
    logic negate;
    one = bits[0] ^ bits[1];
    two = (bits == 3'b011) | (bits == 3'b100);
    negate = bits[2] & ~(bits[1] & bits[0]);
    return {(negate ^ flip) & (one | two), two, one};
  endfunction

  // stage 1: operand sums and booth digits
  logic signed [16:0] sample_sum_1;
  logic signed [17:0] factor_difference_1;
  logic signed [17:0] factor_sum_1;
  logic [2:0]         shared_digits_1 [9];
  logic [2:0]         imag_digits_1 [8];
  logic [2:0]         real_digits_1 [8];

  always_ff @(posedge clock) begin
    logic [18:0] factor_bits;
    logic [16:0] real_bits;
    logic [16:0] imag_bits;
    factor_bits = {factor_real[16], factor_real, 1'b0};
    real_bits = {sample[15:0], 1'b0};
    imag_bits = {sample[31:16], 1'b0};
    sample_sum_1 <= 17'($signed(sample[15:0])) + 17'($signed(sample[31:16]));
    factor_difference_1 <= 18'($signed(factor_imag)) - 18'($signed(factor_real));
    factor_sum_1 <= 18'($signed(factor_real)) + 18'($signed(factor_imag));
    for (int k = 0; k < 9; k++) begin
      shared_digits_1[k] <= booth_digit(factor_bits[2 * k +: 3], 1'b0);
    end
    // k3 enters the real part negated
    for (int k = 0; k < 8; k++) begin
      imag_digits_1[k] <= booth_digit(real_bits[2 * k +: 3], 1'b0);
      real_digits_1[k] <= booth_digit(imag_bits[2 * k +: 3], 1'b1);
    end
  end

  // booth rows, the +1 of every negated row gathered in one extra row
  function automatic logic [33:0] booth_row(input logic [2:0] digit, input logic signed [17:0] multiplicand, input logic [4:0] position);
    logic [33:0] row;
    row = '0;
    if (digit[0]) begin
      row = 34'(multiplicand);
    end
    if (digit[1]) begin
      row = 34'(multiplicand) <<< 1;
    end
    if (digit[2]) begin
      row = ~row;
    end
    return row << position;
  endfunction

  function automatic logic [33:0] booth_negate(input logic negate, input logic [4:0] position);
    return {33'b0, negate} << position;
  endfunction

  // 3:2 counter on whole rows, carries moved up one column
  function automatic logic [67:0] compress(input logic [33:0] first, input logic [33:0] second, input logic [33:0] third);
    logic [33:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = (first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]);
    return {carry, 1'b0, sum};
  endfunction

  // stage 2: products in carry-save form
  logic [33:0] shared_rows [10];
  logic [33:0] imag_rows [9];
  logic [33:0] real_rows [9];

  always_comb begin
    shared_rows[9] = '0;
    for (int k = 0; k < 9; k++) begin
      shared_rows[k] = booth_row(shared_digits_1[k], 18'(sample_sum_1), 5'(2 * k));
      shared_rows[9] = shared_rows[9] | booth_negate(shared_digits_1[k][2], 5'(2 * k));
    end
    imag_rows[8] = '0;
    real_rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      imag_rows[k] = booth_row(imag_digits_1[k], factor_difference_1, 5'(2 * k));
      imag_rows[8] = imag_rows[8] | booth_negate(imag_digits_1[k][2], 5'(2 * k));
      real_rows[k] = booth_row(real_digits_1[k], factor_sum_1, 5'(2 * k));
      real_rows[8] = real_rows[8] | booth_negate(real_digits_1[k][2], 5'(2 * k));
    end
  end

  function automatic logic [67:0] reduce_nine(input logic [33:0] rows [9]);
    logic [67:0] level_a [3];
    logic [67:0] level_b [2];
    logic [67:0] level_c;
    logic [67:0] level_d;
    for (int g = 0; g < 3; g++) begin
      level_a[g] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level_b[0] = compress(level_a[0][33:0], level_a[0][67:34], level_a[1][33:0]);
    level_b[1] = compress(level_a[1][67:34], level_a[2][33:0], level_a[2][67:34]);
    level_c = compress(level_b[0][33:0], level_b[0][67:34], level_b[1][33:0]);
    level_d = compress(level_c[33:0], level_c[67:34], level_b[1][67:34]);
    return level_d;
  endfunction

  logic [33:0] shared_nine [9];
  logic [67:0] shared_pair;
  logic [67:0] shared_tree;

  always_comb begin
    shared_pair = compress(shared_rows[0], shared_rows[1], shared_rows[9]);
    shared_nine[0] = shared_pair[33:0];
    shared_nine[1] = shared_pair[67:34];
    for (int k = 2; k < 9; k++) begin
      shared_nine[k] = shared_rows[k];
    end
    shared_tree = reduce_nine(shared_nine);
  end

  // both sums reach two rows here, so that the last stage holds only the adders, rounding and saturation
  logic [67:0] real_2;
  logic [67:0] imag_2;

  always_ff @(posedge clock) begin
    logic [67:0] real_tree;
    logic [67:0] imag_tree;
    logic [67:0] real_first;
    logic [67:0] imag_first;
    real_tree = reduce_nine(real_rows);
    imag_tree = reduce_nine(imag_rows);
    real_first = compress(shared_tree[33:0], shared_tree[67:34], real_tree[33:0]);
    imag_first = compress(shared_tree[33:0], shared_tree[67:34], imag_tree[33:0]);
    real_2 <= compress(real_first[33:0], real_first[67:34], real_tree[67:34]);
    imag_2 <= compress(imag_first[33:0], imag_first[67:34], imag_tree[67:34]);
  end

  // stage 3: exact sums plus 2^14, so that the quotient is rounded half up
  // and a tie shows as zero low bits
  localparam logic [33:0] HALF = 34'(1) << 14;

  logic [33:0] real_rounded;
  logic [33:0] imag_rounded;

  assign real_rounded = real_2[33:0] + real_2[67:34] + HALF;
  assign imag_rounded = imag_2[33:0] + imag_2[67:34] + HALF;

  function automatic logic [15:0] tie_saturate(input logic [33:0] value);
    logic [18:0] quotient;
    quotient = value[33:15];
    if (quotient[18:15] != {4{quotient[15]}}) begin
      return quotient[18] ? 16'h8000 : 16'h7fff;
    end
    return {quotient[15:1], quotient[0] & (|value[14:0])};
  endfunction

  always_ff @(posedge clock) begin
    product <= {tie_saturate(imag_rounded), tie_saturate(real_rounded)};
    real_sum <= real_2[33:0] + real_2[67:34];
  end

endmodule
