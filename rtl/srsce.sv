module srsce
  import srsce_pkg::*;
(
  input  logic         clk,
  input  logic         csr_clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [17:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [12:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // chains are stitched into the netlist
  assign scan_out = '0;

  // resets: pins registered on csr_clk, then a clk register and one copy per unit
  localparam int RESET_COPIES = 10;

  logic                    csr_reset;
  logic                    core_reset_csr;
  logic                    core_reset;
  logic [RESET_COPIES-1:0] reset_copy;

  always_ff @(posedge csr_clk) begin
    csr_reset <= !csr_rst_n;
    core_reset_csr <= !rst_n;
  end

  always_ff @(posedge clk) begin
    core_reset <= core_reset_csr;
    reset_copy <= {RESET_COPIES{core_reset}};
  end

  // configuration and status registers
  logic             enable;
  logic             start_enable;
  logic [9:0]       csr_length;
  logic [3:0]       csr_users;
  logic [7:0]       csr_factor;
  logic [USERS_MAX-1:0][9:0] csr_window_start;
  logic [USERS_MAX-1:0][9:0] csr_window_length;
  logic [2:0]       error_clear;
  logic             idle;
  logic [31:0]      threshold_next;
  logic [2:0]       errors;
  logic             coef_request;
  logic             coef_write;
  logic [9:0]       coef_entry;
  logic [31:0]      coef_write_data;
  logic [3:0]       coef_write_strobe;
  logic             coef_done;
  logic             coef_error;
  logic [31:0]      coef_read_data;

  srsce_csr u_csr (
    .csr_clk           (csr_clk),
    .reset             (csr_reset),
    .port_reset        (!csr_rst_n | csr_reset),
    .core_reset_csr    (core_reset_csr),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .enable            (enable),
    .length            (csr_length),
    .users             (csr_users),
    .factor            (csr_factor),
    .window_start      (csr_window_start),
    .window_length     (csr_window_length),
    .error_clear       (error_clear),
    .idle              (idle),
    .core_in_reset     (core_reset),
    .threshold         (threshold_next),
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

  // occasion copy and idle
  logic             capture;
  logic             start_accepted;
  logic             occasion_done;
  logic             threshold_busy;
  logic [9:0]       length;
  plan_t            plan;
  logic [2:0]       passes;
  logic [3:0]       users;
  logic [7:0]       factor;
  logic [USERS_MAX-1:0][9:0] window_start;
  logic [USERS_MAX-1:0][9:0] window_length;

  srsce_occasion u_occasion (
    .clock             (clk),
    .reset             (reset_copy[0]),
    .capture           (capture),
    .start_accepted    (start_accepted),
    .occasion_done     (occasion_done),
    .threshold_busy    (threshold_busy),
    .csr_length        (csr_length),
    .csr_users         (csr_users),
    .csr_factor        (csr_factor),
    .csr_window_start  (csr_window_start),
    .csr_window_length (csr_window_length),
    .length            (length),
    .plan              (plan),
    .passes            (passes),
    .users             (users),
    .factor            (factor),
    .window_start      (window_start),
    .window_length     (window_length),
    .idle              (idle)
  );

  // a csr_clk reset clears ENABLE at its second csr_clk edge, so the input refuses start beats from its first
  assign start_enable = enable & !csr_reset;

  // input stream, west edge
  logic [LANES-1:0] run;
  logic             load_pop;
  logic             load_pop_next;
  logic             loading;
  logic [127:0]     beat;
  logic [2:0]       input_level;
  logic             input_incoming;
  logic [2:0]       output_level;

  srsce_axis_in u_axis_in (
    .clock          (clk),
    .reset          (reset_copy[1]),
    .port_reset     (core_reset),
    .error_reset    (csr_reset),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .run            (run[0]),
    .load_pop       (load_pop),
    .loading        (loading),
    .enable         (start_enable),
    .length         (length),
    .beat           (beat),
    .level          (input_level),
    .incoming       (input_incoming),
    .start_accepted (start_accepted),
    .capture        (capture),
    .error_clear    (error_clear),
    .errors         (errors)
  );

  // sequencer
  logic            sequencer_run;
  lane_control_t   lane_control;
  logic [31:0]     threshold;
  logic            coef_read_enable;
  logic [7:0]      coef_read_address;
  coef_select_t    coef_select;
  logic            accumulate_valid;
  logic [9:0]      accumulate_index;
  logic            accumulate_first;
  logic            accumulate_last;
  logic            pack;
  logic            push;
  logic [17:0]     push_user;
  logic            push_last;
  logic            push_occasion_end;

  srsce_seq u_seq (
    .clock             (clk),
    .reset             (reset_copy[2]),
    .scan_enable       (scan_en),
    .input_level       (input_level),
    .input_incoming    (input_incoming),
    .output_level      (output_level),
    .run               (sequencer_run),
    .length            (length),
    .plan              (plan),
    .passes            (passes),
    .users             (users),
    .window_start      (window_start),
    .window_length     (window_length),
    .threshold_next    (threshold_next),
    .threshold_busy    (threshold_busy),
    .load_pop          (load_pop),
    .load_pop_next     (load_pop_next),
    .loading           (loading),
    .lane_control      (lane_control),
    .threshold         (threshold),
    .coef_enable       (coef_read_enable),
    .coef_address      (coef_read_address),
    .coef_select       (coef_select),
    .accumulate_valid  (accumulate_valid),
    .accumulate_index  (accumulate_index),
    .accumulate_first  (accumulate_first),
    .accumulate_last   (accumulate_last),
    .pack              (pack),
    .push              (push),
    .push_user         (push_user),
    .push_last         (push_last),
    .push_occasion_end (push_occasion_end)
  );

  // coefficient memory
  logic            coef_run;
  logic            coef_clock;
  logic            coef_enable;
  logic            coef_memory_write;
  logic [7:0]      coef_address;
  logic [127:0]    coef_memory_write_data;
  logic [127:0]    coef_memory_read_data;
  coef_broadcast_t coef_broadcast;

  srsce_coef_port u_coef_port (
    .clock             (clk),
    .reset             (reset_copy[3]),
    .reset_pending     (core_reset_csr),
    .scan_enable       (scan_en),
    .input_level       (input_level),
    .input_incoming    (input_incoming),
    .load_pop          (load_pop),
    .load_pop_next     (load_pop_next),
    .output_level      (output_level),
    .run               (coef_run),
    .coef_clock        (coef_clock),
    .memory_enable     (coef_enable),
    .memory_write      (coef_memory_write),
    .memory_address    (coef_address),
    .memory_write_data (coef_memory_write_data),
    .memory_read_data  (coef_memory_read_data),
    .read_enable       (coef_read_enable),
    .read_address      (coef_read_address),
    .read_select       (coef_select),
    .broadcast         (coef_broadcast),
    .enable            (enable),
    .idle              (idle),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_entry        (coef_entry),
    .coef_write_data   (coef_write_data),
    .coef_write_strobe (coef_write_strobe),
    .coef_done         (coef_done),
    .coef_error        (coef_error),
    .coef_read_data    (coef_read_data)
  );

  srsce_sram u_coef (
    .clock      (coef_clock),
    .enable     (coef_enable),
    .write      (coef_memory_write),
    .address    (coef_address),
    .write_data (coef_memory_write_data),
    .read_data  (coef_memory_read_data)
  );

  // lanes
  logic [LANES-1:0][31:0] result;
  logic [LANES-1:0][31:0] lane_power;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    srsce_lane #(
      .LANE (lane)
    ) u_lane (
      .clock          (clk),
      .reset          (reset_copy[4 + lane]),
      .scan_enable    (scan_en),
      .input_level    (input_level),
      .input_incoming (input_incoming),
      .load_pop       (load_pop),
      .load_pop_next  (load_pop_next),
      .output_level   (output_level),
      .control        (lane_control),
      .coefficient    (coef_broadcast),
      .beat           (beat),
      .threshold      (threshold),
      .run            (run[lane]),
      .result         (result[lane]),
      .power          (lane_power[lane])
    );
  end

  // power sums and threshold
  logic         power_run;
  logic         power_run_enable;
  logic         power_clock;
  logic         power_enable;
  logic         power_write;
  logic [7:0]   power_address;
  logic [127:0] power_write_data;
  logic [127:0] power_read_data;

  srsce_run u_power_run (
    .clock          (clk),
    .reset          (reset_copy[8]),
    .input_level    (input_level),
    .input_incoming (input_incoming),
    .load_pop       (load_pop),
    .load_pop_next  (load_pop_next),
    .output_level   (output_level),
    .run            (power_run),
    .gate_enable    (power_run_enable)
  );

  srsce_clock_gate u_power_gate (
    .clock       (clk),
    .enable      (power_run_enable | threshold_busy),
    .test_enable (scan_en),
    .gated_clock (power_clock)
  );

  srsce_power u_power_unit (
    .clock            (power_clock),
    .run              (power_run),
    .reset            (reset_copy[8]),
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
    .threshold        (threshold_next),
    .busy             (threshold_busy),
    .power_enable     (power_enable),
    .power_write      (power_write),
    .power_address    (power_address),
    .power_write_data (power_write_data),
    .power_read_data  (power_read_data)
  );

  srsce_sram u_power (
    .clock      (power_clock),
    .enable     (power_enable),
    .write      (power_write),
    .address    (power_address),
    .write_data (power_write_data),
    .read_data  (power_read_data)
  );

  // output stream, east edge
  srsce_axis_out u_axis_out (
    .clock             (clk),
    .reset             (reset_copy[9]),
    .port_reset        (core_reset),
    .run               (run[LANES-1]),
    .result            (result),
    .pack              (pack),
    .push              (push),
    .push_user         (push_user),
    .push_last         (push_last),
    .push_occasion_end (push_occasion_end),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .level             (output_level),
    .occasion_done     (occasion_done)
  );

  // every run copy makes the same decision
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (run == {LANES{sequencer_run}});
      assert (coef_run == sequencer_run);
      assert (power_run == sequencer_run);
    end
  end

endmodule
