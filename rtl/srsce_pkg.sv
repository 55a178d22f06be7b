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

endpackage
