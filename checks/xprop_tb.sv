`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF_NS = 0.452112;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [17:0]  m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [12:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [12:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  srsce dut (.*);

  // csr_clk is clk divided by 2, rising edges aligned
  always #(CLK_HALF_NS) clk = ~clk;
  always @(posedge clk) csr_clk = ~csr_clk;

  // unknown control outputs, sampled at every falling clk edge once checking is on
  logic checking = 1'b0;
  int   unknowns = 0;
  int   checked = 0;

  task automatic report(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("xprop: %t %s = %0b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", s_axis_tready);
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", m_axis_tlast);
      if ($isunknown(s_axil_awready)) report("s_axil_awready", s_axil_awready);
      if ($isunknown(s_axil_wready)) report("s_axil_wready", s_axil_wready);
      if ($isunknown(s_axil_bvalid)) report("s_axil_bvalid", s_axil_bvalid);
      if ($isunknown(s_axil_arready)) report("s_axil_arready", s_axil_arready);
      if ($isunknown(s_axil_rvalid)) report("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) report("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) report("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) report("s_axil_rdata", s_axil_rdata);
    end
  end

  task automatic csr_cycles(input int count);
    repeat (count) @(negedge csr_clk);
  endtask

  // one AXI4-Lite write, address and data offered together
  task automatic csr_write(input logic [12:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while ((s_axil_awvalid || s_axil_wvalid || s_axil_bready) && waited < 64) begin
      @(posedge csr_clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response = s_axil_bresp;
        s_axil_bready <= 1'b0;
      end
      @(negedge csr_clk);
      waited++;
    end
    if (waited >= 64) begin
      $display("xprop: write to 0x%03h got no response", address);
      unknowns++;
      response = 2'bxx;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while ((s_axil_arvalid || s_axil_rready) && waited < 64) begin
      @(posedge csr_clk);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        s_axil_rready <= 1'b0;
      end
      @(negedge csr_clk);
      waited++;
    end
    if (waited >= 64) begin
      $display("xprop: read of 0x%03h got no response", address);
      unknowns++;
      data = 'x;
      response = 2'bxx;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  logic [1:0]  response;
  logic [31:0] data;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets held, then released together
    csr_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    csr_cycles(4);
    checking = 1'b1;

    // idle and disabled
    repeat (IDLE_CYCLES) @(negedge clk);

    // enabled through AXI4-Lite, still without stream traffic
    csr_write(13'h004, 32'h1, response);
    if (response !== 2'b00) begin
      $display("xprop: CTRL write answered %b", response);
      unknowns++;
    end
    csr_read(13'h004, data, response);
    if (response !== 2'b00 || data !== 32'h1) begin
      $display("xprop: CTRL read back %h, answered %b", data, response);
      unknowns++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    csr_read(13'h008, data, response);
    if ($isunknown(data) || $isunknown(response)) begin
      $display("xprop: STATUS read %b, answered %b", data, response);
      unknowns++;
    end

    if (unknowns == 0) begin
      $display("XPROP PASS: no unknown control output in %0d clk cycles after reset", checked);
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs in %0d clk cycles after reset", unknowns, checked);
    end
    $finish;
  end

endmodule
