`timescale 1ns/1ps

module srsce_tb;

  localparam int IN_BEATS_MAX = 3072;
  localparam int OUT_BEATS_MAX = 18432;
  localparam int CONFIG_WORDS = 20;
  localparam int COEF_WORDS = 256;
  localparam int GROUPS = 4;
  localparam int WINDOWS = 12;
  localparam int MISMATCH_PRINTS = 8;
  localparam int MESSAGE_PRINTS = 40;

  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CTRL = 13'h004;
  localparam logic [12:0] ADDR_STATUS = 13'h008;
  localparam logic [12:0] ADDR_LENGTH = 13'h00c;
  localparam logic [12:0] ADDR_USERS = 13'h010;
  localparam logic [12:0] ADDR_FACTOR = 13'h014;
  localparam logic [12:0] ADDR_THRESHOLD = 13'h018;
  localparam logic [12:0] ADDR_WINDOW = 13'h040;
  localparam logic [12:0] ADDR_COEF = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h53525343;
  localparam logic [31:0] STATUS_IDLE = 32'h001;
  localparam logic [31:0] STATUS_RESET = 32'h002;
  localparam logic [31:0] STATUS_ANTENNA_ERROR = 32'h100;
  localparam logic [31:0] STATUS_LAST_ERROR = 32'h200;
  localparam logic [31:0] STATUS_START_ERROR = 32'h400;
  localparam logic [31:0] STATUS_ERRORS = 32'h700;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // schedule constants of the specification
  localparam int K_IN = 3;
  localparam int D_FIRST = 17;
  localparam int D_RADIX2 = 18;
  localparam int D_RADIX3 = 22;
  localparam int D_RADIX4 = 26;
  localparam int D_RADIX5 = 30;
  localparam int E_RADIX2 = 21;
  localparam int E_RADIX3 = 25;
  localparam int E_RADIX4 = 29;
  localparam int E_RADIX5 = 33;
  localparam int G_TAIL = 34;

  // clk edges from the csr_clk edge that samples rst_n low (or high again) to the edge after which the stream ports
  // must be low (or may rise)
  localparam int CORE_RESET_EDGES = 2;

  real period_ns = 0.904224;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  longint cycle = 0;

  logic [127:0] s_axis_tdata = '0;
  logic [4:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [17:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  srsce dut (
    .clk(clk),
    .csr_clk(csr_clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      csr_clk = ~csr_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // verdict
  int errors = 0;
  int test_first_error = 0;
  string test_names [$];
  int test_errors [$];
  longint watchdog_cycles = 100000;
  longint watchdog_start = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors - test_first_error <= MESSAGE_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // errors of each test of a run with more than one
  function automatic void report_tests(input int last_errors);
    test_errors.push_back(last_errors);
    if (test_names.size() > 1) begin
      foreach (test_names[index]) begin
        $display("test %s: %0d errors", test_names[index], test_errors[index]);
      end
    end
  endfunction

  function automatic void stop(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    report_tests(errors + 1 - test_first_error);
    $display("BENCH FAIL (%0d errors)", errors + 1);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle - watchdog_start > watchdog_cycles) begin
      stop($sformatf("watchdog: no end after %0d clk cycles", watchdog_cycles));
    end
  end

  // random numbers
  int seed = 1;
  logic [31:0] input_random = 32'h1;
  logic [31:0] output_random = 32'h2;
  logic [31:0] host_random = 32'h3;
  logic [31:0] test_random = 32'h4;

  function automatic logic [31:0] scramble(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int draw_test(input int range);
    test_random = scramble(test_random);
    return int'(test_random % range);
  endfunction

  // stimulus and expected data
  string case_root = "tests/cases";
  logic [35:0] config_word [CONFIG_WORDS];
  logic [131:0] coef_word [COEF_WORDS];
  logic [143:0] in_beat [IN_BEATS_MAX];
  logic [287:0] out_expect [OUT_BEATS_MAX];
  int length = 0;
  int users = 0;
  int in_beats = 0;
  int out_beats = 0;
  int user_beats = 1;
  int group_beats = 1;

  function automatic bit require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      stop($sformatf("missing file %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load_occasion(input string name, input int occasion);
    string base;
    base = $sformatf("%s/%s/occ%0d_", case_root, name, occasion);
    if (!require_file({base, "config.hex"}) || !require_file({base, "coef.hex"}) || !require_file({base, "input.hex"})
        || !require_file({base, "expect.hex"})) begin
      return;
    end

    for (int index = 0; index < CONFIG_WORDS; index++) begin
      config_word[index] = 36'h8_0000_0000;
    end
    $readmemh({base, "config.hex"}, config_word);
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      if (config_word[index][35]) begin
        stop($sformatf("%sconfig.hex has no line %0d", base, index));
        return;
      end
    end
    length = int'(config_word[0]);
    users = int'(config_word[1]);
    in_beats = int'(config_word[17]);
    out_beats = int'(config_word[18]);
    user_beats = length / 2;
    group_beats = users * length / 2;
    if (in_beats != GROUPS * length || out_beats != GROUPS * users * length / 2 || in_beats > IN_BEATS_MAX || out_beats > OUT_BEATS_MAX) begin
      stop($sformatf("%sconfig.hex: N %0d U %0d with %0d input and %0d output beats", base, length, users, in_beats, out_beats));
      return;
    end

    for (int index = 0; index < COEF_WORDS; index++) begin
      coef_word[index] = {1'b1, 131'b0};
    end
    $readmemh({base, "coef.hex"}, coef_word);
    if (coef_word[COEF_WORDS-1][131]) begin
      stop($sformatf("%scoef.hex is short", base));
      return;
    end

    for (int index = 0; index < IN_BEATS_MAX; index++) begin
      in_beat[index] = {1'b1, 143'b0};
    end
    $readmemh({base, "input.hex"}, in_beat);
    if (in_beat[in_beats-1][143] || (in_beats < IN_BEATS_MAX && !in_beat[in_beats][143])) begin
      stop($sformatf("%sinput.hex does not hold %0d beats", base, in_beats));
      return;
    end

    for (int index = 0; index < OUT_BEATS_MAX; index++) begin
      out_expect[index] = {1'b1, 287'b0};
    end
    $readmemh({base, "expect.hex"}, out_expect);
    if (out_expect[out_beats-1][287] || (out_beats < OUT_BEATS_MAX && !out_expect[out_beats][287])) begin
      stop($sformatf("%sexpect.hex does not hold %0d beats", base, out_beats));
      return;
    end

    outputs_unchecked = 1'b0;
    $display("case %s occasion %0d: N %0d, U %0d, threshold %0d then %0d, coefficients %0s", name, occasion,
             length, users, config_word[15][31:0], config_word[16][31:0], config_word[19][0] ? "written" : "kept");
  endfunction

  // input stream
  int in_pos = 0;
  int in_count = 0;
  int in_wait = -1;
  int in_gap_pct = 0;
  int in_gap [IN_BEATS_MAX];
  longint in_time [IN_BEATS_MAX];
  bit monitors_on = 1'b0;
  bit core_reset_check = 1'b0;
  longint core_reset_edge = -1;
  longint core_release_edge = -1;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      in_time[in_pos] = cycle;
      in_pos = in_pos + 1;
      in_wait = -1;
    end

    if (in_pos >= in_count) begin
      s_axis_tvalid <= 1'b0;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (in_wait < 0) begin
        in_wait = in_gap[in_pos];
        if (in_gap_pct > 0) begin
          input_random = scramble(input_random);
          if (input_random % 100 < in_gap_pct) begin
            input_random = scramble(input_random);
            in_wait = in_wait + 1 + int'(input_random % 4);
          end
        end
      end
      if (in_wait > 0) begin
        in_wait = in_wait - 1;
        s_axis_tvalid <= 1'b0;
      end else begin
        s_axis_tdata <= in_beat[in_pos][127:0];
        s_axis_tuser <= in_beat[in_pos][132:128];
        s_axis_tlast <= in_beat[in_pos][136];
        s_axis_tvalid <= 1'b1;
      end
    end

    // stream ports low after edge A + 2 and until edge R + 2, with A and R taken from rst_n at the csr_clk edges
    if (csr_clk && !rst_n && (core_reset_edge < 0 || core_release_edge >= 0)) begin
      core_reset_edge = cycle;
      core_release_edge = -1;
    end else if (csr_clk && rst_n && core_reset_edge >= 0 && core_release_edge < 0) begin
      core_release_edge = cycle;
    end
    if (monitors_on && core_reset_edge >= 0 && cycle > core_reset_edge + CORE_RESET_EDGES
        && (core_release_edge < 0 || cycle <= core_release_edge + CORE_RESET_EDGES)
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b during the clk domain reset", s_axis_tready, m_axis_tvalid));
    end
  end

  // output stream
  int out_pos = 0;
  int out_count = 0;
  int mismatches = 0;
  longint out_group_time [GROUPS];
  int ready_pct = 100;
  int stall_offset = -1;
  int stall_cycles = 0;
  int long_stall_beat = -1;
  int long_stall_cycles = 0;
  int stall_left = 0;
  bit abandon_outputs = 1'b0;
  bit outputs_unchecked = 1'b0;
  logic [18:0] first_out_tags = '0;
  bit out_held = 1'b0;
  logic [274:0] out_held_beat = '0;
  real last_out_ns = 0.0;

  function automatic void compare_beat(input int index);
    logic [287:0] expected;
    string fields;
    expected = out_expect[index];
    fields = "";
    if (m_axis_tdata !== expected[255:0]) begin
      fields = {fields, " tdata"};
    end
    if (m_axis_tuser !== expected[273:256]) begin
      fields = {fields, " tuser"};
    end
    if (m_axis_tlast !== expected[280]) begin
      fields = {fields, " tlast"};
    end
    if (fields != "") begin
      mismatches = mismatches + 1;
      if (mismatches <= MISMATCH_PRINTS) begin
        $display("MISMATCH beat %0d (group %0d, user %0d, beat %0d of the user):%s", index, index / group_beats,
                 (index % group_beats) / user_beats, index % user_beats, fields);
        $display("  got      tuser %h tlast %b tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
        $display("  expected tuser %h tlast %b tdata %h", expected[273:256], expected[280], expected[255:0]);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (monitors_on) begin
      if (out_held && !core_reset_check && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_held_beat)) begin
        fail("output beat withdrawn or changed while m_axis_tready was low");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (out_pos >= out_count) begin
          fail($sformatf("unexpected output beat, tuser %h tlast %b", m_axis_tuser, m_axis_tlast));
        end else begin
          if (!outputs_unchecked) begin
            compare_beat(out_pos);
          end
          if (out_pos == 0) begin
            first_out_tags = {m_axis_tlast, m_axis_tuser};
          end
          if (out_pos % group_beats == 0 && out_pos / group_beats < GROUPS) begin
            out_group_time[out_pos / group_beats] = cycle;
          end
          if (stall_offset >= 0 && out_pos % user_beats == stall_offset) begin
            stall_left = stall_cycles;
          end
          if (out_pos == long_stall_beat) begin
            stall_left = long_stall_cycles;
          end
          last_out_ns = $realtime;
          out_pos = out_pos + 1;
        end
      end
      if (abandon_outputs) begin
        out_count = out_pos;
        abandon_outputs = 1'b0;
      end
      out_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      out_held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end

    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if (ready_pct >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      output_random = scramble(output_random);
      m_axis_tready <= output_random % 100 < ready_pct;
    end
  end

  // host port monitor
  int write_addresses = 0;
  int write_datas = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  int csr_reset_edges = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_held_response = '0;
  logic [33:0] r_held_response = '0;

  always @(posedge csr_clk) begin
    if (monitors_on) begin
      if (!csr_rst_n) begin
        write_addresses = 0;
        write_datas = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
        b_held = 1'b0;
        r_held = 1'b0;
      end else begin
        if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held_response)) begin
          fail("write response withdrawn or changed while s_axil_bready was low");
        end
        if (r_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held_response)) begin
          fail("read response withdrawn or changed while s_axil_rready was low");
        end
        if (s_axil_bvalid === 1'b1 && (write_addresses <= write_responses || write_datas <= write_responses)) begin
          fail("write response without an accepted write");
        end
        if (s_axil_rvalid === 1'b1 && read_addresses <= read_responses) begin
          fail("read response without an accepted read");
        end
        if (s_axil_awvalid && s_axil_awready) begin
          write_addresses = write_addresses + 1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          write_datas = write_datas + 1;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          write_responses = write_responses + 1;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          read_addresses = read_addresses + 1;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          read_responses = read_responses + 1;
        end
        b_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
        b_held_response = s_axil_bresp;
        r_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
        r_held_response = {s_axil_rresp, s_axil_rdata};
      end
      // no transfer from the second edge that samples csr_rst_n low to the first that samples it high again
      if (csr_reset_edges > 0 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high during the csr_clk domain reset, at edge A + %0d",
                       2 * csr_reset_edges));
      end
    end
    csr_reset_edges = csr_rst_n ? 0 : csr_reset_edges + 1;
  end

  // host transaction engine
  int host_hold_pct = 0;
  bit host_request = 1'b0;
  bit host_active = 1'b0;
  bit host_do_write = 1'b0;
  bit host_do_read = 1'b0;
  bit host_write_done = 1'b0;
  bit host_read_done = 1'b0;
  bit host_release_core = 1'b0;
  bit host_release_csr = 1'b0;
  int host_release_ahead = 0;
  int host_reset_after = 0;
  bit host_assert_csr = 1'b0;
  int host_csr_release_after = 0;
  int host_core_reset_after = 0;
  int csr_release_left = 0;
  int core_reset_left = 0;
  logic [12:0] host_write_address = '0;
  logic [31:0] host_write_data = '0;
  logic [3:0] host_write_strobe = '0;
  logic [12:0] host_read_address = '0;
  logic [1:0] host_write_response = '0;
  logic [1:0] host_read_response = '0;
  logic [31:0] host_read_data = '0;
  longint host_start = 0;

  function automatic bit host_ready();
    if (host_hold_pct == 0 || host_reset_after > 0) begin
      return host_reset_after == 0;
    end
    host_random = scramble(host_random);
    return host_random % 100 >= host_hold_pct;
  endfunction

  always @(posedge csr_clk) begin
    if (host_active) begin
      if (s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        s_axil_wvalid <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid <= 1'b0;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        host_write_done = 1'b1;
        host_write_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        host_read_done = 1'b1;
        host_read_response = s_axil_rresp;
        host_read_data = s_axil_rdata;
      end
      s_axil_bready <= !host_write_done && host_ready();
      s_axil_rready <= !host_read_done && host_ready();
      if (host_reset_after > 0) begin
        host_reset_after = host_reset_after - 1;
        if (host_reset_after == 0) begin
          csr_rst_n <= 1'b0;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          s_axil_bready <= 1'b0;
          s_axil_rready <= 1'b0;
          host_active = 1'b0;
        end
      end
      if (host_write_done && host_read_done) begin
        host_active = 1'b0;
      end else if (cycle - host_start > 4000) begin
        stop($sformatf("AXI4-Lite access to %h/%h not answered", host_write_address, host_read_address));
      end
    end else if (host_request) begin
      host_request = 1'b0;
      host_active = 1'b1;
      host_start = cycle;
      host_write_done = !host_do_write;
      host_read_done = !host_do_read;
      host_write_response = 2'bxx;
      host_read_response = 2'bxx;
      host_read_data = 'x;
      if (host_release_core) begin
        rst_n <= 1'b1;
        core_reset_check = 1'b0;
      end
      if (host_release_csr) begin
        csr_rst_n <= 1'b1;
      end
      host_release_core = 1'b0;
      host_release_csr = 1'b0;
      csr_release_left = host_csr_release_after;
      core_reset_left = host_core_reset_after;
      host_csr_release_after = 0;
      host_core_reset_after = 0;
      if (host_do_write) begin
        s_axil_awaddr <= host_write_address;
        s_axil_awvalid <= 1'b1;
        s_axil_wdata <= host_write_data;
        s_axil_wstrb <= host_write_strobe;
        s_axil_wvalid <= 1'b1;
      end
      if (host_do_read) begin
        s_axil_araddr <= host_read_address;
        s_axil_arvalid <= 1'b1;
      end
      s_axil_bready <= host_do_write && host_ready();
      s_axil_rready <= host_do_read && host_ready();
    end

    // resets timed from the edge that picks up a request; a count of 1 acts at that edge
    if (csr_release_left > 0) begin
      csr_release_left = csr_release_left - 1;
      if (csr_release_left == 0) begin
        csr_rst_n <= 1'b1;
      end
    end
    if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0) begin
        rst_n <= 1'b0;
      end
    end
  end

  // requests are posted between csr_clk edges and taken at the next edge
  task automatic host_transfer(input bit do_write, input logic [12:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] write_strobe, input bit do_read, input logic [12:0] read_address);
    @(negedge csr_clk);
    if (host_release_ahead > 0) begin
      rst_n = 1'b1;
      core_reset_check = 1'b0;
      repeat (host_release_ahead - 1) @(negedge csr_clk);
      host_release_ahead = 0;
    end

    // the request is then made valid just after the first edge that samples csr_rst_n low
    if (host_assert_csr) begin
      csr_rst_n = 1'b0;
      host_assert_csr = 1'b0;
    end
    host_do_write = do_write;
    host_write_address = write_address;
    host_write_data = write_data;
    host_write_strobe = write_strobe;
    host_do_read = do_read;
    host_read_address = read_address;
    host_request = 1'b1;
    while (host_request || host_active) begin
      @(negedge csr_clk);
    end
  endtask


  function automatic logic [12:0] coef_address(input longint word, input longint entry);
    return ADDR_COEF + 13'(16 * word + 4 * entry);
  endfunction

  function automatic void check_write(input longint expected, input string what);
    if (expected != ANY_RESPONSE && host_write_response !== 2'(expected)) begin
      fail($sformatf("%s: write %h to %h strobe %b answered %0d, expected %0d", what, host_write_data,
                     host_write_address, host_write_strobe, host_write_response, expected));
    end
  endfunction

  function automatic void check_read(input longint response, input logic [31:0] expected, input logic [31:0] mask,
                                     input string what);
    if (host_read_response !== 2'(response)) begin
      fail($sformatf("%s: read of %h answered %0d, expected %0d", what, host_read_address, host_read_response, response));
    end else if (response == OKAY && (host_read_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, host_read_address, host_read_data,
                     expected, mask));
    end
  endfunction

  // stream control
  function automatic longint output_position(input longint group, input longint user, input longint beat);
    if (group < 0) begin
      return longint'(out_count) + beat;
    end
    return group * group_beats + (user < 0 ? users + user : user) * user_beats + beat;
  endfunction

  function automatic void start_stream();
    if (in_pos < in_count) begin
      stop("input stream restarted with beats still pending");
    end
    out_pos = 0;
    out_count = out_beats;
    mismatches = 0;
    for (int group = 0; group < GROUPS; group++) begin
      out_group_time[group] = -1;
    end
    in_wait = -1;
    in_pos = 0;
    in_count = in_beats;
  endfunction

  function automatic void input_gaps(input bit enable);
    for (int beat = 0; beat < IN_BEATS_MAX; beat++) begin
      in_gap[beat] = 0;
    end
    if (enable) begin
      for (int beat = 2 * length; beat < GROUPS * length; beat++) begin
        in_gap[beat] = draw_test(3) == 0 ? 1 + draw_test(6) : 0;
      end
      in_gap[3 * length - 1] = 20 + draw_test(40);
      in_gap[4 * length - 1] = 60 + draw_test(40);
    end
  endfunction

  // tags that differ from the expected ones, data untouched
  function automatic void tag_errors();
    in_beat[3][131:128] = in_beat[3][131:128] ^ 4'h5;
    in_beat[length + 5][136] = 1'b1;
    in_beat[2 * length][132] = 1'b1;
    in_beat[4 * length - 1][136] = 1'b0;
  endfunction

  // latency of the specification
  function automatic string pass_plan(input int points);
    case (points)
      12: return "43";
      24: return "423";
      36: return "433";
      48: return "443";
      60: return "435";
      72: return "4233";
      96: return "4423";
      108: return "4333";
      120: return "4235";
      144: return "4433";
      180: return "4335";
      192: return "4443";
      216: return "42333";
      240: return "4435";
      288: return "44233";
      300: return "4355";
      324: return "43333";
      360: return "42335";
      384: return "44423";
      432: return "44333";
      480: return "44235";
      540: return "43335";
      576: return "44433";
      600: return "42355";
      648: return "423333";
      720: return "44335";
      768: return "44443";
      default: return "";
    endcase
  endfunction

  function automatic int pass_overhead(input int radix);
    case (radix)
      2: return D_RADIX2;
      3: return D_RADIX3;
      4: return D_RADIX4;
      5: return D_RADIX5;
      default: return -1;
    endcase
  endfunction

  function automatic int output_delay(input int radix);
    case (radix)
      2: return E_RADIX2;
      3: return E_RADIX3;
      4: return E_RADIX4;
      5: return E_RADIX5;
      default: return -1;
    endcase
  endfunction

  function automatic int spec_latency(input int points);
    string plan;
    int passes;
    int radix;
    int overhead;
    int total;
    plan = pass_plan(points);
    passes = plan.len();
    if (passes == 0 || K_IN < 0 || D_FIRST < 0) begin
      return -1;
    end
    total = K_IN;
    for (int pass = 1; pass <= passes; pass++) begin
      radix = int'(plan.getc(pass - 1)) - 48;
      overhead = pass == 1 ? D_FIRST : pass_overhead(radix);
      if (overhead < 0) begin
        return -1;
      end
      total = total + points + overhead;
      if (pass < passes) begin
        total = total + points + overhead;
      end
    end
    radix = int'(plan.getc(passes - 1)) - 48;
    if (output_delay(radix) < 0) begin
      return -1;
    end
    return total + output_delay(radix);
  endfunction

  function automatic int spec_group_interval(input int points, input int user_count);
    string plan;
    int passes;
    int radix;
    int overhead;
    int pass_sum;
    plan = pass_plan(points);
    passes = plan.len();
    if (passes == 0) begin
      return -1;
    end
    pass_sum = 0;
    for (int pass = 1; pass <= passes; pass++) begin
      radix = int'(plan.getc(pass - 1)) - 48;
      overhead = pass == 1 ? D_FIRST : pass_overhead(radix);
      pass_sum = pass_sum + points + overhead;
    end
    return (points - 1) + K_IN + (1 + user_count) * pass_sum - (points + overhead) + (points - 1) + G_TAIL;
  endfunction

  function automatic longint group_latency(input int group);
    return out_group_time[group] - in_time[group * length + length - 1];
  endfunction

  function automatic void check_latency(input string what, input bit by_length);
    int expected;
    longint latency;
    latency = group_latency(0);
    for (int group = 0; group < GROUPS; group++) begin
      $display("%s: group %0d latency %0d cycles", what, group, group_latency(group));
      if (group_latency(group) != latency) begin
        fail($sformatf("%s: group %0d latency %0d differs from group 0's %0d", what, group, group_latency(group), latency));
      end
    end
    if (by_length) begin
      $display("FIGURE latency%0d_cycles %0d", length, latency);
    end else begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    expected = spec_latency(length);
    if (expected < 0) begin
      fail($sformatf("%s: the specification gives no latency for %0d points", what, length));
      return;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_latency(group) != longint'(expected)) begin
        fail($sformatf("%s: group %0d latency %0d, specification %0d", what, group, group_latency(group), expected));
      end
    end
  endfunction

  // group 0 of an occasion of one user from generated samples; its outputs are timed, not compared
  function automatic void group_stimulus(input int points);
    length = points;
    users = 1;
    in_beats = points;
    out_beats = OUT_BEATS_MAX;
    user_beats = points / 2;
    group_beats = points / 2;
    outputs_unchecked = 1'b1;
    for (int beat = 0; beat < points; beat++) begin
      test_random = scramble(test_random);
      in_beat[beat] = '0;
      in_beat[beat][127:0] = {4{test_random}};
      in_beat[beat][131:128] = 4'(beat / (points / 4));
      in_beat[beat][132] = beat == 0;
      in_beat[beat][136] = beat == points - 1;
      in_gap[beat] = 0;
    end
  endfunction

  function automatic void check_first_latency();
    int expected;
    longint latency;
    expected = spec_latency(length);
    latency = group_latency(0);
    $display("%0d points: group 0 latency %0d cycles", length, latency);
    if (expected < 0 || latency != longint'(expected)) begin
      fail($sformatf("%0d points: group 0 latency %0d, specification %0d", length, latency, expected));
    end
    if (first_out_tags !== 19'd0) begin
      fail($sformatf("%0d points: first output beat tlast %b tuser %h, expected subcarrier 0 of user 0 and antenna 0",
                     length, first_out_tags[18], first_out_tags[17:0]));
    end
  endfunction

  function automatic void check_group_interval();
    longint interval;
    longint next;
    interval = in_time[length] - in_time[0];
    for (int group = 1; group < GROUPS - 1; group++) begin
      next = in_time[(group + 1) * length] - in_time[group * length];
      if (next != interval) begin
        fail($sformatf("group %0d to %0d interval %0d differs from group 0 to 1's %0d", group, group + 1, next, interval));
      end
    end
    $display("FIGURE stream_start_ns %0d", longint'(real'(in_time[0]) * period_ns));
    $display("FIGURE stream_end_ns %0d", longint'(last_out_ns));
    $display("FIGURE group_cycles %0d", interval);
    if (interval != longint'(spec_group_interval(length, users))) begin
      fail($sformatf("group interval %0d, specification %0d", interval, spec_group_interval(length, users)));
    end
  endfunction

  // each run is built as a list of steps for one interpreter, so that every timed access is compiled once
  localparam longint ANY_RESPONSE = 3;
  localparam longint ALL = 64'hffff_ffff;
  localparam longint FROM_LITERAL = 0;
  localparam longint FROM_CONFIG = 1;
  localparam longint FROM_COEF = 2;

  localparam int STEP_WRITE = 1;
  localparam int STEP_READ = 2;
  localparam int STEP_BOTH = 3;
  localparam int STEP_WAIT_IDLE = 4;
  localparam int STEP_COEF_IMAGE = 5;
  localparam int STEP_WAIT_OUTPUTS = 6;
  localparam int STEP_WAIT_INPUTS = 7;
  localparam int STEP_CHECK_OUTPUTS = 8;
  localparam int STEP_CHECK_INPUTS = 9;
  localparam int STEP_CHECK_MISMATCHES = 10;
  localparam int STEP_WAIT_CLK = 11;
  localparam int STEP_LOAD = 12;
  localparam int STEP_START = 13;
  localparam int STEP_SET = 14;
  localparam int STEP_LONG_STALL = 15;
  localparam int STEP_CORE_ASSERT = 16;
  localparam int STEP_CSR_ASSERT = 17;
  localparam int STEP_CORE_PULSE = 18;
  localparam int STEP_INPUT_GAPS = 19;
  localparam int STEP_TAG_ERRORS = 20;
  localparam int STEP_POLL_BUSY = 21;
  localparam int STEP_LATENCY = 22;
  localparam int STEP_GROUP_INTERVAL = 23;
  localparam int STEP_GROUP_STIMULUS = 24;
  localparam int STEP_FIRST_LATENCY = 25;
  localparam int STEP_CSR_PULSE = 26;
  localparam int STEP_COEF_RESET = 27;
  localparam int STEP_CSR_START = 28;
  localparam int STEP_TEST = 29;

  localparam int KNOB_READY = 0;
  localparam int KNOB_GAPS = 1;
  localparam int KNOB_HOLD = 2;
  localparam int KNOB_STALL_OFFSET = 3;
  localparam int KNOB_STALL_CYCLES = 4;
  localparam int KNOB_WATCHDOG = 5;

  class Program;

    static int step_kind [$];
    static longint step_a [$];
    static longint step_b [$];
    static longint step_c [$];
    static longint step_d [$];
    static longint step_e [$];
    static string step_text [$];
    static string root = "tests/cases";

    static function void abort(input string message);
      $display("ERROR %s", message);
      $display("BENCH FAIL (1 errors)");
      $finish;
    endfunction

    static function longint coef_entry_address(input longint word, input longint entry);
      return ADDR_COEF + 16 * word + 4 * entry;
    endfunction

    static function int occasions_of(input string name);
      string path;
      int descriptor;
      logic [35:0] count [1];
      path = $sformatf("%s/%s/case.hex", root, name);
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        abort($sformatf("missing file %s", path));
        return 0;
      end
      $fclose(descriptor);
      count[0] = 36'h8_0000_0000;
      $readmemh(path, count);
      if (count[0][35] || count[0] == 0) begin
        abort($sformatf("no occasion count in %s", path));
        return 0;
      end
      return int'(count[0]);
    endfunction

    static function void add(input int kind, input longint a, input longint b, input longint c, input longint d,
                                input longint e, input string text);
      step_kind.push_back(kind);
      step_a.push_back(a);
      step_b.push_back(b);
      step_c.push_back(c);
      step_d.push_back(d);
      step_e.push_back(e);
      step_text.push_back(text);
    endfunction

    static function void write_step(input longint address, input longint data, input longint strobe,
                                       input longint response, input string what);
      add(STEP_WRITE, address, data, strobe, response, FROM_LITERAL, what);
    endfunction

    static function void write_ok(input longint address, input longint data);
      add(STEP_WRITE, address, data, 4'hf, OKAY, FROM_LITERAL, "register write");
    endfunction

    static function void read_step(input longint address, input longint value, input string what);
      add(STEP_READ, address, value, ALL, OKAY, FROM_LITERAL, what);
    endfunction

    static function void read_masked(input longint address, input longint value, input longint mask, input string what);
      add(STEP_READ, address, value, mask, OKAY, FROM_LITERAL, what);
    endfunction

    static function void read_error(input longint address, input string what);
      add(STEP_READ, address, 0, 0, SLVERR, FROM_LITERAL, what);
    endfunction

    static function void read_coef(input longint word, input longint entry, input string what);
      add(STEP_READ, word, entry, ALL, OKAY, FROM_COEF, what);
    endfunction

    // simultaneous write and read, optionally in the first (release_core 1), second (2) or third (3) csr_clk cycle
    // after rst_n is released, or in the first cycle after csr_rst_n is released
    static function void both_step(input longint write_address, input longint write_data, input longint read_address,
                                      input longint read_value, input longint write_response, input longint read_response,
                                      input longint release_core, input longint release_csr, input string what);
      longint ahead;
      ahead = release_core > 1 ? release_core - 1 : 0;
      add(STEP_BOTH, write_address, write_data, read_address, read_value,
          write_response | (read_response << 2) | (longint'(release_core == 1) << 4) | (release_csr << 5) | (ahead << 6),
          what);
    endfunction

    // write and read made valid just after the first edge that samples csr_rst_n low, which stays low for `cycles`
    static function void csr_reset_both(input longint write_address, input longint write_data,
                                           input longint read_address, input longint read_value, input longint cycles,
                                           input string what);
      add(STEP_BOTH, write_address, write_data, read_address, read_value, OKAY | (OKAY << 2) | (cycles << 8), what);
    endfunction

    // every test after the first of a run starts with a reset of both domains, as at power-up
    static function void begin_test(input bit restart, input string name);
      add(STEP_TEST, longint'(restart), 0, 0, 0, 0, name);
    endfunction

    static function void wait_idle(input string what);
      add(STEP_WAIT_IDLE, 0, 0, 0, 0, 0, what);
    endfunction

    static function void wait_outputs(input longint group, input longint user, input longint beat, input string what);
      add(STEP_WAIT_OUTPUTS, group, user, beat, 0, 0, what);
    endfunction

    static function void wait_clk(input longint count);
      add(STEP_WAIT_CLK, count, 0, 0, 0, 0, "");
    endfunction

    static function void set_knob(input int knob, input longint value);
      add(STEP_SET, knob, value, 0, 0, 0, "");
    endfunction

    static function void load(input string name, input int occasion);
      add(STEP_LOAD, occasion, 0, 0, 0, 0, name);
    endfunction

    static function void start();
      add(STEP_START, 0, 0, 0, 0, 0, "");
    endfunction

    static function void write_configuration();
      add(STEP_WRITE, ADDR_LENGTH, 0, 4'hf, OKAY, FROM_CONFIG, "LENGTH");
      add(STEP_WRITE, ADDR_USERS, 1, 4'hf, OKAY, FROM_CONFIG, "USERS");
      add(STEP_WRITE, ADDR_FACTOR, 2, 4'hf, OKAY, FROM_CONFIG, "FACTOR");
      for (int user = 0; user < WINDOWS; user++) begin
        add(STEP_WRITE, ADDR_WINDOW + 4 * user, 3 + user, 4'hf, OKAY, FROM_CONFIG, "WINDOW");
      end
    endfunction

    static function void program_occasion(input bit coefficients, input bit enable);
      write_ok(ADDR_CTRL, 0);
      wait_idle("before programming an occasion");
      if (coefficients) begin
        add(STEP_COEF_IMAGE, 0, 0, 0, 0, 0, "coefficient image");
      end
      write_configuration();
      add(STEP_READ, ADDR_THRESHOLD, 15, ALL, OKAY, FROM_CONFIG, "threshold before the occasion");
      if (enable) begin
        write_ok(ADDR_CTRL, 1);
      end
    endfunction

    static function void end_occasion(input longint errors_expected, input string what);
      wait_outputs(-1, 0, 0, what);
      wait_clk(64);
      add(STEP_CHECK_MISMATCHES, 0, 0, 0, 0, 0, what);
      write_ok(ADDR_CTRL, 0);
      wait_idle(what);
      add(STEP_READ, ADDR_THRESHOLD, 16, ALL, OKAY, FROM_CONFIG, {what, ": threshold after the occasion"});
      read_step(ADDR_STATUS, STATUS_IDLE | errors_expected, {what, ": STATUS after the occasion"});
    endfunction

    static function void occasion(input string name, input int number);
      load(name, number);
      program_occasion(1'b1, 1'b1);
      start();
      end_occasion(0, $sformatf("%s occasion %0d", name, number));
    endfunction

    static function void run_case(input string name);
      int occasions;
      occasions = occasions_of(name);
      for (int number = 0; number < occasions; number++) begin
        occasion(name, number);
      end
    endfunction

    static function void core_reset_enter(input string what);
      add(STEP_CORE_ASSERT, 0, 0, 0, 0, 0, what);
      read_masked(ADDR_STATUS, STATUS_RESET, STATUS_IDLE | STATUS_RESET, {what, ": STATUS during the clk domain reset"});
      read_error(coef_entry_address(3, 1), {what, ": coefficient read during the clk domain reset"});
      wait_clk(8);
    endfunction

    // runs
    static function void test_workload();
      set_knob(KNOB_WATCHDOG, 320000);
      load("workload", 0);
      program_occasion(1'b1, 1'b1);
      start();
      end_occasion(0, "workload");
      add(STEP_GROUP_INTERVAL, 0, 0, 0, 0, 0, "");
      add(STEP_LATENCY, 0, 0, 0, 0, 0, "workload");
    endfunction

    static function void test_stall240();
      set_knob(KNOB_WATCHDOG, 120000);
      set_knob(KNOB_GAPS, 25);
      set_knob(KNOB_READY, 80);
      run_case("stall240");
    endfunction

    static function void test_latency();
      int sweep [$];
      set_knob(KNOB_WATCHDOG, 320000);
      load("lat192", 0);
      add(STEP_INPUT_GAPS, 1, 0, 0, 0, 0, "");
      program_occasion(1'b1, 1'b1);
      start();
      end_occasion(0, "lat192");
      add(STEP_LATENCY, 1, 0, 0, 0, 0, "lat192");
      add(STEP_CORE_PULSE, 8, 0, 0, 0, 0, "");
      load("lat480", 0);
      add(STEP_INPUT_GAPS, 1, 0, 0, 0, 0, "");
      program_occasion(1'b1, 1'b1);
      start();
      end_occasion(0, "lat480");
      add(STEP_LATENCY, 1, 0, 0, 0, 0, "lat480");

      // group 0 latency of the remaining lengths, each occasion abandoned by a clk domain reset after its first beat
      sweep = '{12, 24, 36, 48, 60, 72, 96, 108, 120, 144, 180, 216, 240, 288, 300, 324, 360, 384, 432, 540, 576, 600,
                648, 720};
      foreach (sweep[index]) begin
        write_ok(ADDR_CTRL, 0);
        wait_idle("before a length of the sweep");
        write_ok(ADDR_LENGTH, sweep[index]);
        write_ok(ADDR_USERS, 1);
        write_ok(ADDR_CTRL, 1);
        add(STEP_GROUP_STIMULUS, sweep[index], 0, 0, 0, 0, "");
        start();
        wait_outputs(0, 0, 1, $sformatf("first output beat at %0d points", sweep[index]));
        add(STEP_FIRST_LATENCY, 0, 0, 0, 0, 0, "");

        // the output fifo fills, so that m_axis_tvalid stays high until the reset reaches it
        set_knob(KNOB_READY, 0);
        wait_clk(24);

        // coefficient accesses in the first, second and third csr_clk cycle after the reset
        case (index % 3)
          0: begin
            core_reset_enter("sweep reset while enabled");
            both_step(coef_entry_address(40, 1), 32'h0bad_0001, ADDR_ID, ID_VALUE, SLVERR, OKAY, 1, 0,
                      "coefficient write and ID read in the first cycle after the clk domain reset");
          end
          1: begin
            core_reset_enter("sweep reset while enabled");
            both_step(coef_entry_address(40, 2), 32'h0bad_0002, coef_entry_address(40, 2), 0, SLVERR, SLVERR, 2, 0,
                      "coefficient write and read in the second cycle after the clk domain reset");
          end
          default: begin
            write_ok(ADDR_CTRL, 0);
            core_reset_enter("sweep reset while disabled");
            both_step(coef_entry_address(250, 3), 32'h1357_9bdf, coef_entry_address(250, 3), 32'h1357_9bdf, OKAY, OKAY,
                      3, 0, "coefficient write and read in the third cycle after the clk domain reset");
            read_coef(40, 1, "coefficient entry kept through a write refused after the reset");
            read_coef(40, 2, "coefficient entry kept through a write refused after the reset");
          end
        endcase
        set_knob(KNOB_READY, 100);
      end
    endfunction

    static function void test_reset_core();
      set_knob(KNOB_WATCHDOG, 120000);
      set_knob(KNOB_READY, 90);

      // reset while enabled, in the outputs of group 1
      load("small48", 0);
      program_occasion(1'b1, 1'b1);
      start();
      wait_outputs(1, 1, 0, "before the first reset");
      core_reset_enter("reset while enabled");
      both_step(coef_entry_address(0, 0), 32'h7fff_7fff, ADDR_ID, ID_VALUE, SLVERR, OKAY, 1, 0,
                "coefficient write and ID read in the first cycle after the clk domain reset");
      read_step(ADDR_THRESHOLD, 0, "threshold after the clk domain reset");
      add(STEP_WAIT_INPUTS, 4000, 0, 0, 0, 0, "beats without the start flag after the reset");
      wait_clk(200);

      // the same occasion from its start, on the coefficients written before the reset
      load("small48", 0);
      program_occasion(1'b0, 1'b1);
      start();
      end_occasion(0, "first occasion after the reset");

      // reset while disabled, in the outputs of group 2
      load("small48", 1);
      program_occasion(1'b1, 1'b1);
      start();
      wait_outputs(2, 0, 3, "before the second reset");
      write_ok(ADDR_CTRL, 0);
      core_reset_enter("reset while disabled");
      both_step(ADDR_FACTOR, 32'h21, coef_entry_address(0, 0), 0, OKAY, SLVERR, 1, 0,
                "FACTOR write and coefficient read in the first cycle after the clk domain reset");
      read_step(ADDR_FACTOR, 32'h21, "FACTOR written in the first cycle after the reset");
      wait_idle("after the second reset");
      read_coef(0, 0, "coefficient memory kept through the reset");
      read_coef(200, 3, "coefficient memory kept through the reset");
      read_step(ADDR_THRESHOLD, 0, "threshold after the second reset");
      write_ok(ADDR_CTRL, 1);
      add(STEP_WAIT_INPUTS, 4000, 0, 0, 0, 0, "beats without the start flag after the second reset");
      wait_clk(200);
      load("small48", 0);
      program_occasion(1'b0, 1'b1);
      start();
      end_occasion(0, "occasion after the second reset");
    endfunction

    static function void test_reset_csr();
      set_knob(KNOB_WATCHDOG, 120000);
      set_knob(KNOB_READY, 90);
      load("small48", 0);
      program_occasion(1'b1, 1'b1);
      start();
      wait_outputs(1, 0, 5, "before the csr_clk domain reset");

      // a write in progress when the reset starts is abandoned
      add(STEP_CSR_ASSERT, 0, 0, 0, 0, 0, "");
      wait_clk(24);
      both_step(ADDR_WINDOW + 20, 32'h0010_0020, ADDR_LENGTH, 768, OKAY, OKAY, 0, 1,
                "WINDOW[5] write and LENGTH read in the first cycle after the csr_clk domain reset");

      // registers back to their reset values while the occasion completes
      read_step(ADDR_STATUS, 0, "STATUS after the csr_clk domain reset, occasion in flight");
      read_step(ADDR_ID, ID_VALUE, "ID after the csr_clk domain reset");
      read_step(ADDR_CTRL, 0, "CTRL after the csr_clk domain reset");
      read_step(ADDR_USERS, 1, "USERS after the csr_clk domain reset");
      read_step(ADDR_FACTOR, 32'h10, "FACTOR after the csr_clk domain reset");
      for (int user = 0; user < WINDOWS; user++) begin
        read_step(ADDR_WINDOW + 4 * user, user == 5 ? 32'h0010_0020 : 0, "WINDOW after the csr_clk domain reset");
      end
      wait_outputs(-1, 0, 0, "occasion across the csr_clk domain reset");
      wait_idle("after the occasion across the csr_clk domain reset");
      wait_clk(64);
      add(STEP_CHECK_MISMATCHES, 0, 0, 0, 0, 0, "occasion across the csr_clk domain reset");
      add(STEP_READ, ADDR_THRESHOLD, 16, ALL, OKAY, FROM_CONFIG, "threshold after the occasion across the reset");

      // the tile waits for the enable bit
      load("small48", 1);
      start();
      wait_clk(400);
      add(STEP_CHECK_INPUTS, 0, 0, 0, 0, 0, "start beat offered with the enable bit clear");
      program_occasion(1'b1, 1'b1);
      end_occasion(0, "occasion after the csr_clk domain reset");
    endfunction

    static function void check_register_values(input longint length_value, input longint users_value,
                                                  input longint factor_value, input longint window_base,
                                                  input string what);
      read_step(ADDR_ID, ID_VALUE, what);
      read_step(ADDR_LENGTH, length_value, what);
      read_step(ADDR_USERS, users_value, what);
      read_step(ADDR_FACTOR, factor_value, what);
      for (int user = 0; user < WINDOWS; user++) begin
        read_step(ADDR_WINDOW + 4 * user, window_base == 0 ? 0 : window_base + 32'h0001_0003 * user, what);
      end
    endfunction

    static function void test_registers();
      longint unmapped [5];
      set_knob(KNOB_WATCHDOG, 150000);
      set_knob(KNOB_HOLD, 50);
      set_knob(KNOB_READY, 85);
      set_knob(KNOB_GAPS, 10);

      // reset values
      wait_idle("after reset");
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS reset value");
      read_step(ADDR_CTRL, 0, "CTRL reset value");
      read_step(ADDR_THRESHOLD, 0, "THRESHOLD reset value");
      check_register_values(768, 1, 32'h10, 0, "reset value");

      // read and write
      write_ok(ADDR_CTRL, 32'hffff_ffff);
      read_step(ADDR_CTRL, 1, "CTRL written with ones");
      write_ok(ADDR_CTRL, 0);
      read_step(ADDR_CTRL, 0, "CTRL cleared");
      write_ok(ADDR_LENGTH, 12);
      read_step(ADDR_LENGTH, 12, "LENGTH 12");
      write_ok(ADDR_LENGTH, 540);
      read_step(ADDR_LENGTH, 540, "LENGTH 540");
      write_ok(ADDR_USERS, 12);
      read_step(ADDR_USERS, 12, "USERS 12");
      write_ok(ADDR_USERS, 7);
      write_ok(ADDR_FACTOR, 32'hffff_ffa5);
      read_step(ADDR_FACTOR, 32'ha5, "FACTOR written with high ones");
      for (int user = 0; user < WINDOWS; user++) begin
        write_ok(ADDR_WINDOW + 4 * user, 32'hffff_ffff);
        read_step(ADDR_WINDOW + 4 * user, 32'h03ff_03ff, "WINDOW written with ones");
      end
      for (int user = 0; user < WINDOWS; user++) begin
        write_ok(ADDR_WINDOW + 4 * user, 32'h0011_0040 + 32'h0001_0003 * user);
      end
      check_register_values(540, 7, 32'ha5, 32'h0011_0040, "written values");

      // byte strobes
      write_step(ADDR_LENGTH, 32'h0000_0040, 4'b0001, OKAY, "LENGTH low byte");
      read_step(ADDR_LENGTH, 576, "LENGTH after a low byte write to 540");
      write_step(ADDR_LENGTH, 32'h0000_00c0, 4'b0001, SLVERR, "LENGTH low byte giving 704");
      write_step(ADDR_LENGTH, 32'h0000_0100, 4'b0010, SLVERR, "LENGTH second byte giving 320");
      read_step(ADDR_LENGTH, 576, "LENGTH after refused byte writes");
      write_step(ADDR_FACTOR, 32'h0000_3c00, 4'b0010, OKAY, "FACTOR second byte");
      write_step(ADDR_FACTOR, 32'h0000_005a, 4'b0000, OKAY, "FACTOR without strobes");
      read_step(ADDR_FACTOR, 32'ha5, "FACTOR after writes outside its byte");
      write_step(ADDR_WINDOW + 8, 32'hffff_ffff, 4'b0100, OKAY, "WINDOW[2] third byte");
      read_step(ADDR_WINDOW + 8, 32'h00ff_0046, "WINDOW[2] after a third byte write");
      write_step(ADDR_WINDOW + 8, 32'h0000_ff00, 4'b0010, OKAY, "WINDOW[2] second byte");
      read_step(ADDR_WINDOW + 8, 32'h00ff_0346, "WINDOW[2] after a second byte write");
      write_step(ADDR_WINDOW + 8, 32'h0100_0000, 4'b1000, OKAY, "WINDOW[2] fourth byte");
      read_step(ADDR_WINDOW + 8, 32'h01ff_0346, "WINDOW[2] after a fourth byte write");
      write_step(ADDR_CTRL, 1, 4'b1110, OKAY, "CTRL without its byte");
      read_step(ADDR_CTRL, 0, "CTRL after a write outside its byte");

      // illegal values
      write_step(ADDR_LENGTH, 0, 4'hf, SLVERR, "LENGTH 0");
      write_step(ADDR_LENGTH, 84, 4'hf, SLVERR, "LENGTH 84");
      write_step(ADDR_LENGTH, 770, 4'hf, SLVERR, "LENGTH 770");
      write_step(ADDR_LENGTH, 1023, 4'hf, SLVERR, "LENGTH 1023");
      write_step(ADDR_LENGTH, 13, 4'hf, SLVERR, "LENGTH 13");
      read_step(ADDR_LENGTH, 576, "LENGTH after illegal writes");
      write_step(ADDR_USERS, 0, 4'hf, SLVERR, "USERS 0");
      write_step(ADDR_USERS, 13, 4'hf, SLVERR, "USERS 13");
      write_step(ADDR_USERS, 15, 4'hf, SLVERR, "USERS 15");
      read_step(ADDR_USERS, 7, "USERS after illegal writes");

      // unmapped addresses and read-only registers
      unmapped[0] = 13'h01c;
      unmapped[1] = 13'h03c;
      unmapped[2] = 13'h070;
      unmapped[3] = 13'h800;
      unmapped[4] = 13'hffc;
      for (int index = 0; index < 5; index++) begin
        write_step(unmapped[index], 32'hffff_ffff, 4'hf, SLVERR, "unmapped write");
        read_error(unmapped[index], "unmapped read");
      end
      write_step(ADDR_ID, 0, 4'hf, ANY_RESPONSE, "ID write");
      write_step(ADDR_THRESHOLD, 32'hffff_ffff, 4'hf, ANY_RESPONSE, "THRESHOLD write");
      write_step(ADDR_STATUS, 32'hffff_ffff, 4'hf, OKAY, "STATUS write of ones");
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS after a write of ones");
      read_step(ADDR_THRESHOLD, 0, "THRESHOLD after a write");
      read_step(ADDR_CTRL, 0, "CTRL after unmapped writes");
      write_ok(ADDR_WINDOW + 8, 32'h0013_0046);
      check_register_values(576, 7, 32'ha5, 32'h0011_0040, "after unmapped and read-only writes");

      // simultaneous read and write
      both_step(ADDR_FACTOR, 32'h5a, ADDR_FACTOR, 32'h5a, OKAY, OKAY, 0, 0, "simultaneous write and read of FACTOR");
      both_step(ADDR_WINDOW + 44, 32'h0123_0045, ADDR_USERS, 7, OKAY, OKAY, 0, 0,
                "simultaneous write of WINDOW[11] and read of USERS");
      read_step(ADDR_WINDOW + 44, 32'h0123_0045, "WINDOW[11] after a simultaneous write");

      // coefficient memory entries while disabled and idle
      write_step(coef_entry_address(250, 0), 32'h1111_1111, 4'hf, OKAY, "coefficient entry");
      write_step(coef_entry_address(250, 1), 32'h2222_2222, 4'hf, OKAY, "coefficient entry");
      write_step(coef_entry_address(250, 2), 32'h3333_3333, 4'hf, OKAY, "coefficient entry");
      write_step(coef_entry_address(250, 3), 32'h4444_4444, 4'hf, OKAY, "coefficient entry");
      write_step(coef_entry_address(250, 2), 32'h5555_5555, 4'hf, OKAY, "coefficient entry");
      write_step(coef_entry_address(250, 1), 32'hffff_ffff, 4'b0011, OKAY, "coefficient entry low half");
      read_step(coef_entry_address(250, 0), 32'h1111_1111, "coefficient entry 0 after writes to its neighbours");
      read_step(coef_entry_address(250, 1), 32'h2222_ffff, "coefficient entry 1 after a low half write");
      read_step(coef_entry_address(250, 2), 32'h5555_5555, "coefficient entry 2 rewritten");
      read_step(coef_entry_address(250, 3), 32'h4444_4444, "coefficient entry 3 after writes to its neighbours");

      // addresses that are not multiples of 4
      write_step(coef_entry_address(250, 0) + 2, 32'h6666_6666, 4'hf, SLVERR, "unaligned coefficient write");
      read_error(coef_entry_address(250, 0) + 2, "unaligned coefficient read");
      read_step(coef_entry_address(250, 0), 32'h1111_1111, "coefficient entry 0 after an unaligned write");
      write_step(ADDR_CTRL + 2, 32'h0001_0001, 4'hf, SLVERR, "unaligned register write");
      read_error(ADDR_CTRL + 2, "unaligned register read");
      read_step(ADDR_CTRL, 0, "CTRL after an unaligned write");

      // coefficient memory refused while enabled, and no start beat taken while disabled
      load("small48", 0);
      program_occasion(1'b1, 1'b0);
      read_coef(0, 1, "coefficient image");
      read_coef(192, 0, "coefficient image");
      read_coef(255, 3, "coefficient image");
      write_ok(ADDR_CTRL, 1);
      write_step(coef_entry_address(0, 0), 32'h7fff_0000, 4'hf, SLVERR, "coefficient write while enabled");
      read_error(coef_entry_address(0, 0), "coefficient read while enabled");
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS enabled before the start beat");
      write_ok(ADDR_CTRL, 0);
      start();
      wait_clk(300);
      add(STEP_CHECK_INPUTS, 0, 0, 0, 0, 0, "start beat offered with the enable bit clear");
      write_ok(ADDR_CTRL, 1);

      // configuration and coefficient accesses while the occasion is in flight
      wait_outputs(0, 0, 5, "first occasion");
      write_ok(ADDR_CTRL, 0);
      write_step(coef_entry_address(1, 2), 32'h0000_7fff, 4'hf, SLVERR, "coefficient write in flight");
      read_error(coef_entry_address(1, 2), "coefficient read in flight");
      read_masked(ADDR_STATUS, 0, STATUS_IDLE, "STATUS with an occasion in flight");
      write_ok(ADDR_LENGTH, 12);
      write_ok(ADDR_USERS, 9);
      write_ok(ADDR_FACTOR, 32'hff);
      write_ok(ADDR_WINDOW, 0);
      write_ok(ADDR_WINDOW + 4, 32'h0000_0005);
      end_occasion(0, "occasion with host traffic");
      read_step(ADDR_LENGTH, 12, "LENGTH written in flight");

      // the host's sequence for the next occasion
      occasion("small48", 1);
    endfunction

    static function void test_occasions();
      set_knob(KNOB_WATCHDOG, 150000);
      run_case("occasions");

      // full-scale thresholds
      // The last occasion above leaves no tap outside a window, so THRESHOLD is 0 again, as the next case expects.
      run_case("fullscale");
    endfunction

    static function void test_radix();
      set_knob(KNOB_WATCHDOG, 200000);
      set_knob(KNOB_READY, 95);
      run_case("radix");
    endfunction

    static function void test_errors();
      set_knob(KNOB_WATCHDOG, 100000);
      set_knob(KNOB_READY, 90);
      load("small48", 0);
      add(STEP_TAG_ERRORS, 0, 0, 0, 0, 0, "");
      program_occasion(1'b1, 1'b1);
      start();

      wait_outputs(0, 0, 1, "errors, group 0");
      read_step(ADDR_STATUS, STATUS_ANTENNA_ERROR, "STATUS after a wrong antenna field");
      write_ok(ADDR_STATUS, STATUS_LAST_ERROR | STATUS_START_ERROR);
      read_step(ADDR_STATUS, STATUS_ANTENNA_ERROR, "STATUS after clearing other bits");
      write_ok(ADDR_STATUS, STATUS_ANTENNA_ERROR);
      read_step(ADDR_STATUS, 0, "STATUS after clearing ANTENNA_ERROR");

      wait_outputs(1, 0, 1, "errors, group 1");
      read_step(ADDR_STATUS, STATUS_LAST_ERROR, "STATUS after an early tlast");
      write_ok(ADDR_STATUS, STATUS_LAST_ERROR);

      wait_outputs(2, 0, 1, "errors, group 2");
      read_step(ADDR_STATUS, STATUS_START_ERROR, "STATUS after a start flag inside the occasion");
      write_ok(ADDR_STATUS, 0);
      read_step(ADDR_STATUS, STATUS_START_ERROR, "STATUS after a write of zero");
      write_step(ADDR_STATUS, STATUS_START_ERROR, 4'b1101, OKAY, "STATUS clear outside its byte");
      read_step(ADDR_STATUS, STATUS_START_ERROR, "STATUS after a clear outside its byte");

      end_occasion(STATUS_START_ERROR | STATUS_LAST_ERROR, "occasion with tag errors");
      write_ok(ADDR_STATUS, STATUS_LAST_ERROR);
      read_step(ADDR_STATUS, STATUS_IDLE | STATUS_START_ERROR, "STATUS after clearing LAST_ERROR");
      write_ok(ADDR_STATUS, STATUS_ERRORS);
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS after clearing every error");
      occasion("small48", 1);
    endfunction

    static function void test_coef_stall();
      set_knob(KNOB_WATCHDOG, 100000);
      load("small48", 0);
      program_occasion(1'b1, 1'b1);
      set_knob(KNOB_STALL_OFFSET, 12);
      set_knob(KNOB_STALL_CYCLES, 150);
      add(STEP_LONG_STALL, 3, -1, 4, 3000, 0, "");
      start();

      wait_outputs(1, 0, 13, "coefficient stall, group 1");
      write_step(coef_entry_address(0, 2), 32'h1234_5678, 4'hf, SLVERR, "coefficient write during an output stall");
      wait_outputs(3, -1, 5, "coefficient stall, last user");
      write_ok(ADDR_CTRL, 0);
      write_step(coef_entry_address(2, 0), 32'h0000_4000, 4'hf, SLVERR, "coefficient write during the last stall");
      read_error(coef_entry_address(2, 0), "coefficient read during the last stall");
      read_masked(ADDR_STATUS, 0, STATUS_IDLE, "STATUS during the last stall");
      add(STEP_CHECK_OUTPUTS, 3, -1, 5, 0, 0, "the last stall held through the host accesses");
      end_occasion(0, "occasion with output stalls");

      set_knob(KNOB_STALL_OFFSET, -1);
      add(STEP_LONG_STALL, 0, 0, 0, 0, 0, "");
      occasion("small48", 1);
    endfunction

    static function void test_small48();
      int occasions;
      set_knob(KNOB_WATCHDOG, 120000);
      set_knob(KNOB_GAPS, 40);
      set_knob(KNOB_READY, 50);
      set_knob(KNOB_HOLD, 50);
      occasions = occasions_of("small48");
      for (int number = 0; number < occasions; number++) begin
        load("small48", number);
        program_occasion(1'b1, 1'b1);
        start();
        add(STEP_WAIT_INPUTS, 2000, 1, 0, 0, 0, "start beat");
      wait_clk(16);
      add(STEP_POLL_BUSY, -1, 0, -8, 0, 0, "STATUS with an occasion in flight");
        end_occasion(0, $sformatf("small48 occasion %0d", number));
      end
    endfunction

    static function void test_reset_ports();
      set_knob(KNOB_WATCHDOG, 40000);

      // input stream in the middle of a load, at both phases of csr_clk
      for (int beats = 64; beats <= 65; beats++) begin
        write_ok(ADDR_LENGTH, 768);
        write_ok(ADDR_USERS, 1);
        write_ok(ADDR_CTRL, 1);
        add(STEP_GROUP_STIMULUS, 768, 0, 0, 0, 0, "");
        start();
        add(STEP_WAIT_INPUTS, 4000, beats, 0, 0, 0, "input beats before the clk domain reset");
        core_reset_enter("reset during a load");
        both_step(coef_entry_address(7, 3), 32'h0bad_0003, ADDR_ID, ID_VALUE, SLVERR, OKAY, 1, 0,
                  "coefficient write and ID read in the first cycle after the clk domain reset");
        add(STEP_WAIT_INPUTS, 4000, 0, 0, 0, 0, "beats without the start flag after the reset");
      end

      // output stream held by a full output fifo
      load("small48", 0);
      program_occasion(1'b1, 1'b1);
      start();
      wait_outputs(0, 0, 5, "before the reset with the output fifo full");
      set_knob(KNOB_READY, 0);
      wait_clk(24);
      core_reset_enter("reset with the output fifo full");
      both_step(ADDR_FACTOR, 32'h30, ADDR_ID, ID_VALUE, OKAY, OKAY, 1, 0,
                "FACTOR write and ID read in the first cycle after the clk domain reset");
      set_knob(KNOB_READY, 100);
      add(STEP_WAIT_INPUTS, 4000, 0, 0, 0, 0, "beats without the start flag after the reset");
      wait_clk(200);
      load("small48", 0);
      program_occasion(1'b0, 1'b1);
      start();
      end_occasion(0, "occasion after the stream port resets");

      // host requests made valid just after edge A are held until the csr_clk domain reset ends
      write_ok(ADDR_LENGTH, 24);
      write_ok(ADDR_FACTOR, 32'h21);
      csr_reset_both(ADDR_FACTOR, 32'h5a, ADDR_LENGTH, 768, 10,
                     "FACTOR write and LENGTH read made valid as the csr_clk domain reset starts");
      read_step(ADDR_FACTOR, 32'h5a, "FACTOR written after the csr_clk domain reset");
      read_step(ADDR_LENGTH, 768, "LENGTH after the csr_clk domain reset");
    endfunction

    static function void test_reset_status();
      set_knob(KNOB_WATCHDOG, 40000);

      // a clk domain reset alone keeps the sticky bits
      load("small48", 0);
      add(STEP_TAG_ERRORS, 0, 0, 0, 0, 0, "");
      program_occasion(1'b1, 1'b1);
      start();
      end_occasion(STATUS_ERRORS, "occasion with tag errors");
      add(STEP_CORE_PULSE, 10, 0, 0, 0, 0, "");
      wait_idle("after the clk domain reset");
      read_step(ADDR_STATUS, STATUS_IDLE | STATUS_ERRORS, "STATUS after a clk domain reset alone");
      read_step(ADDR_THRESHOLD, 0, "THRESHOLD after a clk domain reset alone");
      write_ok(ADDR_STATUS, STATUS_ERRORS);
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS cleared by the host after the clk domain reset");

      // a csr_clk domain reset alone clears them
      load("small48", 0);
      add(STEP_TAG_ERRORS, 0, 0, 0, 0, 0, "");
      program_occasion(1'b0, 1'b1);
      start();
      end_occasion(STATUS_ERRORS, "second occasion with tag errors");
      add(STEP_CSR_PULSE, 10, 0, 0, 0, 0, "");
      read_step(ADDR_STATUS, STATUS_IDLE, "STATUS after a csr_clk domain reset alone");
      read_step(ADDR_CTRL, 0, "CTRL after a csr_clk domain reset alone");
    endfunction

    static function void test_reset_coef();
      longint value;
      set_knob(KNOB_WATCHDOG, 30000);
      wait_idle("after reset");

      // write transferred 8, 6, 4, 2 and 0 clk edges before edge A, each followed by ten csr_clk cycles of rst_n
      for (int ahead = 4; ahead >= 0; ahead--) begin
        value = 32'h1357_9bdf ^ (ahead * 32'h1111_1111);
        write_step(coef_entry_address(100 + ahead, ahead % 4), value, 4'hf, OKAY, "coefficient entry before the reset");
        read_step(coef_entry_address(100 + ahead, ahead % 4), value, "coefficient entry before the reset");
        add(STEP_COEF_RESET, 100 + ahead, ahead % 4, ahead, value, 0,
            $sformatf("coefficient write transferred at edge A - %0d", 2 * ahead));
      end
    endfunction

    static function void test_reset_start();
      set_knob(KNOB_WATCHDOG, 40000);

      // start beat first offered just after edge A + 2, A and A + 1
      for (int offset = 2; offset >= 0; offset--) begin
        load("radix", 1);
        if (offset != 2) begin
          add(STEP_CORE_PULSE, 8, 0, 0, 0, 0, "");
        end
        program_occasion(offset == 2, 1'b1);
        add(STEP_CSR_START, offset, 8, 0, 0, 0, "");
        if (offset == 2) begin
          wait_clk(400);
          add(STEP_CHECK_INPUTS, 0, 0, 0, 0, 0, "start beat offered after the csr_clk domain reset cleared ENABLE");
          read_step(ADDR_CTRL, 0, "CTRL after the csr_clk domain reset");
          read_step(ADDR_LENGTH, 768, "LENGTH after the csr_clk domain reset");
        end

        // the same configuration again, so that a start beat taken before ENABLE was cleared gives the same outputs
        write_configuration();
        write_ok(ADDR_CTRL, 1);
        end_occasion(0, $sformatf("occasion with its start beat offered just after edge A + %0d", offset));
      end
    endfunction

  endclass

  task automatic poll_idle(input string text);
    longint start_cycle;
    start_cycle = cycle;
    host_read_data = '0;
    while (!host_read_data[0]) begin
      host_transfer(1'b0, '0, '0, '0, 1'b1, ADDR_STATUS);
      check_read(OKAY, '0, '0, text);
      if (cycle - start_cycle > 400000) begin
        stop($sformatf("STATUS.IDLE never rose: %s", text));
      end
    end
  endtask

  // step interpreter
  task automatic execute(input int index);
    longint a;
    longint b;
    longint c;
    longint d;
    longint e;
    string text;
    longint start_cycle;
    logic [31:0] value;
    logic [1:0] response;
    string answer;
    a = Program::step_a[index];
    b = Program::step_b[index];
    c = Program::step_c[index];
    d = Program::step_d[index];
    e = Program::step_e[index];
    text = Program::step_text[index];
    start_cycle = cycle;
    case (Program::step_kind[index])
      STEP_WRITE: begin
        value = e == FROM_CONFIG ? config_word[b][31:0] : 32'(b);
        host_transfer(1'b1, 13'(a), value, 4'(c), 1'b0, '0);
        check_write(d, text);
      end
      STEP_READ: begin
        value = e == FROM_CONFIG ? config_word[b][31:0] : e == FROM_COEF ? coef_word[a][32*b+:32] : 32'(b);
        host_transfer(1'b0, '0, '0, '0, 1'b1, e == FROM_COEF ? coef_address(a, b) : 13'(a));
        check_read(d, value, 32'(c), text);
      end
      STEP_BOTH: begin
        host_release_core = e[4];
        host_release_csr = e[5];
        host_release_ahead = int'(e[7:6]);
        host_assert_csr = e[15:8] != 0;
        host_csr_release_after = int'(e[15:8]);
        host_transfer(1'b1, 13'(a), 32'(b), 4'hf, 1'b1, 13'(c));
        check_write(e & 3, text);
        check_read((e >> 2) & 3, 32'(d), 32'hffff_ffff, text);
      end
      STEP_WAIT_IDLE: begin
        poll_idle(text);
      end
      STEP_COEF_IMAGE: begin
        if (config_word[19][0]) begin
          for (int word = 0; word < COEF_WORDS; word++) begin
            for (int entry = 0; entry < 4; entry++) begin
              host_transfer(1'b1, coef_address(word, entry), coef_word[word][32*entry+:32], 4'hf, 1'b0, '0);
              check_write(OKAY, text);
            end
          end
        end
      end
      STEP_WAIT_OUTPUTS: begin
        while (out_pos < output_position(a, b, c)) begin
          @(negedge clk);
          if (cycle - start_cycle > 600000) begin
            stop($sformatf("%s: %0d of %0d output beats", text, out_pos, output_position(a, b, c)));
          end
        end
      end
      STEP_WAIT_INPUTS: begin
        while (in_pos < (b > 0 ? b : in_count)) begin
          @(negedge clk);
          if (cycle - start_cycle > a) begin
            fail($sformatf("%s: %0d of %0d input beats accepted", text, in_pos, b > 0 ? b : in_count));
            break;
          end
        end
      end
      STEP_CHECK_OUTPUTS: begin
        if (out_pos != output_position(a, b, c)) begin
          fail($sformatf("%s: %0d output beats, expected %0d", text, out_pos, output_position(a, b, c)));
        end
      end
      STEP_CHECK_INPUTS: begin
        if (in_pos != a) begin
          fail($sformatf("%s: %0d input beats accepted, expected %0d", text, in_pos, a));
        end
      end
      STEP_CHECK_MISMATCHES: begin
        if (mismatches != 0) begin
          fail($sformatf("%s: %0d of %0d output beats differ from the model", text, mismatches, out_count));
        end
      end
      STEP_WAIT_CLK: begin
        repeat (a) @(negedge clk);
      end
      STEP_LOAD: begin
        load_occasion(text, int'(a));
      end
      STEP_START: begin
        @(negedge clk);
        start_stream();
      end
      STEP_SET: begin
        case (a)
          KNOB_READY: ready_pct = int'(b);
          KNOB_GAPS: in_gap_pct = int'(b);
          KNOB_HOLD: host_hold_pct = int'(b);
          KNOB_STALL_OFFSET: stall_offset = int'(b);
          KNOB_STALL_CYCLES: stall_cycles = int'(b);
          KNOB_WATCHDOG: begin
            watchdog_cycles = b;
            watchdog_start = cycle;
          end
          default: stop("unknown knob");
        endcase
      end
      STEP_LONG_STALL: begin
        long_stall_beat = d > 0 ? int'(output_position(a, b, c)) : -1;
        long_stall_cycles = int'(d);
      end
      STEP_CORE_ASSERT: begin
        @(negedge csr_clk);
        rst_n = 1'b0;
        @(posedge csr_clk);
        repeat (CORE_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        core_reset_check = 1'b1;
        abandon_outputs = 1'b1;
        repeat (2) @(negedge csr_clk);
      end
      STEP_CSR_ASSERT: begin
        host_reset_after = 3;
        host_transfer(1'b1, ADDR_FACTOR, 32'h33, 4'hf, 1'b0, '0);
      end
      STEP_CORE_PULSE: begin
        @(negedge csr_clk);
        rst_n = 1'b0;
        repeat (a) @(negedge csr_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge csr_clk);
      end
      STEP_CSR_PULSE: begin
        @(negedge csr_clk);
        csr_rst_n = 1'b0;
        repeat (a) @(negedge csr_clk);
        csr_rst_n = 1'b1;
        repeat (2) @(negedge csr_clk);
      end
      STEP_COEF_RESET: begin
        host_core_reset_after = int'(c) + 1;
        fork
          host_transfer(1'b1, coef_address(a, b), ~32'(d), 4'hf, 1'b0, '0);
          begin
            wait (!rst_n);
            repeat (10) @(posedge csr_clk);
            @(negedge csr_clk);
            rst_n = 1'b1;
          end
        join
        response = host_write_response;
        poll_idle(text);
        host_transfer(1'b0, '0, '0, '0, 1'b1, coef_address(a, b));
        answer = response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : $sformatf("%b", response);
        $display("%s: answered %s, entry %h after the reset", text, answer, host_read_data);
        if (host_read_response !== OKAY) begin
          fail($sformatf("%s: read back answered %0d", text, host_read_response));
        end else if (response === OKAY && host_read_data !== ~32'(d)) begin
          fail($sformatf("%s: answered OKAY, but the entry reads %h and not the written %h", text, host_read_data,
                         ~32'(d)));
        end else if (response === SLVERR && host_read_data !== 32'(d)) begin
          fail($sformatf("%s: answered SLVERR, but the entry reads %h and not the kept %h", text, host_read_data,
                         32'(d)));
        end else if (response !== OKAY && response !== SLVERR) begin
          fail($sformatf("%s: answered %0d", text, response));
        end
      end
      STEP_CSR_START: begin
        @(negedge csr_clk);
        @(negedge clk);
        csr_rst_n = 1'b0;
        fork
          begin
            repeat (a) @(negedge clk);
            start_stream();
          end
          begin
            repeat (b) @(posedge csr_clk);
            @(negedge clk);
            csr_rst_n = 1'b1;
          end
        join
        repeat (2) @(negedge csr_clk);
      end
      STEP_INPUT_GAPS: begin
        input_gaps(a != 0);
      end
      STEP_TAG_ERRORS: begin
        tag_errors();
      end
      STEP_POLL_BUSY: begin
        while (out_pos < output_position(a, b, c)) begin
          host_transfer(1'b0, '0, '0, '0, 1'b1, ADDR_STATUS);
          check_read(OKAY, 32'(d), 32'hffff_ffff, text);
        end
      end
      STEP_LATENCY: begin
        check_latency(text, a != 0);
      end
      STEP_GROUP_INTERVAL: begin
        check_group_interval();
      end
      STEP_GROUP_STIMULUS: begin
        group_stimulus(int'(a));
      end
      STEP_FIRST_LATENCY: begin
        check_first_latency();
      end
      STEP_TEST: begin
        if (a != 0) begin
          restart();
        end
        if (test_names.size() > 0) begin
          test_errors.push_back(errors - test_first_error);
        end
        test_names.push_back(text);
        test_first_error = errors;
        $display("test %s from clk cycle %0d", text, cycle);
      end
      default: stop($sformatf("unknown step %0d", Program::step_kind[index]));
    endcase
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (8) @(negedge csr_clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (2) @(negedge csr_clk);
    monitors_on = 1'b1;
  endtask

  function automatic void seed_random();
    input_random = scramble(32'h9e37_79b9 ^ seed);
    output_random = scramble(32'h85eb_ca6b ^ (seed << 8));
    host_random = scramble(32'hc2b2_ae35 ^ (seed << 16));
    test_random = scramble(32'h27d4_eb2f ^ (seed << 4));
  endfunction

  // bench state and knobs as declared
  function automatic void restore_defaults();
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    watchdog_cycles = 100000;
    watchdog_start = cycle;

    length = 0;
    users = 0;
    in_beats = 0;
    out_beats = 0;
    user_beats = 1;
    group_beats = 1;

    in_pos = 0;
    in_count = 0;
    in_wait = -1;
    in_gap_pct = 0;
    for (int beat = 0; beat < IN_BEATS_MAX; beat++) begin
      in_gap[beat] = 0;
      in_time[beat] = 0;
    end
    core_reset_check = 1'b0;
    core_reset_edge = -1;
    core_release_edge = -1;

    out_pos = 0;
    out_count = 0;
    mismatches = 0;
    for (int group = 0; group < GROUPS; group++) begin
      out_group_time[group] = -1;
    end
    ready_pct = 100;
    stall_offset = -1;
    stall_cycles = 0;
    long_stall_beat = -1;
    long_stall_cycles = 0;
    stall_left = 0;
    abandon_outputs = 1'b0;
    outputs_unchecked = 1'b0;
    first_out_tags = '0;
    out_held = 1'b0;
    out_held_beat = '0;
    last_out_ns = 0.0;

    write_addresses = 0;
    write_datas = 0;
    write_responses = 0;
    read_addresses = 0;
    read_responses = 0;
    csr_reset_edges = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    b_held_response = '0;
    r_held_response = '0;

    host_hold_pct = 0;
    host_request = 1'b0;
    host_active = 1'b0;
    host_do_write = 1'b0;
    host_do_read = 1'b0;
    host_write_done = 1'b0;
    host_read_done = 1'b0;
    host_release_core = 1'b0;
    host_release_csr = 1'b0;
    host_release_ahead = 0;
    host_reset_after = 0;
    host_assert_csr = 1'b0;
    host_csr_release_after = 0;
    host_core_reset_after = 0;
    csr_release_left = 0;
    core_reset_left = 0;
    host_write_address = '0;
    host_write_data = '0;
    host_write_strobe = '0;
    host_read_address = '0;
    host_write_response = '0;
    host_read_response = '0;
    host_read_data = '0;
    host_start = 0;
  endfunction

  // The ports are quieted at a falling clk edge, away from the edges at which the tile samples them. The monitors stay
  // off from there until two csr_clk cycles after the release, as at power-up.
  task automatic restart();
    @(negedge clk);
    monitors_on = 1'b0;
    restore_defaults();
    @(negedge csr_clk);
    seed_random();
    reset_both();
  endtask

  // main
  initial begin
    string test_name;
    string names [$];
    int from;
    test_name = "";
    restore_defaults();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    Program::root = case_root;
    seed_random();
    $display("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    // tests separated by commas run in order in one run
    from = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    foreach (names[index]) begin
      Program::begin_test(index > 0, names[index]);
      case (names[index])
        "workload": Program::test_workload();
        "stall240": Program::test_stall240();
        "latency": Program::test_latency();
        "reset_core": Program::test_reset_core();
        "reset_csr": Program::test_reset_csr();
        "registers": Program::test_registers();
        "occasions": Program::test_occasions();
        "radix": Program::test_radix();
        "errors": Program::test_errors();
        "coef_stall": Program::test_coef_stall();
        "small48": Program::test_small48();
        "reset_ports": Program::test_reset_ports();
        "reset_status": Program::test_reset_status();
        "reset_coef": Program::test_reset_coef();
        "reset_start": Program::test_reset_start();
        default: stop($sformatf("unknown test '%s'", names[index]));
      endcase
    end

    reset_both();
    for (int index = 0; index < Program::step_kind.size(); index++) begin
      execute(index);
    end

    repeat (16) @(negedge clk);
    report_tests(errors - test_first_error);
    $display("%0d clk cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
