module srsce_digit_reverse_tb
  import srsce_pkg::*;
;

  logic       clock = 1'b0;
  logic       reset;
  plan_t      plan;
  logic [2:0] passes;
  logic       clear;
  logic       step;
  logic [9:0] position;
  logic [9:0] reversed;
  logic       wrap;

  srsce_digit_reverse dut (
    .clock    (clock),
    .reset    (reset),
    .plan     (plan),
    .passes   (passes),
    .clear    (clear),
    .step     (step),
    .position (position),
    .reversed (reversed),
    .wrap     (wrap)
  );

  always #5 clock = ~clock;

  initial begin
    string      directory;
    int         file;
    int         passed;
    int         failed;
    int         length;
    int         count;
    logic [17:0] field;
    logic [2:0] read_passes;
    logic [9:0] expected_position [$];
    logic [9:0] expected_reversed [$];
    logic       expected_wrap [$];
    logic [9:0] read_position;
    logic [9:0] read_reversed;
    logic       read_wrap;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    file = $fopen({directory, "/digit_reverse.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open digit_reverse.txt");
    end

    passed = 0;
    failed = 0;
    reset = 1'b1;
    clear = 1'b0;
    step = 1'b0;
    plan = '0;
    passes = '0;
    repeat (2) @(negedge clock);
    reset = 1'b0;

    while ($fscanf(file, "%h %h %h", field, read_passes, length) == 3) begin
      expected_position.delete();
      expected_reversed.delete();
      expected_wrap.delete();
      for (int i = 0; i < length; i++) begin
        void'($fscanf(file, "%h %h %h", read_position, read_reversed, read_wrap));
        expected_position.push_back(read_position);
        expected_reversed.push_back(read_reversed);
        expected_wrap.push_back(read_wrap);
      end

      // plan change one edge before the clear
      plan = field;
      passes = read_passes;
      @(negedge clock);
      clear = 1'b1;
      @(negedge clock);
      clear = 1'b0;
      count = 0;
      for (int cycle = 0; cycle < 3 * length; cycle++) begin
        if (position === expected_position[count % length] && reversed === expected_reversed[count % length] &&
            wrap === expected_wrap[count % length]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("miss: length %0d step %0d position %0d reversed %0d wrap %0d expected %0d %0d %0d", length,
                     count, position, reversed, wrap, expected_position[count % length],
                     expected_reversed[count % length], expected_wrap[count % length]);
          end
        end
        step = ($urandom_range(0, 3) != 0);
        if (step) begin
          count++;
        end
        @(negedge clock);
        step = 1'b0;
      end
    end
    $fclose(file);
    if (passed == 0) begin
      $fatal(1, "no vectors");
    end
    $display("srsce_digit_reverse: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "srsce_digit_reverse misses");
    end
    $finish;
  end

endmodule
