module srsce_digit_reverse
  import srsce_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  plan_t      plan,
  input  logic [2:0] passes,
  input  logic       clear,
  input  logic       step,
  output logic [9:0] position,
  output logic [9:0] reversed,
  output logic       wrap
);

  typedef logic [PASSES_MAX-1:0][9:0] steps_t;

  // reversed index step when digit s is the lowest that does not wrap:
  // M_s + M_(s-1) - N, with M_s the product of the radices after pass s + 1 and M_0 = N
  function automatic steps_t plan_steps(input plan_t entry);
    logic [PASSES_MAX:0][9:0] weight;
    steps_t                   increment;
    weight[PASSES_MAX] = 10'd1;
    for (int pass = PASSES_MAX - 1; pass >= 0; pass--) begin
      if (entry[pass] == 3'd0) begin
        weight[pass] = 10'd1;
      end else begin
        weight[pass] = 10'(weight[pass + 1] * 10'(entry[pass]));
      end
    end
    for (int pass = 0; pass < PASSES_MAX; pass++) begin
      increment[pass] = 10'(weight[pass + 1] + weight[pass] - weight[0]);
    end
    return increment;
  endfunction

  function automatic logic [9:0] plan_last(input plan_t entry);
    logic [9:0] product;
    product = 10'd1;
    for (int pass = 0; pass < PASSES_MAX; pass++) begin
      if (entry[pass] != 3'd0) begin
        product = 10'(product * 10'(entry[pass]));
      end
    end
    return product - 10'd1;
  endfunction

  localparam steps_t STEP_TABLE [LENGTHS] = '{
    plan_steps(PLAN_TABLE[0]), plan_steps(PLAN_TABLE[1]), plan_steps(PLAN_TABLE[2]),
    plan_steps(PLAN_TABLE[3]), plan_steps(PLAN_TABLE[4]), plan_steps(PLAN_TABLE[5]),
    plan_steps(PLAN_TABLE[6]), plan_steps(PLAN_TABLE[7]), plan_steps(PLAN_TABLE[8]),
    plan_steps(PLAN_TABLE[9]), plan_steps(PLAN_TABLE[10]), plan_steps(PLAN_TABLE[11]),
    plan_steps(PLAN_TABLE[12]), plan_steps(PLAN_TABLE[13]), plan_steps(PLAN_TABLE[14]),
    plan_steps(PLAN_TABLE[15]), plan_steps(PLAN_TABLE[16]), plan_steps(PLAN_TABLE[17]),
    plan_steps(PLAN_TABLE[18]), plan_steps(PLAN_TABLE[19]), plan_steps(PLAN_TABLE[20]),
    plan_steps(PLAN_TABLE[21]), plan_steps(PLAN_TABLE[22]), plan_steps(PLAN_TABLE[23]),
    plan_steps(PLAN_TABLE[24]), plan_steps(PLAN_TABLE[25]), plan_steps(PLAN_TABLE[26])
  };

  // step table and last position, registered from the plan
  steps_t     increment;
  logic [9:0] last;

  always_ff @(posedge clock) begin
    increment <= '0;
    last <= '0;
    for (int entry = 0; entry < LENGTHS; entry++) begin
      if (plan == PLAN_TABLE[entry]) begin
        increment <= STEP_TABLE[entry];
        last <= plan_last(PLAN_TABLE[entry]);
      end
    end
  end

  // digit carry; each digit's last-value flag is registered beside the digit,
  // so the reversed index step starts at a register and not at a compare
  logic [PASSES_MAX-1:0][2:0] digit;
  logic [PASSES_MAX-1:0][2:0] digit_next;
  logic [PASSES_MAX-1:0]      digit_full;
  logic [PASSES_MAX-1:0]      digit_step;
  logic [9:0]                 reversed_step;
  logic [9:0]                 position_next;

  always_comb begin
    digit_step = '0;
    reversed_step = '0;
    for (int pass = PASSES_MAX - 1; pass >= 0; pass--) begin
      if (!digit_full[pass]) begin
        digit_step = '0;
        digit_step[pass] = 1'b1;
        reversed_step = increment[pass];
      end
    end
  end

  always_comb begin
    digit_next = digit;
    if (reset || clear || (step && wrap)) begin
      digit_next = '0;
    end else if (step) begin
      for (int pass = 0; pass < PASSES_MAX; pass++) begin
        if (digit_step[pass]) begin
          digit_next[pass] = digit[pass] + 3'd1;
        end else if (digit_full[pass] && (digit_step >> pass) != '0) begin
          digit_next[pass] = '0;
        end
      end
    end
  end

  assign position_next = clear ? 10'd0 : (step ? (wrap ? 10'd0 : position + 10'd1) : position);

  always_ff @(posedge clock) begin
    digit <= digit_next;
    for (int pass = 0; pass < PASSES_MAX; pass++) begin
      digit_full[pass] <= (digit_next[pass] == plan[pass] - 3'd1) | (3'(pass) >= passes);
    end
    if (reset || clear || (step && wrap)) begin
      position <= '0;
      reversed <= '0;
    end else if (step) begin
      position <= position + 10'd1;
      reversed <= reversed + reversed_step;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      wrap <= 1'b0;
    end else begin
      wrap <= (position_next == last) & !clear;
    end
  end

endmodule
