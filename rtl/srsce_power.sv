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
    CARRY,
    DIVIDE,
    SCALE,
    FINISH
  } state_t;

  state_t state;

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

  // accumulation stage 2: lane pairs
  logic             pair_valid;
  logic             pair_final;
  logic [9:0]       pair_index;
  logic             pair_first;
  logic [1:0][32:0] pair_power;

  always_ff @(posedge clock) begin
    pair_index <= input_index;
    pair_first <= input_first;
    pair_power[0] <= 33'(input_power[0]) + 33'(input_power[1]);
    pair_power[1] <= 33'(input_power[2]) + 33'(input_power[3]);
    if (reset) begin
      pair_valid <= 1'b0;
      pair_final <= 1'b0;
    end else begin
      pair_valid <= input_valid;
      pair_final <= input_final;
    end
  end

  // accumulation stage 3: sum over lanes
  logic        sum_valid;
  logic        sum_final;
  logic [9:0]  sum_index;
  logic        sum_first;
  logic [33:0] sum_power;

  always_ff @(posedge clock) begin
    sum_index <= pair_index;
    sum_first <= pair_first;
    sum_power <= 34'(pair_power[0]) + 34'(pair_power[1]);
    if (reset) begin
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      sum_final <= pair_final;
    end
  end

  // accumulation stage 4: saturation, old entry arrives
  logic        entry_valid;
  logic        entry_final;
  logic [9:0]  entry_index;
  logic        entry_first;
  logic [31:0] entry_power;

  always_ff @(posedge clock) begin
    entry_index <= sum_index;
    entry_first <= sum_first;
    entry_power <= (sum_power[33:32] != 2'd0) ? 32'hffff_ffff : sum_power[31:0];
    if (reset) begin
      entry_valid <= 1'b0;
      entry_final <= 1'b0;
    end else begin
      entry_valid <= sum_valid;
      entry_final <= sum_final;
    end
  end

  // old word, consumed one entry at a time
  // A word is read when its first entry is in stage 1. It arrives after the last entry of the word before
  // has used its own entry in stage 4 and before its first entry gets there. The scan keeps the same order.
  logic [3:0][31:0] old_word;
  logic             read_returning;
  logic             outside_valid;

  always_ff @(posedge clock) begin
    if (read_returning) begin
      old_word <= power_read_data;
    end else if (entry_valid || outside_valid) begin
      old_word <= {32'd0, old_word[3:1]};
    end
  end

  // accumulation stage 5: new entry
  logic        merge_valid;
  logic        merge_final;
  logic [9:0]  merge_index;
  logic [32:0] merge_power;
  logic [31:0] merge_entry;

  always_ff @(posedge clock) begin
    merge_index <= entry_index;
    merge_power <= 33'(entry_first ? 32'd0 : old_word[0]) + 33'(entry_power);
    if (reset) begin
      merge_valid <= 1'b0;
      merge_final <= 1'b0;
    end else begin
      merge_valid <= entry_valid;
      merge_final <= entry_final;
    end
  end

  assign merge_entry = merge_power[32] ? 32'hffff_ffff : merge_power[31:0];

  // gather a word and write it on its last entry
  logic [2:0][31:0] gathered;
  logic             word_read;
  logic             word_write;

  assign word_read = input_valid & (input_index[1:0] == 2'd0) & !input_first;
  assign word_write = merge_valid & (merge_index[1:0] == 2'd3);

  always_ff @(posedge clock) begin
    if (merge_valid && merge_index[1:0] != 2'd3) begin
      gathered[merge_index[1:0]] <= merge_entry;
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

  assign scan_clear = (state == DRAIN) & merge_final;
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
      scan_last_user <= 1'b0;
    end else if (scan_clear || (scan_issue && scan_last_user)) begin
      scan_issue <= scan_clear | !scan_wrap;
      scan_user <= '0;
      scan_last_user <= (occasion_users == 4'd1);
    end else if (scan_issue) begin
      scan_user <= scan_user + 4'd1;
      scan_last_user <= (scan_user + 4'd2 == occasion_users);
    end
  end

  // scan stage 1: distance from the window start
  logic              check_valid;
  logic              check_first_user;
  logic              check_last_user;
  logic              check_final;
  logic signed [11:0] check_distance;
  logic [9:0]        check_width;

  always_ff @(posedge clock) begin
    check_first_user <= (scan_user == 4'd0);
    check_last_user <= scan_last_user;
    check_final <= scan_last_user & scan_wrap;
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
  logic               inside_window;
  logic signed [11:0] distance;

  assign distance = check_distance[11] ? check_distance + $signed({2'b00, occasion_length}) : check_distance;

  always_ff @(posedge clock) begin
    inside_first_user <= check_first_user;
    inside_last_user <= check_last_user;
    inside_final <= check_final;
    inside_window <= !distance[11] && (distance < $signed({2'b00, check_width}));
    if (reset) begin
      inside_valid <= 1'b0;
    end else begin
      inside_valid <= check_valid;
    end
  end

  // scan stage 3: outside every window
  logic       outside_final;
  logic       outside;

  always_ff @(posedge clock) begin
    if (inside_valid) begin
      outside <= (inside_first_user | outside) & !inside_window;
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
  // The sum A is kept in two halves, and the carry out of the low half joins the high half one cycle later.
  logic [41:0] total;
  logic        total_carry;
  logic [31:0] addend;
  logic [21:0] low_sum;
  logic [20:0] total_high;
  logic [9:0]  count;
  logic [9:0]  remainder;
  logic [10:0] remainder_shifted;
  logic [4:0]  divide_step;
  logic [39:0] product;
  logic [9:0]  product_low;
  logic [39:0] product_next;

  assign addend = outside ? old_word[0] : 32'd0;
  assign low_sum = 22'(total[20:0]) + 22'(addend[20:0]);
  assign remainder_shifted = {remainder, total[31]};
  assign total_high = total[41:21] + 21'(total_carry);
  assign product_low = {1'b0, product[7:0], 1'b0} + 10'(total[0] ? occasion_factor : 8'd0);
  assign product_next = {product[38:8] + 31'(product_low[9]), product_low[8:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      threshold <= '0;
      total <= '0;
      total_carry <= 1'b0;
      count <= '0;
      remainder <= '0;
      divide_step <= '0;
      product <= '0;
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
          total_carry <= 1'b0;
          count <= '0;
          if (merge_final) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (outside_valid) begin
            total[20:0] <= low_sum[20:0];
            total_carry <= low_sum[21];
            total[41:21] <= total[41:21] + 21'(addend[31:21]) + 21'(total_carry);
            count <= count + 10'(outside);
          end
          if (outside_final) begin
            state <= CARRY;
          end
        end
        // Every entry is below 2^32, so A / n_out is too. The top ten bits of A are the first partial
        // remainder, only the 32 low quotient bits are formed, and the product needs no clamp.
        CARRY: begin
          total[41:21] <= total_high;
          remainder <= total_high[20:11];
          divide_step <= '0;
          product <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (count == 10'd0) begin
            threshold <= '0;
            busy <= 1'b0;
            state <= IDLE;
          end else begin
            if (divide_step != 5'd0) begin
              product <= product_next;
            end
            if (remainder_shifted >= {1'b0, count}) begin
              remainder <= 10'(remainder_shifted - {1'b0, count});
              total[31:0] <= {total[30:0], 1'b1};
            end else begin
              remainder <= remainder_shifted[9:0];
              total[31:0] <= {total[30:0], 1'b0};
            end
            divide_step <= divide_step + 5'd1;
            if (divide_step == 5'd31) begin
              state <= SCALE;
            end
          end
        end
        SCALE: begin
          product <= product_next;
          state <= FINISH;
        end
        FINISH: begin
          threshold <= product[39:8];
          busy <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory port: reads win, a write that meets a read goes out in the next cycle
  logic       scan_read;
  logic       write_waiting;
  logic [7:0] write_address;

  assign scan_read = scan_issue & (scan_user == 4'd0) & (scan_position[1:0] == 2'd0);

  always_ff @(posedge clock) begin
    if (word_write) begin
      power_write_data <= {merge_entry, gathered[2], gathered[1], gathered[0]};
      write_address <= merge_index[9:2];
    end
    if (scan_read) begin
      power_address <= scan_position[9:2];
    end else if (word_read) begin
      power_address <= input_index[9:2];
    end else if (word_write) begin
      power_address <= merge_index[9:2];
    end else begin
      power_address <= write_address;
    end
    if (reset) begin
      power_enable <= 1'b0;
      power_write <= 1'b0;
      read_returning <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      power_enable <= word_read | word_write | write_waiting | scan_read;
      power_write <= !word_read & (word_write | write_waiting);
      read_returning <= power_enable & !power_write;
      write_waiting <= word_read & word_write;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(accumulate_valid && run && busy))
        else $error("power accumulation while the threshold calculation is busy");
    end
  end

endmodule
