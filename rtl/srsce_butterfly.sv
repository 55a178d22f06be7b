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
  // 32768 base + 8192 gain + 18318 spread + 31164 or 28378 sine + 19261 second,
  // with c72 + c144 = -16384 and c72 - c144 = 36636 for radix 5

  localparam int WIDTH = 36;
  localparam int ROWS = 20;
  localparam int KEPT = 4;

  // stage 0: radix, index and direction arrive a cycle ahead of the inputs and are decoded into selects
  logic radix_two;
  logic radix_three;
  logic radix_four;
  logic radix_five;
  logic index_zero;
  logic quarter_turn;
  logic spread_swap;
  logic first_negative;
  logic second_negative;
  logic pair_outer;

  assign radix_two = radix == 3'd2;
  assign radix_three = radix == 3'd3;
  assign radix_four = radix == 3'd4;
  assign radix_five = radix == 3'd5;
  assign index_zero = index == 3'd0;
  assign quarter_turn = radix_four & index[0];
  assign spread_swap = (index == 3'd2) | (index == 3'd3);
  assign first_negative = (index == 3'd2) | (index == 3'd4);
  assign second_negative = (index == 3'd3) | (index == 3'd4);
  assign pair_outer = (index == 3'd1) | (index == 3'd4);

  // selects of input k of the own part (base, gain, spread) or of the other part (sine terms)
  logic [1:0]      base_add_0;
  logic [1:0]      base_subtract_0;
  logic            base_carry_0;
  logic [4:1]      gain_used_0;
  logic [1:0]      gain_shift_0;
  logic            gain_cross_0;
  logic [1:0]      gain_negative_0;
  logic            spread_direct_0;
  logic            spread_swapped_0;
  logic [4:1]      sine_plus_0 [2];
  logic [4:1]      sine_minus_0 [2];
  logic [4:1]      second_plus_0 [2];
  logic [4:1]      second_minus_0 [2];
  logic            sine_five_0;
  logic [1:0]      shift_0;

  always_ff @(posedge clock) begin
    // y0 with the middle input of radix 2 and 4
    base_add_0 <= {radix_four & !index[0], radix_two & !index[0]};
    base_subtract_0 <= {radix_four & index[0], radix_two & index[0]};
    base_carry_0 <= (radix_two | radix_four) & index[0];

    // pair sums, or the quarter-turn difference of radix 4, shifted left by 0, 1 or 2
    if (quarter_turn | index_zero | !(radix_three | radix_five)) begin
      gain_shift_0 <= 2'd2;
    end else if (radix_five) begin
      gain_shift_0 <= 2'd0;
    end else begin
      gain_shift_0 <= 2'd1;
    end
    gain_used_0[1] <= !radix_two & !quarter_turn;
    gain_used_0[2] <= radix_three | radix_five;
    gain_used_0[3] <= (radix_four | radix_five) & !quarter_turn;
    gain_used_0[4] <= radix_five;
    gain_cross_0 <= quarter_turn;

    // radix 5 cosine spread, (y1 + y4) - (y2 + y3) signed by the index
    spread_direct_0 <= radix_five & !index_zero & !spread_swap;
    spread_swapped_0 <= radix_five & !index_zero & spread_swap;

    // sine differences of the other part, ordered so that every constant is positive
    for (int p = 0; p < 2; p++) begin
      logic sine_negative;
      logic first_flip;
      logic second_flip;
      logic third_flip;
      sine_negative = (p == 1) ^ inverse;
      first_flip = sine_negative ^ first_negative;
      second_flip = sine_negative ^ second_negative;
      third_flip = sine_negative ^ index[1];

      if (quarter_turn) begin
        gain_negative_0[p] <= sine_negative ^ index[1];
      end else begin
        gain_negative_0[p] <= !index_zero;
      end

      sine_plus_0[p] <= '0;
      sine_minus_0[p] <= '0;
      second_plus_0[p] <= '0;
      second_minus_0[p] <= '0;
      if (radix_five & !index_zero) begin
        if (pair_outer) begin
          sine_plus_0[p] <= first_flip ? 4'b1000 : 4'b0001;
          sine_minus_0[p] <= first_flip ? 4'b0001 : 4'b1000;
          second_plus_0[p] <= second_flip ? 4'b0100 : 4'b0010;
          second_minus_0[p] <= second_flip ? 4'b0010 : 4'b0100;
        end else begin
          sine_plus_0[p] <= first_flip ? 4'b0100 : 4'b0010;
          sine_minus_0[p] <= first_flip ? 4'b0010 : 4'b0100;
          second_plus_0[p] <= second_flip ? 4'b1000 : 4'b0001;
          second_minus_0[p] <= second_flip ? 4'b0001 : 4'b1000;
        end
      end
      if (radix_three & !index_zero) begin
        sine_plus_0[p] <= third_flip ? 4'b0010 : 4'b0001;
        sine_minus_0[p] <= third_flip ? 4'b0001 : 4'b0010;
      end
    end

    sine_five_0 <= radix_five;
    shift_0 <= radix_two ? 2'd1 : radix_five ? 2'd3 : 2'd2;
  end

  // stage 1: operand sums of each part, p the part computed and q the other part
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

  logic signed [17:0] base_1 [2];
  logic signed [20:0] gain_1 [2];
  logic [1:0]         gain_negative_1;
  logic signed [17:0] spread_1 [2];
  logic signed [16:0] sine_1 [2];
  logic signed [16:0] second_1 [2];
  logic               sine_five_1;
  logic [1:0]         shift_1;

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [16:0] middle;
      logic signed [17:0] gain_terms [1:4];
      logic signed [17:0] gain_sum;
      logic signed [15:0] spread_terms [4];
      logic signed [15:0] sine_terms [2];
      logic signed [15:0] second_terms [2];
      logic               q;

      q = p == 0;

      middle = '0;
      for (int k = 0; k < 2; k++) begin
        if (base_add_0[k]) begin
          middle = middle | 17'(part[k + 1][p]);
        end
        if (base_subtract_0[k]) begin
          middle = middle | ~17'(part[k + 1][p]);
        end
      end
      base_1[p] <= 18'(part[0][p]) + 18'(middle) + 18'(base_carry_0);

      // the quarter turn takes y1 - y3 of the other part as y1 + ~y3 + 1
      for (int k = 1; k <= 4; k++) begin
        gain_terms[k] = gain_used_0[k] ? 18'(part[k][p]) : 18'd0;
      end
      if (gain_cross_0) begin
        gain_terms[1] = 18'(part[1][q]);
        gain_terms[3] = ~18'(part[3][q]);
      end
      gain_sum = gain_terms[1] + gain_terms[2] + gain_terms[3] + gain_terms[4] + 18'(gain_cross_0);
      gain_1[p] <= 21'(gain_sum) <<< gain_shift_0;

      spread_terms[0] = '0;
      spread_terms[1] = '0;
      spread_terms[2] = '0;
      spread_terms[3] = '0;
      if (spread_direct_0) begin
        spread_terms = '{part[1][p], part[4][p], part[2][p], part[3][p]};
      end
      if (spread_swapped_0) begin
        spread_terms = '{part[2][p], part[3][p], part[1][p], part[4][p]};
      end
      spread_1[p] <= 18'(spread_terms[0]) + 18'(spread_terms[1]) - 18'(spread_terms[2]) - 18'(spread_terms[3]);

      sine_terms[0] = '0;
      sine_terms[1] = '0;
      second_terms[0] = '0;
      second_terms[1] = '0;
      for (int k = 1; k <= 4; k++) begin
        if (sine_plus_0[p][k]) begin
          sine_terms[0] = sine_terms[0] | part[k][q];
        end
        if (sine_minus_0[p][k]) begin
          sine_terms[1] = sine_terms[1] | part[k][q];
        end
        if (second_plus_0[p][k]) begin
          second_terms[0] = second_terms[0] | part[k][q];
        end
        if (second_minus_0[p][k]) begin
          second_terms[1] = second_terms[1] | part[k][q];
        end
      end
      sine_1[p] <= 17'(sine_terms[0]) - 17'(sine_terms[1]);
      second_1[p] <= 17'(second_terms[0]) - 17'(second_terms[1]);
    end

    gain_negative_1 <= gain_negative_0;
    sine_five_1 <= sine_five_0;
    shift_1 <= shift_0;
  end

  // stage 2: rows of the constant products, reduced to four rows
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

  // 3:2 counters level by level until KEPT rows remain
  function automatic logic [KEPT*WIDTH-1:0] reduce(input logic [WIDTH-1:0] rows [ROWS]);
    logic [WIDTH-1:0] work [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [2*WIDTH-1:0] pair;
    int count;
    int kept;
    work = rows;
    next = rows;
    count = ROWS;
    while (count > KEPT) begin
      kept = 0;
      for (int g = 0; g + 2 < count && count - g + kept > KEPT; g += 3) begin
        pair = compress(work[g], work[g + 1], work[g + 2]);
        next[kept] = pair[WIDTH-1:0];
        next[kept + 1] = pair[2*WIDTH-1:WIDTH];
        kept += 2;
      end
      for (int g = kept / 2 * 3; g < count; g++) begin
        next[kept] = work[g];
        kept += 1;
      end
      work = next;
      count = kept;
    end
    return {work[3], work[2], work[1], work[0]};
  endfunction

  // negated rows are complements, their +2^k and the gain's +2^13 gathered below the base
  localparam logic [14:0] CORRECTION_FIVE = 15'(128 + 2 + 2048 + 64 + 4 + 1024 + 256 + 4);
  localparam logic [14:0] CORRECTION_THREE = 15'(128 + 4096 + 256 + 32 + 8 + 1024 + 256 + 4);

  logic [WIDTH-1:0] rows [2][ROWS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [14:0] correction;
      logic [20:0] sine;
      correction = (sine_five_1 ? CORRECTION_FIVE : CORRECTION_THREE) + (15'(gain_negative_1[p]) << 13);
      sine = 21'(sine_1[p]);
      rows[p][0] = term(21'(base_1[p]), 15, 1'b0) | WIDTH'(correction);
      rows[p][1] = term(gain_1[p], 13, gain_negative_1[p]);

      rows[p][2] = term(21'(spread_1[p]), 14, 1'b0);
      rows[p][3] = term(21'(spread_1[p]), 11, 1'b0);
      rows[p][4] = term(21'(spread_1[p]), 7, 1'b1);
      rows[p][5] = term(21'(spread_1[p]), 4, 1'b0);

      // radix 5 sine 31164 = 2^15 - 2^11 + 2^9 - 2^6 - 2^2, radix 3 sine 28378 = 2^15 - 2^12 - 2^8 - 2^5 - 2^3 + 2^1
      rows[p][6] = term(sine, 15, 1'b0);
      rows[p][7] = sine_five_1 ? term(sine, 11, 1'b1) : term(sine, 12, 1'b1);
      rows[p][8] = sine_five_1 ? term(sine, 9, 1'b0) : term(sine, 8, 1'b1);
      rows[p][9] = sine_five_1 ? term(sine, 6, 1'b1) : term(sine, 5, 1'b1);
      rows[p][10] = sine_five_1 ? term(sine, 2, 1'b1) : term(sine, 3, 1'b1);
      // radix 3 takes the 2^1 row of the spread, which is zero there
      rows[p][11] = sine_five_1 ? term(21'(spread_1[p]), 1, 1'b1) : term(sine, 1, 1'b0);

      rows[p][12] = term(21'(second_1[p]), 14, 1'b0);
      rows[p][13] = term(21'(second_1[p]), 12, 1'b0);
      rows[p][14] = term(21'(second_1[p]), 10, 1'b1);
      rows[p][15] = term(21'(second_1[p]), 8, 1'b1);
      rows[p][16] = term(21'(second_1[p]), 6, 1'b0);
      rows[p][17] = term(21'(second_1[p]), 2, 1'b1);
      rows[p][18] = term(21'(second_1[p]), 0, 1'b0);

      // rounding constant 2^(14 + h)
      rows[p][19] = WIDTH'(1) << (14 + int'(shift_1));
    end
  end

  logic [KEPT*WIDTH-1:0] carry_save_2 [2];
  logic [1:0]            shift_2;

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
      logic [2*WIDTH-1:0] pair;
      logic [WIDTH-1:0]   total;
      pair = compress(carry_save_2[p][WIDTH-1:0], carry_save_2[p][2*WIDTH-1:WIDTH], carry_save_2[p][3*WIDTH-1:2*WIDTH]);
      pair = compress(pair[WIDTH-1:0], pair[2*WIDTH-1:WIDTH], carry_save_2[p][4*WIDTH-1:3*WIDTH]);
      total = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];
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
