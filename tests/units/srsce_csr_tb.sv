module srsce_csr_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic port_reset;
  logic reset = 1'b1;
  logic core_reset_csr;

  logic [12:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [12:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic             enable;
  logic [9:0]       length;
  logic [3:0]       users;
  logic [7:0]       factor;
  logic [11:0][9:0] window_start;
  logic [11:0][9:0] window_length;
  logic [2:0]       error_clear;
  logic             idle;
  logic             core_in_reset;
  logic [31:0]      threshold;
  logic [2:0]       errors;
  logic             coef_request;
  logic             coef_write;
  logic [9:0]       coef_entry;
  logic [31:0]      coef_write_data;
  logic [3:0]       coef_write_strobe;
  logic             coef_done;
  logic             coef_error;
  logic [31:0]      coef_read_data;

  always #5 clk = ~clk;
  always @(posedge clk) csr_clk <= ~csr_clk;

  // port_reset stands for the csr_rst_n pin, and reset for its csr_clk register
  always @(posedge csr_clk) reset <= port_reset;

  srsce_csr dut (
    .csr_clk           (csr_clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .core_reset_csr    (core_reset_csr),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .enable            (enable),
    .length            (length),
    .users             (users),
    .factor            (factor),
    .window_start      (window_start),
    .window_length     (window_length),
    .error_clear       (error_clear),
    .idle              (idle),
    .core_in_reset     (core_in_reset),
    .threshold         (threshold),
    .errors            (errors),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_entry        (coef_entry),
    .coef_write_data   (coef_write_data),
    .coef_write_strobe (coef_write_strobe),
    .coef_done         (coef_done),
    .coef_error        (coef_error),
    .coef_read_data    (coef_read_data)
  );

  // core side of the coefficient handshake, on clk
  logic [31:0] coef_memory [1024];
  logic [2:0]  core_delay;

  always @(posedge clk) begin
    core_in_reset <= core_reset_csr;
    if (core_reset_csr) begin
      coef_done <= 1'b0;
      coef_error <= 1'b0;
      core_delay <= '0;
    end else if (coef_request && !coef_done) begin
      core_delay <= core_delay + 3'd1;
      if (core_delay == 3'd3) begin
        coef_done <= 1'b1;
        coef_error <= enable | !idle;
        coef_read_data <= coef_memory[coef_entry];
        if (!enable && idle && coef_write) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (coef_write_strobe[lane]) begin
              coef_memory[coef_entry][8 * lane +: 8] <= coef_write_data[8 * lane +: 8];
            end
          end
        end
      end
    end else if (!coef_request) begin
      coef_done <= 1'b0;
      core_delay <= '0;
    end
  end

  int passed = 0;
  int failed = 0;
  int clear_pulses = 0;

  always @(posedge csr_clk) begin
    if (error_clear != 3'd0) begin
      clear_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("miss: %s is %h, expected %h", what, actual, expected);
    end
  endtask

  // ready inputs dropped at random a third of the time
  always @(posedge csr_clk) begin
    #2;
    bready = ($urandom_range(0, 2) != 0);
    rready = ($urandom_range(0, 2) != 0);
  end

  // handshakes are judged at the falling edge and complete at the next rising edge
  task automatic send_write();
    logic address_taken;
    logic data_taken;
    while (awvalid || wvalid) begin
      address_taken = awvalid & awready;
      data_taken = wvalid & wready;
      @(negedge csr_clk);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
  endtask

  task automatic send_read();
    logic address_taken;
    do begin
      address_taken = arvalid & arready;
      @(negedge csr_clk);
    end while (!address_taken);
    arvalid = 1'b0;
  endtask

  task automatic write_access(input logic [12:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              output logic [1:0] response);
    @(negedge csr_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    wvalid = 1'b1;
    send_write();
    do @(negedge csr_clk); while (!(bvalid && bready));
    response = bresp;
  endtask

  task automatic read_access(input logic [12:0] address, output logic [31:0] value, output logic [1:0] response);
    @(negedge csr_clk);
    araddr = address;
    arvalid = 1'b1;
    send_read();
    while (!(rvalid && rready)) @(negedge csr_clk);
    value = rdata;
    response = rresp;
  endtask

  task automatic expect_write(input logic [12:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_access(address, value, strobe, response);
    check($sformatf("write %h response", address), 32'(response), 32'(expected));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] value;
    logic [1:0]  response;
    read_access(address, value, response);
    check($sformatf("read %h response", address), 32'(response), 32'(expected_response));
    if (expected_response == OKAY) begin
      check($sformatf("read %h", address), value, expected);
    end
  endtask

  initial begin
    logic [1:0]  response;
    logic [31:0] value;

    port_reset = 1'b1;
    core_reset_csr = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    idle = 1'b1;
    threshold = 32'h1234_5678;
    errors = 3'b101;
    for (int entry = 0; entry < 1024; entry++) begin
      coef_memory[entry] = 32'(entry) * 32'h0001_0003;
    end
    repeat (4) @(negedge csr_clk);
    check("awready in reset", 32'(awready), 0);
    check("bvalid in reset", 32'(bvalid), 0);
    port_reset = 1'b0;
    repeat (2) @(negedge csr_clk);

    // an access presented in the first cycle after the core reset ends
    fork
      expect_write(13'h1000, 32'h1111_1111, 4'hf, SLVERR);
      begin
        @(negedge csr_clk);
        core_reset_csr = 1'b0;
      end
    join
    fork
      expect_read(13'h1000, 32'd0, SLVERR);
      begin
        @(negedge csr_clk);
        core_reset_csr = 1'b1;
        @(negedge csr_clk);
        core_reset_csr = 1'b0;
      end
    join
    repeat (2) @(negedge csr_clk);
    expect_read(13'h1000, 32'd0, OKAY);

    // reset values and read-only registers
    expect_read(13'h000, 32'h5352_5343, OKAY);
    expect_read(13'h004, 32'd0, OKAY);
    expect_read(13'h008, 32'h0000_0501, OKAY);
    expect_read(13'h00c, 32'd768, OKAY);
    expect_read(13'h010, 32'd1, OKAY);
    expect_read(13'h014, 32'h10, OKAY);
    expect_read(13'h018, 32'h1234_5678, OKAY);
    expect_read(13'h040, 32'd0, OKAY);
    expect_read(13'h01c, 32'd0, SLVERR);
    expect_read(13'h006, 32'd0, SLVERR);
    expect_read(13'h070, 32'd0, SLVERR);
    expect_write(13'h000, 32'hffff_ffff, 4'hf, OKAY);
    expect_read(13'h000, 32'h5352_5343, OKAY);
    expect_write(13'h01c, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write(13'h070, 32'hffff_ffff, 4'hf, SLVERR);

    // lengths and users
    expect_write(13'h00c, 32'd240, 4'hf, OKAY);
    check("length port", 32'(length), 240);
    expect_write(13'h00c, 32'd100, 4'hf, SLVERR);
    expect_read(13'h00c, 32'd240, OKAY);
    expect_write(13'h00c, 32'h0000_0300, 4'h2, SLVERR);
    expect_write(13'h00c, 32'h0000_0000, 4'h2, OKAY);
    expect_read(13'h00c, 32'd240, OKAY);
    expect_write(13'h00c, 32'h0000_0300, 4'h2, SLVERR);
    expect_write(13'h00c, 32'h0000_02d0, 4'hf, OKAY);
    expect_read(13'h00c, 32'd720, OKAY);
    expect_write(13'h010, 32'd0, 4'hf, SLVERR);
    expect_write(13'h010, 32'd13, 4'hf, SLVERR);
    expect_write(13'h010, 32'd12, 4'hf, OKAY);
    expect_write(13'h010, 32'd3, 4'he, OKAY);
    expect_read(13'h010, 32'd12, OKAY);
    check("users port", 32'(users), 12);

    // factor, control and windows under strobes
    expect_write(13'h014, 32'hffff_ffa5, 4'hf, OKAY);
    expect_read(13'h014, 32'ha5, OKAY);
    expect_write(13'h004, 32'h1, 4'h0, OKAY);
    expect_read(13'h004, 32'h0, OKAY);
    for (int u = 0; u < 12; u++) begin
      expect_write(13'(13'h040 + 4 * u), 32'(u * 32'h0005_0007) | 32'hfc00_fc00, 4'hf, OKAY);
    end
    expect_write(13'h048, 32'h03ff_03ff, 4'h4, OKAY);
    for (int u = 0; u < 12; u++) begin
      value = 32'(u * 32'h0005_0007);
      if (u == 2) begin
        value[23:16] = 8'hff;
      end
      expect_read(13'(13'h040 + 4 * u), value, OKAY);
      check($sformatf("window %0d ports", u), {6'd0, window_length[u], 6'd0, window_start[u]}, value);
    end

    // sticky error clear
    clear_pulses = 0;
    expect_write(13'h008, 32'h0000_0700, 4'h1, OKAY);
    repeat (3) @(posedge csr_clk);
    check("error clear pulses with byte 1 off", 32'(clear_pulses), 0);
    expect_write(13'h008, 32'h0000_0500, 4'h2, OKAY);
    repeat (3) @(posedge csr_clk);
    check("error clear pulses", 32'(clear_pulses), 1);

    // coefficient memory
    expect_read(13'h1010, 32'h0004_000c, OKAY);
    expect_write(13'h1010, 32'haabb_ccdd, 4'h5, OKAY);
    expect_read(13'h1010, 32'h00bb_00dd, OKAY);
    expect_read(13'h1ffc, 32'(1023) * 32'h0001_0003, OKAY);
    expect_write(13'h004, 32'h1, 4'h1, OKAY);
    expect_write(13'h1010, 32'h5555_5555, 4'hf, SLVERR);
    expect_read(13'h1010, 32'd0, SLVERR);
    expect_write(13'h004, 32'h0, 4'h1, OKAY);
    idle = 1'b0;
    expect_write(13'h1010, 32'h5555_5555, 4'hf, SLVERR);
    idle = 1'b1;
    expect_read(13'h1010, 32'h00bb_00dd, OKAY);
    expect_read(13'h1002, 32'd0, SLVERR);
    core_reset_csr = 1'b1;
    expect_write(13'h1010, 32'h5555_5555, 4'hf, SLVERR);
    expect_read(13'h1010, 32'd0, SLVERR);
    core_reset_csr = 1'b0;
    expect_read(13'h1010, 32'h00bb_00dd, OKAY);

    // a write and a read of one register in the same cycle
    @(negedge csr_clk);
    awaddr = 13'h014;
    wdata = 32'h3c;
    wstrb = 4'hf;
    araddr = 13'h014;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    fork
      begin
        send_write();
        while (!(bvalid && bready)) @(negedge csr_clk);
        check("same-cycle write response", 32'(bresp), 32'(OKAY));
      end
      begin
        send_read();
        while (!(rvalid && rready)) @(negedge csr_clk);
        check("same-cycle read returns the written value", rdata, 32'h3c);
      end
    join

    // a core reset while a request waits for the core
    fork
      begin
        write_access(13'h1020, 32'h7777_7777, 4'hf, response);
        check("coefficient write cut by a core reset", 32'(response), 32'(SLVERR));
      end
      begin
        @(posedge coef_request);
        @(negedge csr_clk);
        core_reset_csr = 1'b1;
        @(negedge csr_clk);
        @(negedge csr_clk);
        core_reset_csr = 1'b0;
      end
    join
    expect_read(13'h1020, 32'd8 * 32'h0001_0003, OKAY);

    $display("srsce_csr: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "srsce_csr misses");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
