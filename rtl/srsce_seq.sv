module srsce_seq
  import srsce_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [2:0]           input_level,
  input  logic                 input_incoming,
  input  logic [2:0]           output_level,
  output logic                 run,
  input  logic [9:0]           length,
  input  plan_t                plan,
  input  logic [2:0]           passes,
  input  logic [3:0]           users,
  input  logic [USERS_MAX-1:0][9:0]     window_start,
  input  logic [USERS_MAX-1:0][9:0]     window_length,
  input  logic [31:0]          threshold_next,
  input  logic                 threshold_busy,
  output logic                 load_pop,
  output logic                 load_pop_next,
  output logic                 loading,
  output lane_control_t        lane_control,
  output logic [31:0]          threshold,
  output logic                 coef_enable,
  output logic [7:0]           coef_address,
  output coef_select_t         coef_select,
  output logic                 accumulate_valid,
  output logic [9:0]           accumulate_index,
  output logic                 accumulate_first,
  output logic                 accumulate_last,
  output logic                 pack,
  output logic                 push,
  output logic [17:0]          push_user,
  output logic                 push_last,
  output logic                 push_occasion_end
);

  // run copy and clock gate
  logic gate_enable;
  logic sequencer_clock;

  srsce_run u_run (
    .clock          (clock),
    .reset          (reset),
    .input_level    (input_level),
    .input_incoming (input_incoming),
    .load_pop       (load_pop),
    .load_pop_next  (load_pop_next),
    .output_level   (output_level),
    .run            (run),
    .gate_enable    (gate_enable)
  );

  srsce_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (sequencer_clock)
  );

  // load of a group, one beat a cycle
  logic       load_phase;
  logic [9:0] pop_count;
  logic [1:0] capture_lane;
  logic [7:0] capture_word;
  logic       load_write;
  logic [1:0] load_write_lane;
  logic [7:0] load_write_word;
  logic       pass_start;
  logic       load_start;
  logic       load_pop_next_new;

  // last pop counts, registered from the occasion's length, which settles well before they are reached
  logic [9:0] pop_last;
  logic [9:0] pop_before_last;

  always_ff @(posedge sequencer_clock) begin
    pop_last <= length - 10'd1;
    pop_before_last <= length - 10'd2;
  end

  assign load_pop_next_new = load_start | (load_pop_next & (pop_count != pop_last));

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      load_pop_next <= 1'b1;
      load_pop <= 1'b0;
      loading <= 1'b1;
      pop_count <= '0;
      capture_lane <= '0;
      capture_word <= '0;
      load_write <= 1'b0;
    end else begin
      load_pop_next <= load_pop_next_new;
      load_pop <= load_pop_next;
      loading <= load_pop_next_new | load_pop_next;
      load_write <= load_pop_next;
      if (load_start) begin
        pop_count <= '0;
        capture_lane <= '0;
        capture_word <= '0;
      end else if (load_pop_next) begin
        pop_count <= pop_count + 10'd1;
        if (capture_word == length[9:2] - 8'd1) begin
          capture_word <= '0;
          capture_lane <= capture_lane + 2'd1;
        end else begin
          capture_word <= capture_word + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge sequencer_clock) begin
    load_write_lane <= capture_lane;
    load_write_word <= capture_word;
  end

  // group copy of the occasion's configuration, taken after the group's first pop
  logic [9:0]   group_length;
  plan_t        group_plan;
  logic [2:0]   group_passes;
  logic [3:0]   group_users;
  pass_values_t group_blocks;
  pass_values_t group_spans;
  logic [9:0]   quarter;
  logic [10:0]  drain_end;
  logic [10:0]  three_quarters;
  logic [1:0]   group_index;

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      group_length <= 10'd768;
      group_plan <= length_plan(10'd768);
      group_passes <= 3'd5;
      group_users <= 4'd1;
    end else if (load_phase && load_pop_next && pop_count == 10'd1) begin
      group_length <= length;
      group_plan <= plan;
      group_passes <= passes;
      group_users <= users;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    group_blocks <= length_blocks(group_length);
    group_spans <= length_spans(group_length);
    quarter <= {2'b00, group_length[9:2]};
    drain_end <= {1'b0, group_length} + 11'd34;
    three_quarters <= {1'b0, group_length} - {3'd0, group_length[9:2]};
  end

  // pass sequence; the next load waits for the last output of a radix-5 pass, whatever the last radix
  logic [10:0] timer;
  logic [3:0]  transform;
  logic [2:0]  pass;
  logic [3:0]  next_transform;
  logic [2:0]  next_pass;
  logic        final_pass;
  logic        pass_first;
  logic        pass_last;
  logic        pass_inverse;
  logic        pass_read_tap;
  logic        pass_write_tap;
  logic        pass_output;
  logic        pass_accumulate;
  logic [2:0]  pass_radix;
  logic [7:0]  pass_span;
  logic [7:0]  pass_stride;
  logic [9:0]  pass_blocks;
  logic [10:0] pass_period;
  logic [5:0]  pass_output_start;
  logic        output_start;

  assign final_pass = pass_last & (transform == group_users);
  assign pass_start = (load_phase & load_pop_next & (pop_count == pop_before_last))
                    | (!load_phase & !final_pass & (timer == pass_period));
  assign load_start = !load_phase & final_pass & (timer == drain_end);
  assign output_start = !load_phase & (timer == {5'd0, pass_output_start});

  always_comb begin
    if (load_phase) begin
      next_transform = '0;
      next_pass = '0;
    end else if (pass_last) begin
      next_transform = transform + 4'd1;
      next_pass = '0;
    end else begin
      next_transform = transform;
      next_pass = pass + 3'd1;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      load_phase <= 1'b1;
      group_index <= '0;
      timer <= '0;
      transform <= '0;
      pass <= '0;
      pass_last <= 1'b0;
    end else begin
      timer <= pass_start ? 11'd1 : timer + 11'd1;
      if (pass_start) begin
        load_phase <= 1'b0;
        transform <= next_transform;
        pass <= next_pass;
        pass_last <= (next_pass == group_passes - 3'd1);
      end else if (load_start) begin
        load_phase <= 1'b1;
        group_index <= group_index + 2'd1;
      end
    end
  end

  // spans are at most N / 4, eight bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] next_span;
  logic [9:0] next_stride;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] next_blocks;

  assign next_span = group_spans[next_pass];
  assign next_stride = group_spans[next_pass + 3'd1];
  assign next_blocks = group_blocks[next_pass];

  always_ff @(posedge sequencer_clock) begin
    if (pass_start) begin
      pass_first <= (next_pass == 3'd0);
      pass_inverse <= (next_transform == 4'd0);
      pass_read_tap <= (next_pass == 3'd0) ^ (next_transform == 4'd0);
      pass_write_tap <= (next_transform == 4'd0);
      pass_output <= (next_transform != 4'd0) & (next_pass == group_passes - 3'd1);
      pass_accumulate <= (next_transform == 4'd1) & (next_pass == 3'd0);
      pass_radix <= group_plan[next_pass];
      pass_span <= next_span[7:0];
      pass_stride <= (next_pass == 3'(PASSES_MAX - 1)) ? 8'd0 : next_stride[7:0];
      pass_blocks <= next_blocks;
    end
  end

  // pass period N + D and output start OD + 2, from the registered pass
  always_ff @(posedge sequencer_clock) begin
    if (pass_first) begin
      pass_period <= {1'b0, group_length} + 11'd17;
      pass_output_start <= 6'd13;
    end else begin
      pass_period <= {1'b0, group_length} + {6'd0, pass_radix, 2'b00} + 11'd10;
      pass_output_start <= {1'b0, pass_radix, 2'b00} + 6'd6;
    end
  end

  // user window and active threshold
  logic [9:0]  user_start;
  logic [9:0]  user_length;
  logic [3:0]  user;

  assign user = transform - 4'd1;

  always_ff @(posedge sequencer_clock) begin
    if (transform == 4'd0) begin
      user_start <= '0;
      user_length <= '0;
    end else begin
      user_start <= window_start[user];
      user_length <= window_length[user];
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      threshold <= '0;
    end else if (pass_accumulate && group_index == 2'd0 && timer == 11'd1) begin
      threshold <= threshold_next;
    end
  end

  // read walk and digit reversal
  logic       read_valid;
  logic [2:0] read_row;
  logic [1:0] read_column;
  logic [7:0] read_word;
  logic [9:0] read_position;
  logic [9:0] read_exponent;
  logic [9:0] reversed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       read_last;
  logic [9:0] reversed_position;
  logic       reversed_wrap;
  logic [9:0] result_position;
  logic [9:0] result_exponent;
  /* verilator lint_on UNUSEDSIGNAL */

  srsce_walk u_read_walk (
    .clock    (sequencer_clock),
    .reset    (reset),
    .start    (pass_start),
    .first    (pass_first),
    .radix    (pass_radix),
    .length   (group_length),
    .span     (pass_span),
    .stride   (pass_stride),
    .blocks   (pass_blocks),
    .valid    (read_valid),
    .last     (read_last),
    .row      (read_row),
    .column   (read_column),
    .word     (read_word),
    .position (read_position),
    .exponent (read_exponent)
  );

  srsce_digit_reverse u_reverse (
    .clock    (sequencer_clock),
    .reset    (reset),
    .plan     (group_plan),
    .passes   (group_passes),
    .clear    (pass_start),
    .step     (read_valid),
    .position (reversed_position),
    .reversed (reversed),
    .wrap     (reversed_wrap)
  );

  // element pipeline from the walk (three cycles ahead) to the product
  typedef struct packed {
    logic              valid;
    logic              first;
    logic              inverse;
    logic              read;
    logic              read_tap;
    logic              accumulate;
    logic [7:0]        word;
    logic [1:0]        entry;
    logic [2:0]        row;
    logic [1:0]        column;
    logic [9:0]        position;
    logic [9:0]        reversed;
    logic [9:0]        exponent;
    logic signed [10:0] quadrant_one;
    logic signed [10:0] quadrant_two;
    logic signed [10:0] quadrant_three;
    logic              coef_read;
    logic [7:0]        coef_word;
    logic [1:0]        coef_entry;
    logic [1:0]        quadrant;
    logic              unit;
    logic signed [10:0] distance;
    logic              in_window;
  } element_t;

  /* verilator lint_off UNUSEDSIGNAL */
  element_t ahead_two;
  element_t ahead_one;
  element_t [7:0] element;
  logic [7:0]     element_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [9:0] twiddle_index;
  logic [1:0] twiddle_quadrant;

  always_ff @(posedge sequencer_clock) begin
    ahead_two <= '0;
    ahead_two.valid <= read_valid;
    ahead_two.first <= pass_first;
    ahead_two.inverse <= pass_inverse;
    ahead_two.read <= pass_first | (read_column == 2'd0);
    ahead_two.read_tap <= pass_read_tap;
    ahead_two.accumulate <= pass_accumulate;
    ahead_two.word <= pass_first ? reversed[9:2] : read_word;
    ahead_two.entry <= pass_first ? reversed[1:0] : read_column;
    ahead_two.row <= read_row;
    ahead_two.column <= pass_first ? 2'd0 : read_column;
    ahead_two.position <= read_position;
    ahead_two.reversed <= reversed;
    ahead_two.exponent <= read_exponent;
    ahead_two.quadrant_one <= $signed({1'b0, read_exponent}) - $signed({1'b0, quarter});
    ahead_two.quadrant_two <= $signed({1'b0, read_exponent}) - $signed({quarter, 1'b0});
    ahead_two.quadrant_three <= $signed({1'b0, read_exponent}) - $signed(three_quarters);
    ahead_two.coef_read <= !pass_first | pass_inverse;
  end

  always_comb begin
    if (ahead_two.quadrant_three >= 0) begin
      twiddle_index = ahead_two.quadrant_three[9:0];
      twiddle_quadrant = 2'd3;
    end else if (ahead_two.quadrant_two >= 0) begin
      twiddle_index = ahead_two.quadrant_two[9:0];
      twiddle_quadrant = 2'd2;
    end else if (ahead_two.quadrant_one >= 0) begin
      twiddle_index = ahead_two.quadrant_one[9:0];
      twiddle_quadrant = 2'd1;
    end else begin
      twiddle_index = ahead_two.exponent;
      twiddle_quadrant = 2'd0;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    ahead_one <= ahead_two;
    if (!ahead_two.first) begin
      ahead_one.coef_word <= {2'b11, twiddle_index[7:2]};
      ahead_one.coef_entry <= twiddle_index[1:0];
      ahead_one.quadrant <= twiddle_quadrant;
      ahead_one.unit <= (twiddle_index == 10'd0);
    end else begin
      ahead_one.coef_word <= ahead_two.word;
      ahead_one.coef_entry <= ahead_two.entry;
      ahead_one.quadrant <= 2'd0;
      ahead_one.unit <= 1'b0;
    end
    ahead_one.distance <= $signed({1'b0, ahead_two.reversed}) - $signed({1'b0, user_start});
    if (reset) begin
      ahead_one.valid <= 1'b0;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    element[0] <= ahead_one;
    if (ahead_one.distance < 0) begin
      element[0].distance <= ahead_one.distance + $signed({1'b0, group_length});
    end
    element[1] <= element[0];
    element[1].in_window <= (element[0].distance >= 0) & (element[0].distance < $signed({1'b0, user_length}));
    element[7:2] <= element[6:1];
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      element_valid <= '0;
    end else begin
      element_valid <= {element_valid[6:0], ahead_one.valid};
    end
  end

  // coefficient read, issued with the sample read
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      coef_enable <= 1'b0;
    end else begin
      coef_enable <= ahead_one.valid & ahead_one.coef_read;
    end
    coef_address <= ahead_one.coef_word;
    coef_select.entry <= ahead_one.coef_entry;
    coef_select.quadrant <= ahead_one.quadrant;
    coef_select.unit <= ahead_one.unit;
    coef_select.inverse <= ahead_one.inverse;
  end

  // power accumulation, user 0 pass 1
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= element_valid[7] & element[7].accumulate;
    end
    accumulate_index <= element[7].position;
    accumulate_first <= (group_index == 2'd0);
    accumulate_last <= (group_index == 2'd3);
  end

  // output walk, OD cycles behind the read walk
  logic       result_valid;
  logic       result_last;
  logic [2:0] result_row;
  logic [1:0] result_column;
  logic [7:0] result_word;

  srsce_walk u_result_walk (
    .clock    (sequencer_clock),
    .reset    (reset),
    .start    (output_start),
    .first    (pass_first),
    .radix    (pass_radix),
    .length   (group_length),
    .span     (pass_span),
    .stride   (pass_stride),
    .blocks   (pass_blocks),
    .valid    (result_valid),
    .last     (result_last),
    .row      (result_row),
    .column   (result_column),
    .word     (result_word),
    .position (result_position),
    .exponent (result_exponent)
  );

  typedef struct packed {
    logic       write_tap;
    logic       output_pass;
    logic       last;
    logic       occasion_end;
    logic [3:0] user;
    logic [1:0] column;
    logic [1:0] entry;
    logic [7:0] word;
  } result_t;

  /* verilator lint_off UNUSEDSIGNAL */
  result_t [5:0] result;
  logic [5:0]    result_valid_delay;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge sequencer_clock) begin
    result[0].write_tap <= pass_write_tap;
    result[0].output_pass <= pass_output;
    result[0].last <= result_last;
    result[0].occasion_end <= result_last & (transform == group_users) & (group_index == 2'd3);
    result[0].user <= user;
    result[0].column <= result_column;
    result[0].entry <= pass_first ? result_row[1:0] : result_column;
    result[0].word <= result_word;
    result[5:1] <= result[4:0];
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      result_valid_delay <= '0;
    end else begin
      result_valid_delay <= {result_valid_delay[4:0], result_valid};
    end
  end

  // delay line positions of the butterfly inputs
  logic [4:0][5:0] tap;

  for (genvar k = 0; k < 5; k++) begin : taps
    assign tap[k] = pass_first ? 6'd4 + {3'd0, result_row} - 6'(k) : {4'(pass_radix) + 4'(result_row) - 4'(k) - 4'd1, 2'b01};
  end

  // lane broadcast
  lane_control_t control;
  logic          read_work;
  logic          read_tap;
  logic          write_back;

  assign read_work = ahead_one.valid & ahead_one.read & !ahead_one.read_tap;
  assign read_tap = ahead_one.valid & ahead_one.read & ahead_one.read_tap;
  assign write_back = result_valid_delay[5] & !result[5].output_pass & (result[5].entry == 2'd3);

  always_comb begin
    control = '0;
    control.work_lanes = 4'b1111;

    // bank commands
    if (load_write) begin
      control.work_enable = 1'b1;
      control.work_write = 1'b1;
      control.work_lanes = 4'b0001 << load_write_lane;
      control.work_address = load_write_word;
    end else if (write_back && !result[5].write_tap) begin
      control.work_enable = 1'b1;
      control.work_write = 1'b1;
      control.work_address = result[5].word;
    end else if (read_work) begin
      control.work_enable = 1'b1;
      control.work_address = ahead_one.word;
    end
    if (write_back && result[5].write_tap) begin
      control.tap_enable = 1'b1;
      control.tap_write = 1'b1;
      control.tap_address = result[5].word;
    end else if (read_tap) begin
      control.tap_enable = 1'b1;
      control.tap_address = ahead_one.word;
    end
    if (load_pop_next) begin
      control.capture_lanes = 4'b0001 << capture_lane;
    end

    // sample and factor
    control.entry = element[1].entry;
    control.conjugate = element[1].first & !element[1].inverse;

    // tap or product, then the window and threshold mask a cycle later
    control.masked = element[5].first & !element[5].inverse;
    control.in_window = element[6].in_window;

    // butterfly inputs from the delay line
    control.tap = tap;

    // butterfly selects, a cycle ahead of its inputs
    control.radix = pass_first ? 3'd4 : pass_radix;
    control.index = result_row;
    control.inverse = pass_inverse;

    // output word
    control.gather_write = result_valid_delay[4] & !result[4].output_pass;
    control.gather_entry = result[4].entry;
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      lane_control <= '0;
    end else begin
      lane_control <= control;
    end
  end

  // output stream
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      pack <= 1'b0;
      push <= 1'b0;
    end else begin
      pack <= result_valid_delay[5] & result[5].output_pass & !result[5].column[0];
      push <= result_valid_delay[5] & result[5].output_pass & result[5].column[0];
    end
    push_user <= {group_index, 2'b00, result[5].user, result[5].word, result[5].column[1], 1'b0};
    push_last <= result[5].last;
    push_occasion_end <= result[5].occasion_end;
  end

  // a write back never meets a read or a load write of the same bank
  always_ff @(posedge sequencer_clock) begin
    if (!reset) begin
      assert (!(write_back && !result[5].write_tap && (read_work || load_write)));
      assert (!(write_back && result[5].write_tap && read_tap));
      assert (!(read_work && load_write));
      assert (!(pass_accumulate && group_index == 2'd0 && timer == 11'd1 && threshold_busy));
    end
  end

endmodule
