module srsce_csr
  import srsce_pkg::*;
(
  input  logic              csr_clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              core_reset_csr,

  input  logic [12:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [12:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  output logic              enable,
  output logic [9:0]        length,
  output logic [3:0]        users,
  output logic [7:0]        factor,
  output logic [11:0][9:0]  window_start,
  output logic [11:0][9:0]  window_length,
  output logic [2:0]        error_clear,

  input  logic              idle,
  input  logic              core_in_reset,
  input  logic [31:0]       threshold,
  input  logic [2:0]        errors,

  output logic              coef_request,
  output logic              coef_write,
  output logic [9:0]        coef_entry,
  output logic [31:0]       coef_write_data,
  output logic [3:0]        coef_write_strobe,
  input  logic              coef_done,
  input  logic              coef_error,
  input  logic [31:0]       coef_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFIER = 32'h5352_5343;

  typedef enum logic [3:0] {
    REGISTER_ID,
    REGISTER_CTRL,
    REGISTER_STATUS,
    REGISTER_LENGTH,
    REGISTER_USERS,
    REGISTER_FACTOR,
    REGISTER_THRESHOLD,
    REGISTER_WINDOW,
    REGISTER_COEF,
    REGISTER_NONE
  } register_t;

  typedef enum logic [1:0] {
    ACCESS_READY,
    COEF_WAIT,
    COEF_RELEASE
  } access_t;

  function automatic register_t decode(input logic [12:0] address);
    register_t register;
    register = REGISTER_NONE;
    if (address[12]) begin
      register = (address[1:0] == 2'd0) ? REGISTER_COEF : REGISTER_NONE;
    end else begin
      case (address[11:0])
        12'h000: register = REGISTER_ID;
        12'h004: register = REGISTER_CTRL;
        12'h008: register = REGISTER_STATUS;
        12'h00c: register = REGISTER_LENGTH;
        12'h010: register = REGISTER_USERS;
        12'h014: register = REGISTER_FACTOR;
        12'h018: register = REGISTER_THRESHOLD;
        default: begin
          if (address[11:6] == 6'd1 && address[5:2] < 4'd12 && address[1:0] == 2'd0) begin
            register = REGISTER_WINDOW;
          end
        end
      endcase
    end
    return register;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8 * lane +: 8] = strobe[lane] ? value[8 * lane +: 8] : old[8 * lane +: 8];
    end
    return result;
  endfunction

  // request holding registers
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic [12:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic [12:0] read_address;
  logic        write_release;
  logic        read_release;
  logic        write_address_next;
  logic        write_data_next;
  logic        read_address_next;

  assign write_address_next = write_address_full ? !write_release : (s_axil_awvalid & s_axil_awready);
  assign write_data_next = write_data_full ? !write_release : (s_axil_wvalid & s_axil_wready);
  assign read_address_next = read_address_full ? !read_release : (s_axil_arvalid & s_axil_arready);

  // a core reset in the accepting cycle or the one before refuses a coefficient access
  logic core_reset_previous;
  logic core_reset_recent;
  logic write_reset_seen;
  logic read_reset_seen;

  assign core_reset_recent = core_reset_csr | core_reset_previous;

  always_ff @(posedge csr_clk) begin
    if (reset) begin
      core_reset_previous <= 1'b0;
      write_reset_seen <= 1'b0;
      read_reset_seen <= 1'b0;
    end else begin
      core_reset_previous <= core_reset_csr;
      if (write_release) begin
        write_reset_seen <= 1'b0;
      end else if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
        write_reset_seen <= write_reset_seen | core_reset_recent;
      end
      if (read_release) begin
        read_reset_seen <= 1'b0;
      end else if (s_axil_arvalid && s_axil_arready) begin
        read_reset_seen <= core_reset_recent;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_value <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
    if (reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
    end else begin
      write_address_full <= write_address_next;
      write_data_full <= write_data_next;
      read_address_full <= read_address_next;
    end
  end

  // the ready and valid outputs take the reset from the pin as well, a csr_clk edge ahead of the logic behind
  // them, so that no request is taken or answered at an edge at which that logic is reset
  always_ff @(posedge csr_clk) begin
    if (port_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= !write_address_next;
      s_axil_wready <= !write_data_next;
      s_axil_arready <= !read_address_next;
    end
  end

  // access decision, the write ahead of the read
  access_t     access;
  logic        access_write;
  logic        write_start;
  logic        read_start;
  register_t   write_register;
  register_t   read_register;
  logic        write_refused;
  logic        read_refused;
  logic [3:0]  window_index;
  logic        write_legal;

  // unlisted register bits are dropped on a write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] merged;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_start = (access == ACCESS_READY) & write_address_full & write_data_full & !s_axil_bvalid;
  assign read_start = (access == ACCESS_READY) & read_address_full & !write_address_full & !write_data_full & !s_axil_rvalid;
  assign write_register = decode(write_address);
  assign read_register = decode(read_address);
  assign write_refused = core_reset_recent | write_reset_seen;
  assign read_refused = core_reset_recent | read_reset_seen;
  assign window_index = write_address[5:2];

  always_comb begin
    merged = '0;
    write_legal = 1'b1;
    case (write_register)
      REGISTER_CTRL: merged = merge({31'd0, enable}, write_value, write_strobe);
      REGISTER_LENGTH: begin
        merged = merge({22'd0, length}, write_value, write_strobe);
        write_legal = length_legal(merged[9:0]);
      end
      REGISTER_USERS: begin
        merged = merge({28'd0, users}, write_value, write_strobe);
        write_legal = (merged[3:0] != 4'd0) & (merged[3:0] <= 4'd12);
      end
      REGISTER_FACTOR: merged = merge({24'd0, factor}, write_value, write_strobe);
      REGISTER_WINDOW: merged = merge({6'd0, window_length[window_index], 6'd0, window_start[window_index]}, write_value, write_strobe);
      REGISTER_NONE: write_legal = 1'b0;
      default: merged = '0;
    endcase
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (read_register)
      REGISTER_ID: read_value = IDENTIFIER;
      REGISTER_CTRL: read_value = {31'd0, enable};
      REGISTER_STATUS: read_value = {21'd0, errors, 6'd0, core_in_reset, idle};
      REGISTER_LENGTH: read_value = {22'd0, length};
      REGISTER_USERS: read_value = {28'd0, users};
      REGISTER_FACTOR: read_value = {24'd0, factor};
      REGISTER_THRESHOLD: read_value = threshold;
      REGISTER_WINDOW: read_value = {6'd0, window_length[read_address[5:2]], 6'd0, window_start[read_address[5:2]]};
      default: read_value = '0;
    endcase
  end

  // configuration registers
  always_ff @(posedge csr_clk) begin
    if (reset) begin
      enable <= 1'b0;
      length <= 10'd768;
      users <= 4'd1;
      factor <= 8'h10;
      window_start <= '0;
      window_length <= '0;
      error_clear <= '0;
    end else begin
      error_clear <= '0;
      if (write_start && write_legal) begin
        case (write_register)
          REGISTER_CTRL: enable <= merged[0];
          REGISTER_STATUS: error_clear <= write_strobe[1] ? write_value[10:8] : 3'd0;
          REGISTER_LENGTH: length <= merged[9:0];
          REGISTER_USERS: users <= merged[3:0];
          REGISTER_FACTOR: factor <= merged[7:0];
          REGISTER_WINDOW: begin
            window_start[window_index] <= merged[9:0];
            window_length[window_index] <= merged[25:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // coefficient memory handshake with the core
  always_ff @(posedge csr_clk) begin
    if (access == ACCESS_READY) begin
      coef_write <= write_start;
      coef_entry <= write_start ? write_address[11:2] : read_address[11:2];
      coef_write_data <= write_value;
      coef_write_strobe <= write_strobe;
    end
    if (reset) begin
      access <= COEF_RELEASE;
      access_write <= 1'b0;
      coef_request <= 1'b0;
    end else begin
      case (access)
        ACCESS_READY: begin
          if (write_start && write_register == REGISTER_COEF && !write_refused) begin
            access <= COEF_WAIT;
            access_write <= 1'b1;
            coef_request <= 1'b1;
          end else if (!write_start && read_start && read_register == REGISTER_COEF && !read_refused) begin
            access <= COEF_WAIT;
            access_write <= 1'b0;
            coef_request <= 1'b1;
          end
        end
        COEF_WAIT: begin
          if (core_reset_csr || coef_done) begin
            access <= COEF_RELEASE;
            coef_request <= 1'b0;
          end
        end
        default: begin
          if (!coef_done) begin
            access <= ACCESS_READY;
          end
        end
      endcase
    end
  end

  // responses
  logic coef_answer;
  logic coef_failed;

  // the core's answer counts where it came in time, since the core may have written the entry before its reset
  assign coef_answer = (access == COEF_WAIT) & (core_reset_csr | coef_done);
  assign coef_failed = coef_done ? coef_error : 1'b1;
  assign write_release = (write_start & (write_register != REGISTER_COEF | write_refused)) | (coef_answer & access_write);
  assign read_release = (read_start & (read_register != REGISTER_COEF | read_refused)) | (coef_answer & !access_write);

  always_ff @(posedge csr_clk) begin
    if (write_release) begin
      if (coef_answer) begin
        s_axil_bresp <= coef_failed ? SLVERR : OKAY;
      end else begin
        s_axil_bresp <= (write_legal && write_register != REGISTER_COEF) ? OKAY : SLVERR;
      end
    end
    if (read_release) begin
      if (coef_answer) begin
        s_axil_rresp <= coef_failed ? SLVERR : OKAY;
        s_axil_rdata <= coef_failed ? 32'd0 : coef_read_data;
      end else begin
        s_axil_rresp <= (read_register == REGISTER_NONE || read_register == REGISTER_COEF) ? SLVERR : OKAY;
        s_axil_rdata <= read_value;
      end
    end
    if (port_reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= write_release | (s_axil_bvalid & !s_axil_bready);
      s_axil_rvalid <= read_release | (s_axil_rvalid & !s_axil_rready);
    end
  end

endmodule
