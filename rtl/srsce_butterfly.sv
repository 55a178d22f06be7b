module srsce_butterfly (
  input  logic        clock,
  input  logic [31:0] y0,
  input  logic [31:0] y1,
  input  logic [31:0] y2,
  input  logic [31:0] y3,
  input  logic [31:0] y4,
  input  logic [2:0]  radix,
  input  logic [2:0]  index,
  input  logic        inverse,
  output logic [31:0] z
);

  // cos and sin of 2 pi t / r in Q1.15
  localparam logic signed [16:0] COS_ONE = 17'sd32768;
  localparam logic signed [16:0] COS_THREE = -17'sd16384;
  localparam logic signed [16:0] SIN_THREE = 17'sd28378;
  localparam logic signed [16:0] COS_FIVE_ONE = 17'sd10126;
  localparam logic signed [16:0] COS_FIVE_TWO = -17'sd26510;
  localparam logic signed [16:0] SIN_FIVE_ONE = 17'sd31164;
  localparam logic signed [16:0] SIN_FIVE_TWO = 17'sd19261;

  function automatic logic signed [16:0] extend(input logic signed [15:0] part);
    return 17'(part);
  endfunction

  // constants of the pair (k, r - k) for t = m k mod r
  function automatic logic signed [16:0] pair_cos(input logic [2:0] order, input logic [2:0] t);
    logic signed [16:0] value;
    value = '0;
    case (order)
      3'd3: value = (t == 3'd0) ? COS_ONE : COS_THREE;
      3'd4: value = (t == 3'd0) ? COS_ONE : (t == 3'd2) ? -COS_ONE : '0;
      3'd5: value = (t == 3'd0) ? COS_ONE : (t == 3'd1 || t == 3'd4) ? COS_FIVE_ONE : COS_FIVE_TWO;
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic signed [16:0] pair_sin(input logic [2:0] order, input logic [2:0] t);
    logic signed [16:0] value;
    value = '0;
    case (order)
      3'd3: value = (t == 3'd1) ? SIN_THREE : (t == 3'd2) ? -SIN_THREE : '0;
      3'd4: value = (t == 3'd1) ? COS_ONE : (t == 3'd3) ? -COS_ONE : '0;
      3'd5: value = (t == 3'd1) ? SIN_FIVE_ONE : (t == 3'd2) ? SIN_FIVE_TWO : (t == 3'd3) ? -SIN_FIVE_TWO : (t == 3'd4) ? -SIN_FIVE_ONE : '0;
      default: value = '0;
    endcase
    return value;
  endfunction

  // stage 1: pair sums and differences, constants
  logic [2:0]  second_index;
  logic [31:0] partner;
  logic [31:0] middle;
  logic        has_middle;
  logic        middle_negate;

  assign second_index = (index == 3'd0) ? 3'd0 : (index == 3'd1) ? 3'd2 : (index == 3'd2) ? 3'd4 : (index == 3'd3) ? 3'd1 : 3'd3;
  assign partner = (radix == 3'd3) ? y2 : (radix == 3'd4) ? y3 : y4;
  assign middle = (radix == 3'd2) ? y1 : y2;
  assign has_middle = (radix == 3'd2) | (radix == 3'd4);
  assign middle_negate = index[0];

  logic signed [16:0] base_real_1;
  logic signed [16:0] base_imag_1;
  logic signed [16:0] sum_real_1 [2];
  logic signed [16:0] sum_imag_1 [2];
  logic signed [16:0] difference_real_1 [2];
  logic signed [16:0] difference_imag_1 [2];
  logic signed [16:0] cos_1 [2];
  logic signed [16:0] sin_1 [2];
  logic [1:0]         shift_1;

  always_ff @(posedge clock) begin
    if (!has_middle) begin
      base_real_1 <= extend(y0[15:0]);
      base_imag_1 <= extend(y0[31:16]);
    end else if (middle_negate) begin
      base_real_1 <= extend(y0[15:0]) - extend(middle[15:0]);
      base_imag_1 <= extend(y0[31:16]) - extend(middle[31:16]);
    end else begin
      base_real_1 <= extend(y0[15:0]) + extend(middle[15:0]);
      base_imag_1 <= extend(y0[31:16]) + extend(middle[31:16]);
    end

    sum_real_1[0] <= extend(y1[15:0]) + extend(partner[15:0]);
    sum_imag_1[0] <= extend(y1[31:16]) + extend(partner[31:16]);
    difference_real_1[0] <= extend(y1[15:0]) - extend(partner[15:0]);
    difference_imag_1[0] <= extend(partner[31:16]) - extend(y1[31:16]);
    sum_real_1[1] <= extend(y2[15:0]) + extend(y3[15:0]);
    sum_imag_1[1] <= extend(y2[31:16]) + extend(y3[31:16]);
    difference_real_1[1] <= extend(y2[15:0]) - extend(y3[15:0]);
    difference_imag_1[1] <= extend(y3[31:16]) - extend(y2[31:16]);

    cos_1[0] <= pair_cos(radix, index);
    sin_1[0] <= inverse ? pair_sin(radix, index) : -pair_sin(radix, index);
    if (radix == 3'd5) begin
      cos_1[1] <= pair_cos(radix, second_index);
      sin_1[1] <= inverse ? pair_sin(radix, second_index) : -pair_sin(radix, second_index);
    end else begin
      cos_1[1] <= '0;
      sin_1[1] <= '0;
    end

    shift_1 <= (radix == 3'd2) ? 2'd1 : (radix == 3'd5) ? 2'd3 : 2'd2;
  end

  // stage 2: products, constant split at bit 8
  function automatic logic signed [25:0] product_low(input logic signed [16:0] value, input logic [7:0] constant);
    return 26'(value) * 26'($signed({1'b0, constant}));
  endfunction

  function automatic logic signed [25:0] product_high(input logic signed [16:0] value, input logic signed [8:0] constant);
    return 26'(value) * 26'(constant);
  endfunction

  logic signed [16:0] base_real_2;
  logic signed [16:0] base_imag_2;
  logic signed [25:0] real_low_2 [4];
  logic signed [25:0] real_high_2 [4];
  logic signed [25:0] imag_low_2 [4];
  logic signed [25:0] imag_high_2 [4];
  logic [1:0]         shift_2;

  always_ff @(posedge clock) begin
    base_real_2 <= base_real_1;
    base_imag_2 <= base_imag_1;
    for (int pair = 0; pair < 2; pair++) begin
      real_low_2[2 * pair] <= product_low(sum_real_1[pair], cos_1[pair][7:0]);
      real_high_2[2 * pair] <= product_high(sum_real_1[pair], cos_1[pair][16:8]);
      real_low_2[2 * pair + 1] <= product_low(difference_imag_1[pair], sin_1[pair][7:0]);
      real_high_2[2 * pair + 1] <= product_high(difference_imag_1[pair], sin_1[pair][16:8]);
      imag_low_2[2 * pair] <= product_low(sum_imag_1[pair], cos_1[pair][7:0]);
      imag_high_2[2 * pair] <= product_high(sum_imag_1[pair], cos_1[pair][16:8]);
      imag_low_2[2 * pair + 1] <= product_low(difference_real_1[pair], sin_1[pair][7:0]);
      imag_high_2[2 * pair + 1] <= product_high(difference_real_1[pair], sin_1[pair][16:8]);
    end
    shift_2 <= shift_1;
  end

  // stage 3: exact butterfly sum
  function automatic logic signed [35:0] exact_sum(input logic signed [16:0] base, input logic signed [25:0] low [4], input logic signed [25:0] high [4]);
    logic signed [35:0] total;
    total = 36'(base) <<< 15;
    for (int term = 0; term < 4; term++) begin
      total = total + 36'(low[term]) + (36'(high[term]) <<< 8);
    end
    return total;
  endfunction

  logic signed [35:0] real_exact_3;
  logic signed [35:0] imag_exact_3;
  logic [1:0]         shift_3;

  always_ff @(posedge clock) begin
    real_exact_3 <= exact_sum(base_real_2, real_low_2, real_high_2);
    imag_exact_3 <= exact_sum(base_imag_2, imag_low_2, imag_high_2);
    shift_3 <= shift_2;
  end

  // stage 4: scale by 15 + h, round to nearest even, saturate
  function automatic logic [15:0] round_saturate(input logic signed [35:0] value, input logic [1:0] shift);
    logic signed [19:0] quotient;
    logic               half;
    logic               sticky;
    logic               round_up;
    logic signed [20:0] rounded;
    case (shift)
      2'd1: begin
        quotient = value[35:16];
        half = value[15];
        sticky = |value[14:0];
      end
      2'd2: begin
        quotient = 20'($signed(value[35:17]));
        half = value[16];
        sticky = |value[15:0];
      end
      default: begin
        quotient = 20'($signed(value[35:18]));
        half = value[17];
        sticky = |value[16:0];
      end
    endcase
    round_up = half & (sticky | quotient[0]);
    rounded = 21'(quotient) + 21'(round_up);
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clock) begin
    z <= {round_saturate(imag_exact_3, shift_3), round_saturate(real_exact_3, shift_3)};
  end

endmodule
