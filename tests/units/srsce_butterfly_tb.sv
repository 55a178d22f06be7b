module srsce_butterfly_tb;

  localparam int LATENCY = 4;

  logic        clock = 1'b0;
  logic [31:0] y [5];
  logic [2:0]  radix;
  logic [2:0]  index;
  logic        inverse;
  logic [31:0] z;

  srsce_butterfly dut (
    .clock   (clock),
    .y0      (y[0]),
    .y1      (y[1]),
    .y2      (y[2]),
    .y3      (y[3]),
    .y4      (y[4]),
    .radix   (radix),
    .index   (index),
    .inverse (inverse),
    .z       (z)
  );

  always #5 clock = ~clock;

  typedef struct {
    logic [31:0] y [5];
    logic [2:0]  radix;
    logic [2:0]  index;
    logic        inverse;
    logic [31:0] z;
  } vector_t;

  vector_t vectors [$];

  initial begin
    string   directory;
    int      file;
    int      passed;
    int      failed;
    vector_t entry;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    file = $fopen({directory, "/butterfly.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open butterfly.txt");
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h", entry.y[0], entry.y[1], entry.y[2], entry.y[3], entry.y[4],
                   entry.radix, entry.index, entry.inverse, entry.z) == 9) begin
      vectors.push_back(entry);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors");
    end

    // radix, index and direction lead the inputs by one cycle
    passed = 0;
    failed = 0;
    @(negedge clock);
    radix = vectors[0].radix;
    index = vectors[0].index;
    inverse = vectors[0].inverse;
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      @(negedge clock);
      if (cycle >= LATENCY) begin
        entry = vectors[cycle - LATENCY];
        if (z === entry.z) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("miss %0d: y %h %h %h %h %h radix %0d index %0d inverse %0d z %h expected %h", cycle - LATENCY,
                     entry.y[0], entry.y[1], entry.y[2], entry.y[3], entry.y[4], entry.radix, entry.index,
                     entry.inverse, z, entry.z);
          end
        end
      end
      if (cycle < vectors.size()) begin
        y = vectors[cycle].y;
      end
      if (cycle + 1 < vectors.size()) begin
        radix = vectors[cycle + 1].radix;
        index = vectors[cycle + 1].index;
        inverse = vectors[cycle + 1].inverse;
      end
    end
    $display("srsce_butterfly: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "srsce_butterfly misses");
    end
    $finish;
  end

endmodule
