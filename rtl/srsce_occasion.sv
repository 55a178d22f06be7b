module srsce_occasion
  import srsce_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             capture,
  input  logic             start_accepted,
  input  logic             occasion_done,
  input  logic             threshold_busy,
  input  logic [9:0]       csr_length,
  input  logic [3:0]       csr_users,
  input  logic [7:0]       csr_factor,
  input  logic [USERS_MAX-1:0][9:0] csr_window_start,
  input  logic [USERS_MAX-1:0][9:0] csr_window_length,
  output logic [9:0]       length,
  output plan_t            plan,
  output logic [2:0]       passes,
  output logic [3:0]       users,
  output logic [7:0]       factor,
  output logic [USERS_MAX-1:0][9:0] window_start,
  output logic [USERS_MAX-1:0][9:0] window_length,
  output logic             idle
);

  // configuration of the occasion, copied at its start beat
  always_ff @(posedge clock) begin
    if (reset) begin
      length <= 10'd768;
      plan <= length_plan(10'd768);
      passes <= 3'd5;
      users <= 4'd1;
      factor <= 8'h10;
    end else if (capture) begin
      length <= csr_length;
      plan <= length_plan(csr_length);
      passes <= length_passes(csr_length);
      users <= csr_users;
      factor <= csr_factor;
    end
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      window_start <= csr_window_start;
      window_length <= csr_window_length;
    end
  end

  // occasions accepted and not yet sent; the next may start before the last beat leaves
  logic [1:0] in_flight;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_flight <= '0;
      idle <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(start_accepted) - 2'(occasion_done);
      idle <= (in_flight == 2'd0) & !start_accepted & !threshold_busy;
    end
  end

endmodule
