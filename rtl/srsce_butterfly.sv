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

  // S_m of each part is a sum of shifted operands:
  // 32768 base + 8192 gain pairs + 18318 spread + 31164 first + 19261 second + 28378 third,
  // with c72 + c144 = -16384 and c72 - c144 = 36636 for radix 5

  localparam int WIDTH = 36;
  localparam int ROWS = 27;

  // stage 1: operands of each part
  logic radix_two;
  logic radix_three;
  logic radix_four;
  logic radix_five;
  logic index_zero;
  logic quarter_turn;
  logic spread_negative;
  logic first_negative;
  logic second_negative;

  assign radix_two = radix == 3'd2;
  assign radix_three = radix == 3'd3;
  assign radix_four = radix == 3'd4;
  assign radix_five = radix == 3'd5;
  assign index_zero = index == 3'd0;
  assign quarter_turn = radix_four & index[0];
  assign spread_negative = (index == 3'd2) | (index == 3'd3);
  assign first_negative = (index == 3'd2) | (index == 3'd4);
  assign second_negative = (index == 3'd3) | (index == 3'd4);

  logic signed [15:0] part [5][2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      part[0][p] = y0[16 * p +: 16];
      part[1][p] = y1[16 * p +: 16];
      part[2][p] = y2[16 * p +: 16];
      part[3][p] = y3[16 * p +: 16];
      part[4][p] = y4[16 * p +: 16];
    end
  end

  logic signed [16:0] base_1 [2];
  logic signed [20:0] gain_1 [2];
  logic [1:0]         gain_negative_1;
  logic signed [17:0] spread_1 [2];
  logic signed [16:0] first_1 [2];
  logic signed [16:0] second_1 [2];
  logic signed [16:0] third_1 [2];
  logic [1:0]         shift_1;

  // p is the part computed, q the other part, which feeds the sine terms
  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [15:0] middle;
      logic signed [15:0] gain_terms [4];
      logic               gain_carry;
      logic signed [17:0] gain_sum;
      logic [1:0]         gain_shift;
      logic               gain_negative;
      logic signed [15:0] spread_terms [4];
      logic signed [15:0] first_terms [2];
      logic signed [15:0] second_terms [2];
      logic signed [15:0] third_terms [2];
      logic               sine_negative;
      logic               q;

      q = p == 0;
      sine_negative = (p == 1) ^ inverse;

      // y0 with the middle input of radix 2 and 4
      middle = radix_two ? part[1][p] : part[2][p];
      if (!(radix_two | radix_four)) begin
        base_1[p] <= 17'(part[0][p]);
      end else if (index[0]) begin
        base_1[p] <= 17'(part[0][p]) - 17'(middle);
      end else begin
        base_1[p] <= 17'(part[0][p]) + 17'(middle);
      end

      // pair sums, or the quarter-turn difference of radix 4
      gain_terms[0] = radix_two ? 16'sd0 : quarter_turn ? part[1][q] : part[1][p];
      gain_terms[1] = (radix_three | radix_five) ? part[2][p] : 16'sd0;
      gain_terms[2] = quarter_turn ? ~part[3][q] : (radix_five | radix_four) ? part[3][p] : 16'sd0;
      gain_terms[3] = radix_five ? part[4][p] : 16'sd0;
      gain_carry = quarter_turn;
      gain_sum = 18'(gain_terms[0]) + 18'(gain_terms[1]) + 18'(gain_terms[2]) + 18'(gain_terms[3]) + 18'(gain_carry);
      if (quarter_turn) begin
        gain_shift = 2'd2;
        gain_negative = sine_negative ^ index[1];
      end else if (index_zero) begin
        gain_shift = 2'd2;
        gain_negative = 1'b0;
      end else begin
        gain_shift = radix_five ? 2'd0 : radix_three ? 2'd1 : 2'd2;
        gain_negative = 1'b1;
      end
      gain_1[p] <= (21'(gain_sum) <<< gain_shift) ^ {21{gain_negative}};
      gain_negative_1[p] <= gain_negative;

      // radix 5 cosine spread, (y1 + y4) - (y2 + y3) signed by the index
      spread_terms[0] = spread_negative ? part[2][p] : part[1][p];
      spread_terms[1] = spread_negative ? part[3][p] : part[4][p];
      spread_terms[2] = spread_negative ? part[1][p] : part[2][p];
      spread_terms[3] = spread_negative ? part[4][p] : part[3][p];
      if (radix_five & !index_zero) begin
        spread_1[p] <= 18'(spread_terms[0]) + 18'(spread_terms[1]) - 18'(spread_terms[2]) - 18'(spread_terms[3]);
      end else begin
        spread_1[p] <= '0;
      end

      // sine differences, ordered so that every constant is positive
      if ((index == 3'd1) | (index == 3'd4)) begin
        first_terms[0] = part[1][q];
        first_terms[1] = part[4][q];
        second_terms[0] = part[2][q];
        second_terms[1] = part[3][q];
      end else begin
        first_terms[0] = part[2][q];
        first_terms[1] = part[3][q];
        second_terms[0] = part[1][q];
        second_terms[1] = part[4][q];
      end
      if (radix_five & !index_zero) begin
        if (sine_negative ^ first_negative) begin
          first_1[p] <= 17'(first_terms[1]) - 17'(first_terms[0]);
        end else begin
          first_1[p] <= 17'(first_terms[0]) - 17'(first_terms[1]);
        end
        if (sine_negative ^ second_negative) begin
          second_1[p] <= 17'(second_terms[1]) - 17'(second_terms[0]);
        end else begin
          second_1[p] <= 17'(second_terms[0]) - 17'(second_terms[1]);
        end
      end else begin
        first_1[p] <= '0;
        second_1[p] <= '0;
      end

      third_terms[0] = (sine_negative ^ index[1]) ? part[2][q] : part[1][q];
      third_terms[1] = (sine_negative ^ index[1]) ? part[1][q] : part[2][q];
      if (radix_three & !index_zero) begin
        third_1[p] <= 17'(third_terms[0]) - 17'(third_terms[1]);
      end else begin
        third_1[p] <= '0;
      end
    end

    shift_1 <= radix_two ? 2'd1 : radix_five ? 2'd3 : 2'd2;
  end

  // stage 2: rows of the constant products, reduced to carry-save form
  function automatic logic [WIDTH-1:0] term(input logic signed [20:0] value, input int position, input logic negative);
    logic [WIDTH-1:0] row;
    row = WIDTH'(value);
    if (negative) begin
      row = ~row;
    end
    return row << position;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second, input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-2:0] carry;
    sum = first ^ second ^ third;
    carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
    return {carry, 1'b0, sum};
  endfunction

  // 3:2 counters level by level until two rows remain
  function automatic logic [2*WIDTH-1:0] reduce(input logic [WIDTH-1:0] rows [ROWS]);
    logic [WIDTH-1:0] work [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [2*WIDTH-1:0] pair;
    int count;
    int kept;
    work = rows;
    count = ROWS;
    while (count > 2) begin
      kept = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        pair = compress(work[g], work[g + 1], work[g + 2]);
        next[kept] = pair[WIDTH-1:0];
        next[kept + 1] = pair[2*WIDTH-1:WIDTH];
        kept += 2;
      end
      for (int g = count - count % 3; g < count; g++) begin
        next[kept] = work[g];
        kept += 1;
      end
      work = next;
      count = kept;
    end
    return {work[1], work[0]};
  endfunction

  // negated terms are complements, their +2^k gathered in one constant
  localparam logic [WIDTH-1:0] COMPLEMENT_CORRECTION = WIDTH'(7922);

  logic [WIDTH-1:0] rows [2][ROWS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rows[p][0] = term(21'(base_1[p]), 15, 1'b0);
      rows[p][1] = term(gain_1[p], 13, 1'b0);
      rows[p][2] = COMPLEMENT_CORRECTION | (WIDTH'(gain_negative_1[p]) << 13) | (WIDTH'(1) << (6'd14 + 6'(shift_1)));

      rows[p][3] = term(21'(spread_1[p]), 14, 1'b0);
      rows[p][4] = term(21'(spread_1[p]), 11, 1'b0);
      rows[p][5] = term(21'(spread_1[p]), 7, 1'b1);
      rows[p][6] = term(21'(spread_1[p]), 4, 1'b0);
      rows[p][7] = term(21'(spread_1[p]), 1, 1'b1);

      rows[p][8] = term(21'(first_1[p]), 15, 1'b0);
      rows[p][9] = term(21'(first_1[p]), 11, 1'b1);
      rows[p][10] = term(21'(first_1[p]), 9, 1'b0);
      rows[p][11] = term(21'(first_1[p]), 6, 1'b1);
      rows[p][12] = term(21'(first_1[p]), 2, 1'b1);

      rows[p][13] = term(21'(second_1[p]), 14, 1'b0);
      rows[p][14] = term(21'(second_1[p]), 12, 1'b0);
      rows[p][15] = term(21'(second_1[p]), 10, 1'b1);
      rows[p][16] = term(21'(second_1[p]), 8, 1'b1);
      rows[p][17] = term(21'(second_1[p]), 6, 1'b0);
      rows[p][18] = term(21'(second_1[p]), 2, 1'b1);
      rows[p][19] = term(21'(second_1[p]), 0, 1'b0);

      rows[p][20] = term(21'(third_1[p]), 15, 1'b0);
      rows[p][21] = term(21'(third_1[p]), 12, 1'b1);
      rows[p][22] = term(21'(third_1[p]), 8, 1'b1);
      rows[p][23] = term(21'(third_1[p]), 5, 1'b1);
      rows[p][24] = term(21'(third_1[p]), 3, 1'b1);
      rows[p][25] = term(21'(third_1[p]), 1, 1'b0);
      rows[p][26] = '0;
    end
  end

  logic [2*WIDTH-1:0] carry_save_2 [2];
  logic [1:0]         shift_2;

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      carry_save_2[p] <= reduce(rows[p]);
    end
    shift_2 <= shift_1;
  end

  // stage 3: S_m + 2^(14 + h), high bits and zero low bits
  logic [WIDTH-16:0] high_3 [2];
  logic [1:0]        low_zero_3;
  logic [1:0]        shift_3;

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      logic [WIDTH-1:0] total;
      total = carry_save_2[p][WIDTH-1:0] + carry_save_2[p][2*WIDTH-1:WIDTH];
      high_3[p] <= total[WIDTH-1:15];
      low_zero_3[p] <= ~|total[14:0];
    end
    shift_3 <= shift_2;
  end

  // stage 4: scale, ties to even, saturate
  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [20:0] quotient;
      logic               tie;
      logic signed [20:0] rounded;
      case (shift_3)
        2'd1: begin
          quotient = 21'($signed(high_3[p][WIDTH-16:1]));
          tie = low_zero_3[p] & ~high_3[p][0];
        end
        2'd2: begin
          quotient = 21'($signed(high_3[p][WIDTH-16:2]));
          tie = low_zero_3[p] & ~|high_3[p][1:0];
        end
        default: begin
          quotient = 21'($signed(high_3[p][WIDTH-16:3]));
          tie = low_zero_3[p] & ~|high_3[p][2:0];
        end
      endcase
      rounded = {quotient[20:1], quotient[0] & ~tie};
      if (rounded > 21'sd32767) begin
        z[16 * p +: 16] <= 16'h7fff;
      end else if (rounded < -21'sd32768) begin
        z[16 * p +: 16] <= 16'h8000;
      end else begin
        z[16 * p +: 16] <= rounded[15:0];
      end
    end
  end

endmodule
