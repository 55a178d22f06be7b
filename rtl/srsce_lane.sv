module srsce_lane
  import srsce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_enable,
  input  logic [2:0]      input_level,
  input  logic            input_incoming,
  input  logic            load_pop,
  input  logic            load_pop_next,
  input  logic [2:0]      output_level,
  input  lane_control_t   control,
  input  coef_broadcast_t coefficient,
  input  logic [127:0]    beat,
  input  logic [31:0]     threshold,
  output logic            run,
  output logic [31:0]     result,
  output logic [31:0]     power
);

  // run copy and clock gate
  logic gate_enable;
  logic lane_clock;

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
    .gated_clock (lane_clock)
  );

  // broadcast registers; the bank enables are taken apart, masked by lane
  /* verilator lint_off UNUSEDSIGNAL */
  lane_control_t   step;
  /* verilator lint_on UNUSEDSIGNAL */
  coef_broadcast_t coef;
  logic [31:0]     threshold_copy;
  logic            work_enable;
  logic            tap_enable;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      step <= '0;
      work_enable <= 1'b0;
      tap_enable <= 1'b0;
    end else begin
      step <= control;
      work_enable <= control.work_enable & control.work_lanes[LANE];
      tap_enable <= control.tap_enable;
    end
  end

  always_ff @(posedge lane_clock) begin
    coef <= coefficient;
    threshold_copy <= threshold;
  end

  // sample banks
  logic [127:0] gather;
  logic [127:0] work_read_data;
  logic [127:0] tap_read_data;

  srsce_sram u_work (
    .clock      (lane_clock),
    .enable     (work_enable),
    .write      (step.work_write),
    .address    (step.work_address),
    .write_data (gather),
    .read_data  (work_read_data)
  );

  srsce_sram u_tap (
    .clock      (lane_clock),
    .enable     (tap_enable),
    .write      (step.tap_write),
    .address    (step.tap_address),
    .write_data (gather),
    .read_data  (tap_read_data)
  );

  // read capture
  logic         work_read;
  logic         tap_read;
  logic [127:0] read_word;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      work_read <= 1'b0;
      tap_read <= 1'b0;
    end else begin
      work_read <= work_enable & !step.work_write;
      tap_read <= tap_enable & !step.tap_write;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (work_read) begin
      read_word <= work_read_data;
    end else if (tap_read) begin
      read_word <= tap_read_data;
    end
  end

  // entry and factor selection
  logic [31:0]        entry;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_imag;
  logic [31:0]        sample;
  logic [16:0]        factor_real;
  logic [16:0]        factor_imag;

  assign entry = read_word[32*step.entry +: 32];
  assign cosine = coef.unit ? 17'sd32768 : 17'($signed(coef.value[15:0]));
  assign sine = coef.unit ? 17'sd0 : 17'($signed(coef.value[31:16]));

  always_comb begin
    case ({coef.inverse, coef.quadrant})
      3'b000: {twiddle_real, twiddle_imag} = {cosine, -sine};
      3'b001: {twiddle_real, twiddle_imag} = {-sine, -cosine};
      3'b010: {twiddle_real, twiddle_imag} = {-cosine, sine};
      3'b011: {twiddle_real, twiddle_imag} = {sine, cosine};
      3'b100: {twiddle_real, twiddle_imag} = {cosine, sine};
      3'b101: {twiddle_real, twiddle_imag} = {-sine, cosine};
      3'b110: {twiddle_real, twiddle_imag} = {-cosine, -sine};
      default: {twiddle_real, twiddle_imag} = {sine, -cosine};
    endcase
  end

  // negated imaginary parts of all four entries, ahead of the entry selection
  logic [3:0][16:0] negated_imag;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      negated_imag[position] = -17'($signed(read_word[32*position + 16 +: 16]));
    end
  end

  always_ff @(posedge lane_clock) begin
    sample <= entry;
    if (step.conjugate) begin
      factor_real <= 17'($signed(entry[15:0]));
      factor_imag <= negated_imag[step.entry];
    end else begin
      factor_real <= twiddle_real;
      factor_imag <= twiddle_imag;
    end
  end

  // product, power and the delayed sample
  logic [31:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] real_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sample_delay [3];

  srsce_cmul u_multiplier (
    .clock       (lane_clock),
    .sample      (sample),
    .factor_real (factor_real),
    .factor_imag (factor_imag),
    .product     (product),
    .real_sum    (real_sum)
  );

  always_ff @(posedge lane_clock) begin
    sample_delay[0] <= sample;
    sample_delay[1] <= sample_delay[0];
    sample_delay[2] <= sample_delay[1];
  end

  // butterfly input value: product, or the tap
  logic [31:0] value;

  always_ff @(posedge lane_clock) begin
    if (step.masked) begin
      value <= sample_delay[2];
    end else begin
      value <= product;
    end
    power <= real_sum[31:0];
  end

  // threshold test in two steps: byte compares beside the value, their combination at the line input
  logic [3:0] byte_greater;
  logic [3:0] byte_equal;
  logic       power_overflow;
  logic       masked;
  logic       keep;

  always_ff @(posedge lane_clock) begin
    masked <= step.masked;
    for (int part = 0; part < 4; part++) begin
      byte_greater[part] <= real_sum[8*part +: 8] > threshold_copy[8*part +: 8];
      byte_equal[part] <= real_sum[8*part +: 8] == threshold_copy[8*part +: 8];
    end
    power_overflow <= real_sum[32];
  end

  assign keep = step.in_window & (power_overflow
                                 | byte_greater[3]
                                 | (byte_equal[3] & byte_greater[2])
                                 | (byte_equal[3] & byte_equal[2] & byte_greater[1])
                                 | (byte_equal[3] & byte_equal[2] & byte_equal[1] & (byte_greater[0] | byte_equal[0])));

  // delay line of butterfly inputs; input k of output m is taken where the product of row k has moved to
  localparam int DEPTH = 34;

  logic [31:0] line [1:DEPTH-1];
  logic [31:0] inputs [5];

  always_ff @(posedge lane_clock) begin
    if (masked && !keep) begin
      line[1] <= '0;
    end else begin
      line[1] <= value;
    end
    for (int position = 2; position < DEPTH; position++) begin
      line[position] <= line[position - 1];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : taps
    always_ff @(posedge lane_clock) begin
      inputs[k] <= '0;
      for (int position = 1; position < DEPTH; position++) begin
        if (tap_reachable(k, position) && step.tap[k] == 6'(position)) begin
          inputs[k] <= line[position];
        end
      end
    end
  end

  srsce_butterfly u_butterfly (
    .clock   (lane_clock),
    .y0      (inputs[0]),
    .y1      (inputs[1]),
    .y2      (inputs[2]),
    .y3      (inputs[3]),
    .y4      (inputs[4]),
    .radix   (step.radix),
    .index   (step.index),
    .inverse (step.inverse),
    .z       (result)
  );

  // output word gathering, or the input beat during a load
  logic [127:0] gather_next;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (step.capture_lanes[LANE]) begin
        gather_next[32*position +: 32] = beat[32*position +: 32];
      end else if (step.gather_write && step.gather_entry == 2'(position)) begin
        gather_next[32*position +: 32] = result;
      end else begin
        gather_next[32*position +: 32] = gather[32*position +: 32];
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    gather <= gather_next;
  end

endmodule
