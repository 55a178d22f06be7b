// each copy stands beside its clock gate, so synthesis keeps the copies apart
(* keep_hierarchy *)
module srsce_run (
  input  logic       clock,
  input  logic       reset,
  input  logic [2:0] input_level,
  input  logic       input_incoming,
  input  logic       load_pop,
  input  logic       load_pop_next,
  input  logic [2:0] output_level,
  output logic       run,
  output logic       gate_enable
);

  // beats the input fifo holds after the next edge
  logic       popping;
  logic [3:0] available;
  logic       needed;
  logic       input_dry;
  logic       output_full;

  assign popping = run & load_pop;
  assign available = 4'(input_level) + 4'(input_incoming) - 4'(popping);
  assign needed = run ? load_pop_next : load_pop;
  assign input_dry = needed & (available == 4'd0);

  // at most one beat every other cycle reaches the output fifo
  assign output_full = (output_level == 3'd4);

  always_ff @(posedge clock) begin
    if (reset) begin
      run <= 1'b1;
    end else begin
      run <= !input_dry & !output_full;
    end
  end

  assign gate_enable = run | reset;

endmodule
