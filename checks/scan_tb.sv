`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_HALF_NS = 2.5;

  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  srsce dut (.*);

  // in shift both clocks run at the shift period, in phase
  always #(SHIFT_HALF_NS) begin
    clk = ~clk;
    csr_clk = clk;
  end

  // one LFSR a chain, from different seeds
  logic [15:0] lfsr [8];
  logic [PATTERN-1:0] sent [8];
  int mismatches [8];
  int compared [8];
  int errors = 0;
  int index;
  int length [8];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      length[chain] = LENGTHS[32 * chain +: 32];
      lfsr[chain] = 16'hace1 + 16'(chain * 4099);
      mismatches[chain] = 0;
      compared[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end

    // bit k enters at rising edge k and leaves the last flop at edge k + LENGTH - 1
    for (int cycle = 0; cycle < PATTERN + longest; cycle++) begin
      @(negedge clk);
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, PATTERN + longest);
        $fflush();
      end
      for (int chain = 0; chain < 8; chain++) begin
        index = cycle - length[chain];
        if (index >= 0 && index < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d bit %0d left as %b, sent %b", chain, index, scan_out[chain], sent[chain][index]);
            end
          end
        end
        if (cycle < PATTERN) begin
          scan_in[chain] = lfsr[chain][0];
          sent[chain][cycle] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain], mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN) errors++;
    end
    if (errors == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL: %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
