package srsce_pkg;

  localparam int LANES = 4;
  localparam int USERS_MAX = 12;
  localparam int LENGTHS = 27;
  localparam int PASSES_MAX = 6;

  typedef logic [2:0] radix_t;
  typedef radix_t [PASSES_MAX-1:0] plan_t;

  localparam logic [9:0] LENGTH_TABLE [LENGTHS] = '{
    10'd12,
    10'd24,
    10'd36,
    10'd48,
    10'd60,
    10'd72,
    10'd96,
    10'd108,
    10'd120,
    10'd144,
    10'd180,
    10'd192,
    10'd216,
    10'd240,
    10'd288,
    10'd300,
    10'd324,
    10'd360,
    10'd384,
    10'd432,
    10'd480,
    10'd540,
    10'd576,
    10'd600,
    10'd648,
    10'd720,
    10'd768
  };

  // radix of pass s + 1 in field s, unused passes 0
  localparam plan_t PLAN_TABLE [LENGTHS] = '{
    '{3'd0, 3'd0, 3'd0, 3'd0, 3'd3, 3'd4},
    '{3'd0, 3'd0, 3'd0, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd0, 3'd0, 3'd3, 3'd3, 3'd4},
    '{3'd0, 3'd0, 3'd0, 3'd3, 3'd4, 3'd4},
    '{3'd0, 3'd0, 3'd0, 3'd5, 3'd3, 3'd4},
    '{3'd0, 3'd0, 3'd3, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd0, 3'd3, 3'd2, 3'd4, 3'd4},
    '{3'd0, 3'd0, 3'd3, 3'd3, 3'd3, 3'd4},
    '{3'd0, 3'd0, 3'd5, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd0, 3'd3, 3'd3, 3'd4, 3'd4},
    '{3'd0, 3'd0, 3'd5, 3'd3, 3'd3, 3'd4},
    '{3'd0, 3'd0, 3'd3, 3'd4, 3'd4, 3'd4},
    '{3'd0, 3'd3, 3'd3, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd0, 3'd5, 3'd3, 3'd4, 3'd4},
    '{3'd0, 3'd3, 3'd3, 3'd2, 3'd4, 3'd4},
    '{3'd0, 3'd0, 3'd5, 3'd5, 3'd3, 3'd4},
    '{3'd0, 3'd3, 3'd3, 3'd3, 3'd3, 3'd4},
    '{3'd0, 3'd5, 3'd3, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd3, 3'd2, 3'd4, 3'd4, 3'd4},
    '{3'd0, 3'd3, 3'd3, 3'd3, 3'd4, 3'd4},
    '{3'd0, 3'd5, 3'd3, 3'd2, 3'd4, 3'd4},
    '{3'd0, 3'd5, 3'd3, 3'd3, 3'd3, 3'd4},
    '{3'd0, 3'd3, 3'd3, 3'd4, 3'd4, 3'd4},
    '{3'd0, 3'd5, 3'd5, 3'd3, 3'd2, 3'd4},
    '{3'd3, 3'd3, 3'd3, 3'd3, 3'd2, 3'd4},
    '{3'd0, 3'd5, 3'd3, 3'd3, 3'd4, 3'd4},
    '{3'd0, 3'd3, 3'd4, 3'd4, 3'd4, 3'd4}
  };

  function automatic logic length_legal(input logic [9:0] length);
    logic legal;
    legal = 1'b0;
    for (int index = 0; index < LENGTHS; index++) begin
      if (LENGTH_TABLE[index] == length) begin
        legal = 1'b1;
      end
    end
    return legal;
  endfunction

  function automatic plan_t length_plan(input logic [9:0] length);
    plan_t plan;
    plan = '0;
    for (int index = 0; index < LENGTHS; index++) begin
      if (LENGTH_TABLE[index] == length) begin
        plan = PLAN_TABLE[index];
      end
    end
    return plan;
  endfunction

  // per-pass block count M and word span L/4 of a plan, pass s + 1 in field s
  typedef logic [PASSES_MAX-1:0][9:0] pass_values_t;

  function automatic pass_values_t plan_blocks(input plan_t plan);
    pass_values_t blocks;
    logic [9:0]   product;
    product = 10'd1;
    for (int pass = PASSES_MAX - 1; pass >= 0; pass--) begin
      blocks[pass] = product;
      if (plan[pass] != 3'd0) begin
        product = 10'(product * 10'(plan[pass]));
      end
    end
    return blocks;
  endfunction

  function automatic pass_values_t plan_spans(input plan_t plan);
    pass_values_t spans;
    logic [9:0]   product;
    product = 10'd1;
    for (int pass = 0; pass < PASSES_MAX; pass++) begin
      spans[pass] = product >> 2;
      if (plan[pass] != 3'd0) begin
        product = 10'(product * 10'(plan[pass]));
      end
    end
    return spans;
  endfunction

  function automatic logic [2:0] plan_passes(input plan_t plan);
    logic [2:0] passes;
    passes = '0;
    for (int pass = 0; pass < PASSES_MAX; pass++) begin
      if (plan[pass] != 3'd0) begin
        passes = 3'(pass + 1);
      end
    end
    return passes;
  endfunction

  // per-length tables, folded into constants at elaboration
  function automatic pass_values_t length_blocks(input logic [9:0] length);
    pass_values_t blocks;
    blocks = '0;
    for (int index = 0; index < LENGTHS; index++) begin
      if (LENGTH_TABLE[index] == length) begin
        blocks = plan_blocks(PLAN_TABLE[index]);
      end
    end
    return blocks;
  endfunction

  function automatic pass_values_t length_spans(input logic [9:0] length);
    pass_values_t spans;
    spans = '0;
    for (int index = 0; index < LENGTHS; index++) begin
      if (LENGTH_TABLE[index] == length) begin
        spans = plan_spans(PLAN_TABLE[index]);
      end
    end
    return spans;
  endfunction

  function automatic logic [2:0] length_passes(input logic [9:0] length);
    logic [2:0] passes;
    passes = '0;
    for (int index = 0; index < LENGTHS; index++) begin
      if (LENGTH_TABLE[index] == length) begin
        passes = plan_passes(PLAN_TABLE[index]);
      end
    end
    return passes;
  endfunction

  // delay line positions that can feed butterfly input k: pass 1 takes 4 + m - k,
  // a later pass of radix r takes 4 (r - 1 - k + m) + 1
  function automatic logic tap_reachable(input int k, input int position);
    logic reachable;
    reachable = (k <= 3) && (position >= 4 - k) && (position <= 7 - k);
    for (int radix = 2; radix <= 5; radix++) begin
      for (int m = 0; m < radix; m++) begin
        if (k < radix && position == 4 * (radix - 1 - k + m) + 1) begin
          reachable = 1'b1;
        end
      end
    end
    return reachable;
  endfunction

  // sequencer to lane broadcast, one word a cycle
  typedef struct packed {
    logic       work_enable;
    logic       work_write;
    logic [3:0] work_lanes;
    logic [7:0] work_address;
    logic       tap_enable;
    logic       tap_write;
    logic [7:0] tap_address;
    logic [3:0] capture_lanes;
    logic [1:0] entry;
    logic       conjugate;
    logic       masked;
    logic       in_window;
    logic [4:0][5:0] tap;
    logic [2:0] radix;
    logic [2:0] index;
    logic       inverse;
    logic       gather_write;
    logic [1:0] gather_entry;
  } lane_control_t;

  // coefficient entry and its twiddle selection
  typedef struct packed {
    logic [1:0] entry;
    logic [1:0] quadrant;
    logic       unit;
    logic       inverse;
  } coef_select_t;

  typedef struct packed {
    logic [31:0] value;
    logic [1:0]  quadrant;
    logic        unit;
    logic        inverse;
  } coef_broadcast_t;

endpackage
