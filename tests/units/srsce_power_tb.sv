module srsce_power_tb
  import srsce_pkg::*;
;

  logic              clock = 1'b0;
  logic              gated_clock;
  logic              reset;
  logic              run;
  logic              accumulate_valid;
  logic [9:0]        accumulate_index;
  logic              accumulate_first;
  logic              accumulate_last;
  logic [3:0][31:0]  lane_power;
  logic [9:0]        length;
  plan_t             plan;
  logic [2:0]        passes;
  logic [3:0]        users;
  logic [7:0]        factor;
  logic [11:0][9:0]  window_start;
  logic [11:0][9:0]  window_length;
  logic [31:0]       threshold;
  logic              busy;
  logic              power_enable;
  logic              power_write;
  logic [7:0]        power_address;
  logic [127:0]      power_write_data;
  logic [127:0]      power_read_data;

  always #5 clock = ~clock;

  srsce_clock_gate u_gate (
    .clock       (clock),
    .enable      (run | busy | reset),
    .test_enable (1'b0),
    .gated_clock (gated_clock)
  );

  srsce_power dut (
    .clock            (gated_clock),
    .reset            (reset),
    .run              (run),
    .accumulate_valid (accumulate_valid),
    .accumulate_index (accumulate_index),
    .accumulate_first (accumulate_first),
    .accumulate_last  (accumulate_last),
    .lane_power       (lane_power),
    .length           (length),
    .plan             (plan),
    .passes           (passes),
    .users            (users),
    .factor           (factor),
    .window_start     (window_start),
    .window_length    (window_length),
    .threshold        (threshold),
    .busy             (busy),
    .power_enable     (power_enable),
    .power_write      (power_write),
    .power_address    (power_address),
    .power_write_data (power_write_data),
    .power_read_data  (power_read_data)
  );

  srsce_sram u_power (
    .clock      (gated_clock),
    .enable     (power_enable),
    .write      (power_write),
    .address    (power_address),
    .write_data (power_write_data),
    .read_data  (power_read_data)
  );

  int passed = 0;
  int failed = 0;
  int busy_length = 0;

  // length of the calculation, from the first cycle with busy high
  always @(posedge clock) begin
    if (busy) begin
      busy_length++;
    end
  end

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("miss: %s is %h, expected %h", what, actual, expected);
      end
    end
  endtask

  // one cycle of the lane clock, with run low at random a quarter of the time
  task automatic lane_cycle();
    @(negedge clock);
    run = ($urandom_range(0, 3) != 0);
  endtask

  initial begin
    string       directory;
    int          file;
    int          read_length;
    int          read_passes;
    logic [17:0] read_plan;
    logic [3:0]  read_users;
    logic [7:0]  read_factor;
    logic [9:0]  read_start;
    logic [9:0]  read_width;
    logic [31:0] groups [4][768][4];
    logic [31:0] memory [768];
    logic [31:0] expected;
    int          busy_cycles;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    file = $fopen({directory, "/power.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open power.txt");
    end

    reset = 1'b1;
    run = 1'b0;
    accumulate_valid = 1'b0;
    accumulate_index = '0;
    accumulate_first = 1'b0;
    accumulate_last = 1'b0;
    lane_power = '0;
    length = 10'd768;
    plan = '0;
    passes = '0;
    users = 4'd1;
    factor = 8'h10;
    window_start = '0;
    window_length = '0;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    check("threshold after reset", threshold, 32'd0);

    while ($fscanf(file, "%h %h %h %h %h", read_length, read_passes, read_plan, read_users, read_factor) == 5) begin
      for (int u = 0; u < 12; u++) begin
        void'($fscanf(file, "%h %h", read_start, read_width));
        window_start[u] = read_start;
        window_length[u] = read_width;
      end
      for (int group = 0; group < 4; group++) begin
        for (int i = 0; i < read_length; i++) begin
          void'($fscanf(file, "%h %h %h %h", groups[group][i][0], groups[group][i][1], groups[group][i][2],
                        groups[group][i][3]));
        end
      end
      for (int i = 0; i < read_length; i++) begin
        void'($fscanf(file, "%h", memory[i]));
      end
      void'($fscanf(file, "%h", expected));
      length = 10'(read_length);
      passes = 3'(read_passes);
      plan = read_plan;
      users = read_users;
      factor = read_factor;

      busy_length = 0;

      // four groups, positions in order, with stalls and gaps
      for (int group = 0; group < 4; group++) begin
        int i;
        i = 0;
        while (i < read_length) begin
          lane_cycle();
          if (!run) begin
            continue;
          end
          accumulate_valid = ($urandom_range(0, 7) != 0);
          accumulate_index = 10'(i);
          accumulate_first = (group == 0);
          accumulate_last = (group == 3);
          lane_power = {groups[group][i][3], groups[group][i][2], groups[group][i][1], groups[group][i][0]};
          if (accumulate_valid) begin
            i++;
          end
        end
        lane_cycle();
        accumulate_valid = 1'b0;
        repeat ($urandom_range(0, 20)) lane_cycle();
      end

      // the next occasion's configuration may change while the calculation runs
      busy_cycles = 0;
      while (!busy && busy_cycles < 100) begin
        lane_cycle();
        busy_cycles++;
      end
      if ($test$plusargs("overlap")) begin
        accumulate_valid = 1'b1;
        run = 1'b1;
        @(negedge clock);
        accumulate_valid = 1'b0;
      end
      length = 10'd12;
      plan = '0;
      users = 4'd12;
      factor = 8'hff;
      window_start = '1;
      window_length = '1;
      busy_cycles = 0;
      while (busy && busy_cycles < 20000) begin
        lane_cycle();
        busy_cycles++;
      end
      if (busy || busy_length > read_length * read_users + 64) begin
        failed++;
        $display("miss: threshold calculation took %0d cycles at N %0d U %0d", busy_length, read_length, read_users);
      end else begin
        passed++;
      end
      for (int i = 0; i < read_length; i++) begin
        check($sformatf("POWER[%0d] at N %0d", i, read_length), u_power.u_macro.mem[i / 4][32 * (i % 4) +: 32],
              memory[i]);
      end
      check($sformatf("threshold at N %0d U %0d factor %h", read_length, read_users, read_factor), threshold, expected);
      $display("N %0d U %0d factor %h: threshold %h in %0d cycles", read_length, read_users, read_factor, threshold,
               busy_length);
    end
    $fclose(file);
    if (passed < 100) begin
      $fatal(1, "too few checks");
    end
    $display("srsce_power: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "srsce_power misses");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
