module srsce_cmul (
  input  logic        clock,
  input  logic [31:0] sample,
  input  logic [16:0] factor_real,
  input  logic [16:0] factor_imag,
  output logic [31:0] product,
  output logic [33:0] real_sum
);

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [8:0]  real_low;
  logic signed [8:0]  real_high;
  logic signed [8:0]  imag_low;
  logic signed [8:0]  imag_high;

  assign sample_real = sample[15:0];
  assign sample_imag = sample[31:16];
  assign real_low = {1'b0, factor_real[7:0]};
  assign real_high = factor_real[16:8];
  assign imag_low = {1'b0, factor_imag[7:0]};
  assign imag_high = factor_imag[16:8];

  // stage 1: partial products, factor split at bit 8
  logic signed [24:0] ac_low;
  logic signed [24:0] ac_high;
  logic signed [24:0] bd_low;
  logic signed [24:0] bd_high;
  logic signed [24:0] ad_low;
  logic signed [24:0] ad_high;
  logic signed [24:0] bc_low;
  logic signed [24:0] bc_high;

  always_ff @(posedge clock) begin
    ac_low <= 25'(sample_real) * 25'(real_low);
    ac_high <= 25'(sample_real) * 25'(real_high);
    bd_low <= 25'(sample_imag) * 25'(imag_low);
    bd_high <= 25'(sample_imag) * 25'(imag_high);
    ad_low <= 25'(sample_real) * 25'(imag_low);
    ad_high <= 25'(sample_real) * 25'(imag_high);
    bc_low <= 25'(sample_imag) * 25'(real_low);
    bc_high <= 25'(sample_imag) * 25'(real_high);
  end

  // stage 2: exact sums
  logic signed [33:0] real_exact;
  logic signed [33:0] imag_exact;

  always_ff @(posedge clock) begin
    real_exact <= 34'(ac_low) + (34'(ac_high) <<< 8) - 34'(bd_low) - (34'(bd_high) <<< 8);
    imag_exact <= 34'(ad_low) + (34'(ad_high) <<< 8) + 34'(bc_low) + (34'(bc_high) <<< 8);
  end

  // stage 3: round to nearest even and saturate
  function automatic logic [15:0] round_saturate(input logic signed [33:0] value);
    logic signed [19:0] rounded;
    logic               round_up;
    round_up = value[14] & (value[15] | (|value[13:0]));
    rounded = 20'($signed(value[33:15])) + 20'(round_up);
    if (rounded > 20'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -20'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clock) begin
    product <= {round_saturate(imag_exact), round_saturate(real_exact)};
    real_sum <= real_exact;
  end

endmodule
