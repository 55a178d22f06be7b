module srsce_cmul_tb;

  localparam int LATENCY = 3;

  logic        clock = 1'b0;
  logic [31:0] sample;
  logic [16:0] factor_real;
  logic [16:0] factor_imag;
  logic [31:0] product;
  logic [33:0] real_sum;

  srsce_cmul dut (
    .clock       (clock),
    .sample      (sample),
    .factor_real (factor_real),
    .factor_imag (factor_imag),
    .product     (product),
    .real_sum    (real_sum)
  );

  always #5 clock = ~clock;

  logic [31:0] samples [$];
  logic [16:0] reals [$];
  logic [16:0] imags [$];
  logic [31:0] products [$];
  logic [33:0] sums [$];

  initial begin
    string directory;
    int    file;
    int    passed;
    int    failed;
    logic [31:0] read_sample;
    logic [16:0] read_real;
    logic [16:0] read_imag;
    logic [31:0] read_product;
    logic [33:0] read_sum;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    file = $fopen({directory, "/cmul.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open cmul.txt");
    end
    while ($fscanf(file, "%h %h %h %h %h", read_sample, read_real, read_imag, read_product, read_sum) == 5) begin
      samples.push_back(read_sample);
      reals.push_back(read_real);
      imags.push_back(read_imag);
      products.push_back(read_product);
      sums.push_back(read_sum);
    end
    $fclose(file);
    if (samples.size() == 0) begin
      $fatal(1, "no vectors");
    end

    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < samples.size() + LATENCY; cycle++) begin
      @(negedge clock);
      if (cycle >= LATENCY) begin
        if (product === products[cycle - LATENCY] && real_sum === sums[cycle - LATENCY]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("miss %0d: sample %h factor %h %h product %h expected %h sum %h expected %h",
                     cycle - LATENCY, samples[cycle - LATENCY], reals[cycle - LATENCY], imags[cycle - LATENCY],
                     product, products[cycle - LATENCY], real_sum, sums[cycle - LATENCY]);
          end
        end
      end
      if (cycle < samples.size()) begin
        sample = samples[cycle];
        factor_real = reals[cycle];
        factor_imag = imags[cycle];
      end else begin
        sample = '0;
        factor_real = '0;
        factor_imag = '0;
      end
    end
    $display("srsce_cmul: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "srsce_cmul misses");
    end
    $finish;
  end

endmodule
