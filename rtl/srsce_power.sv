module srsce_power
  import srsce_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   run,

  input  logic                   accumulate_valid,
  input  logic [9:0]             accumulate_index,
  input  logic                   accumulate_first,
  input  logic                   accumulate_last,
  input  logic [3:0][31:0]       lane_power,

  input  logic [9:0]             length,
  input  plan_t                  plan,
  input  logic [2:0]             passes,
  input  logic [3:0]             users,
  input  logic [7:0]             factor,
  input  logic [11:0][9:0]       window_start,
  input  logic [11:0][9:0]       window_length,
  output logic [31:0]            threshold,
  output logic                   busy,

  output logic                   power_enable,
  output logic                   power_write,
  output logic [7:0]             power_address,
  output logic [127:0]           power_write_data,
  input  logic [127:0]           power_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SCAN,
    DIVIDE,
    SCALE,
    SATURATE
  } state_t;

  state_t state;

  function automatic logic [31:0] add_saturate(input logic [31:0] left, input logic [31:0] right);
    logic [32:0] total;
    total = {1'b0, left} + {1'b0, right};
    return total[32] ? 32'hffff_ffff : total[31:0];
  endfunction

  // accumulation stage 1: lane powers as they arrive
  logic             input_valid;
  logic             input_final;
  logic [9:0]       input_index;
  logic             input_first;
  logic [3:0][31:0] input_power;
  logic [9:0]       last_position;

  always_ff @(posedge clock) begin
    last_position <= length - 10'd1;
    input_index <= accumulate_index;
    input_first <= accumulate_first;
    input_power <= lane_power;
    if (reset) begin
      input_valid <= 1'b0;
      input_final <= 1'b0;
    end else begin
      input_valid <= accumulate_valid & run;
      input_final <= accumulate_valid & run & accumulate_last & (accumulate_index == last_position);
    end
  end

  // accumulation stage 2: sum over lanes
  logic        sum_valid;
  logic        sum_final;
  logic [9:0]  sum_index;
  logic        sum_first;
  logic [31:0] sum_power;
  logic [33:0] lane_total;

  assign lane_total = 34'(input_power[0]) + 34'(input_power[1]) + 34'(input_power[2]) + 34'(input_power[3]);

  always_ff @(posedge clock) begin
    sum_index <= input_index;
    sum_first <= input_first;
    sum_power <= (lane_total[33:32] != 2'd0) ? 32'hffff_ffff : lane_total[31:0];
    if (reset) begin
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= input_valid;
      sum_final <= input_final;
    end
  end

  // accumulation stage 3: gather a word, read the old word on its first entry, write on its last
  logic [2:0][31:0] gathered;
  logic [3:0][31:0] old_word;
  logic [3:0][31:0] new_word;
  logic             read_returning;
  logic             word_read;
  logic             word_write;

  assign word_read = sum_valid & (sum_index[1:0] == 2'd0) & !sum_first;
  assign word_write = sum_valid & (sum_index[1:0] == 2'd3);

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (entry == 3) begin
        new_word[entry] = sum_first ? sum_power : add_saturate(old_word[entry], sum_power);
      end else begin
        new_word[entry] = sum_first ? gathered[entry] : add_saturate(old_word[entry], gathered[entry]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (sum_valid && sum_index[1:0] != 2'd3) begin
      gathered[sum_index[1:0]] <= sum_power;
    end
    if (read_returning) begin
      old_word <= power_read_data;
    end
  end

  // threshold scan: position, tap and user
  plan_t             occasion_plan;
  logic [2:0]        occasion_passes;
  logic [9:0]        occasion_length;
  logic [3:0]        occasion_users;
  logic [7:0]        occasion_factor;
  logic [11:0][9:0]  occasion_start;
  logic [11:0][9:0]  occasion_width;
  logic              scan_clear;
  logic              scan_issue;
  logic              scan_step;
  logic [3:0]        scan_user;
  logic              scan_last_user;
  logic [9:0]        scan_position;
  logic [9:0]        scan_tap;
  logic              scan_wrap;

  always_ff @(posedge clock) begin
    if (state == IDLE && input_final) begin
      occasion_plan <= plan;
      occasion_passes <= passes;
      occasion_length <= length;
      occasion_users <= users;
      occasion_factor <= factor;
      occasion_start <= window_start;
      occasion_width <= window_length;
    end
  end

  assign scan_clear = (state == DRAIN) & sum_final;
  assign scan_last_user = (scan_user + 4'd1 >= occasion_users);
  assign scan_step = scan_issue & scan_last_user;

  srsce_digit_reverse u_scan_order (
    .clock    (clock),
    .reset    (reset),
    .plan     (occasion_plan),
    .passes   (occasion_passes),
    .clear    (scan_clear),
    .step     (scan_step),
    .position (scan_position),
    .reversed (scan_tap),
    .wrap     (scan_wrap)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      scan_issue <= 1'b0;
      scan_user <= '0;
    end else if (scan_clear) begin
      scan_issue <= 1'b1;
      scan_user <= '0;
    end else if (scan_issue) begin
      scan_user <= scan_last_user ? 4'd0 : scan_user + 4'd1;
      if (scan_last_user && scan_wrap) begin
        scan_issue <= 1'b0;
      end
    end
  end

  // scan stage 1: distance from the window start
  logic              check_valid;
  logic              check_first_user;
  logic              check_last_user;
  logic              check_final;
  logic [1:0]        check_entry;
  logic signed [11:0] check_distance;
  logic [9:0]        check_width;

  always_ff @(posedge clock) begin
    check_first_user <= (scan_user == 4'd0);
    check_last_user <= scan_last_user;
    check_final <= scan_last_user & scan_wrap;
    check_entry <= scan_position[1:0];
    check_distance <= $signed({2'b00, scan_tap}) - $signed({2'b00, occasion_start[scan_user]});
    check_width <= occasion_width[scan_user];
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= scan_issue;
    end
  end

  // scan stage 2: window test
  logic               inside_valid;
  logic               inside_first_user;
  logic               inside_last_user;
  logic               inside_final;
  logic [1:0]         inside_entry;
  logic               inside_window;
  logic signed [11:0] distance;

  assign distance = check_distance[11] ? check_distance + $signed({2'b00, occasion_length}) : check_distance;

  always_ff @(posedge clock) begin
    inside_first_user <= check_first_user;
    inside_last_user <= check_last_user;
    inside_final <= check_final;
    inside_entry <= check_entry;
    inside_window <= !distance[11] && (distance < $signed({2'b00, check_width}));
    if (reset) begin
      inside_valid <= 1'b0;
    end else begin
      inside_valid <= check_valid;
    end
  end

  // scan stage 3: outside every window
  logic       outside_valid;
  logic       outside_final;
  logic [1:0] outside_entry;
  logic       outside;

  always_ff @(posedge clock) begin
    if (inside_valid) begin
      outside <= (inside_first_user | outside) & !inside_window;
      outside_entry <= inside_entry;
    end
    if (reset) begin
      outside_valid <= 1'b0;
      outside_final <= 1'b0;
    end else begin
      outside_valid <= inside_valid & inside_last_user;
      outside_final <= inside_valid & inside_final;
    end
  end

  // scan stage 4: sum and count, divide, scale
  logic [41:0] total;
  logic [9:0]  count;
  logic [9:0]  remainder;
  logic [10:0] remainder_shifted;
  logic [5:0]  divide_step;
  logic [45:0] scaled_low;
  logic [45:0] scaled_high;
  logic [41:0] scaled;

  assign remainder_shifted = {remainder[9:0], total[41]};
  assign scaled = 42'((50'(scaled_low) + (50'(scaled_high) << 4)) >> 8);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      threshold <= '0;
      total <= '0;
      count <= '0;
      remainder <= '0;
      divide_step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (input_final) begin
            state <= DRAIN;
            busy <= 1'b1;
          end
        end
        DRAIN: begin
          total <= '0;
          count <= '0;
          if (sum_final) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (outside_valid && outside) begin
            total <= total + 42'(old_word[outside_entry]);
            count <= count + 10'd1;
          end
          if (outside_final) begin
            state <= DIVIDE;
            remainder <= '0;
            divide_step <= '0;
          end
        end
        DIVIDE: begin
          if (count == 10'd0) begin
            threshold <= '0;
            busy <= 1'b0;
            state <= IDLE;
          end else begin
            if (remainder_shifted >= {1'b0, count}) begin
              remainder <= 10'(remainder_shifted - {1'b0, count});
              total <= {total[40:0], 1'b1};
            end else begin
              remainder <= remainder_shifted[9:0];
              total <= {total[40:0], 1'b0};
            end
            divide_step <= divide_step + 6'd1;
            if (divide_step == 6'd41) begin
              state <= SCALE;
            end
          end
        end
        SCALE: begin
          state <= SATURATE;
        end
        SATURATE: begin
          threshold <= (scaled[41:32] != '0) ? 32'hffff_ffff : scaled[31:0];
          busy <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    scaled_low <= total * 46'(occasion_factor[3:0]);
    scaled_high <= total * 46'(occasion_factor[7:4]);
  end

  // memory port: accumulation and scan never overlap
  logic scan_read;

  assign scan_read = scan_issue & (scan_user == 4'd0) & (scan_position[1:0] == 2'd0);

  always_ff @(posedge clock) begin
    power_write_data <= new_word;
    if (scan_read) begin
      power_address <= scan_position[9:2];
    end else begin
      power_address <= sum_index[9:2];
    end
    if (reset) begin
      power_enable <= 1'b0;
      power_write <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      power_enable <= word_read | word_write | scan_read;
      power_write <= word_write;
      read_returning <= power_enable & !power_write;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(accumulate_valid && run && busy))
        else $error("power accumulation while the threshold calculation is busy");
    end
  end

endmodule
