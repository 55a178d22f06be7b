module srsce_coef_port
  import srsce_pkg::*;
(
  input  logic            clock,
  input  logic            reset,
  input  logic            reset_pending,
  input  logic            scan_enable,
  input  logic [2:0]      input_level,
  input  logic            input_incoming,
  input  logic            load_pop,
  input  logic            load_pop_next,
  input  logic [2:0]      output_level,
  output logic            run,
  output logic            coef_clock,
  output logic            memory_enable,
  output logic            memory_write,
  output logic [7:0]      memory_address,
  output logic [127:0]    memory_write_data,
  input  logic [127:0]    memory_read_data,
  input  logic            read_enable,
  input  logic [7:0]      read_address,
  input  coef_select_t    read_select,
  output coef_broadcast_t broadcast,
  input  logic            enable,
  input  logic            idle,
  input  logic            coef_request,
  input  logic            coef_write,
  input  logic [9:0]      coef_entry,
  input  logic [31:0]     coef_write_data,
  input  logic [3:0]      coef_write_strobe,
  output logic            coef_done,
  output logic            coef_error,
  output logic [31:0]     coef_read_data
);

  // host access: read the word, merge the entry, write it back
  typedef enum logic [2:0] {
    WAIT_REQUEST,
    READ_WORD,
    MERGE_WORD,
    WRITE_WORD,
    ANSWER
  } access_state_t;

  access_state_t state;
  logic          request;
  logic          host_active;
  logic [127:0]  merged;

  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= coef_request;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= WAIT_REQUEST;
      host_active <= 1'b0;
      coef_done <= 1'b0;
      coef_error <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request && !coef_done) begin
            if (!enable && idle) begin
              state <= READ_WORD;
              host_active <= 1'b1;
            end else begin
              state <= ANSWER;
              coef_done <= 1'b1;
              coef_error <= 1'b1;
            end
          end
        end
        READ_WORD: begin
          state <= MERGE_WORD;
        end
        // a write meets no reset that is on its way, since the host is answered SLVERR once the reset has come
        MERGE_WORD: begin
          if (coef_write && !reset_pending) begin
            state <= WRITE_WORD;
          end else begin
            state <= ANSWER;
          end
          host_active <= coef_write & !reset_pending;
          coef_done <= !coef_write;
          coef_error <= 1'b0;
        end
        WRITE_WORD: begin
          state <= ANSWER;
          host_active <= 1'b0;
          coef_done <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= WAIT_REQUEST;
            coef_done <= 1'b0;
            coef_error <= 1'b0;
          end
        end
      endcase
    end
  end

  logic [127:0] merged_word;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      for (int part = 0; part < 4; part++) begin
        if (coef_entry[1:0] == 2'(position) && coef_write_strobe[part]) begin
          merged_word[32*position + 8*part +: 8] = coef_write_data[8*part +: 8];
        end else begin
          merged_word[32*position + 8*part +: 8] = memory_read_data[32*position + 8*part +: 8];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (state == MERGE_WORD) begin
      coef_read_data <= memory_read_data[32*coef_entry[1:0] +: 32];
      merged <= merged_word;
    end
  end

  // macro port
  always_comb begin
    if (host_active) begin
      memory_enable = (state == READ_WORD) | (state == WRITE_WORD);
      memory_write = (state == WRITE_WORD);
      memory_address = coef_entry[9:2];
    end else begin
      memory_enable = read_enable;
      memory_write = 1'b0;
      memory_address = read_address;
    end
  end

  assign memory_write_data = merged;

  // run copy and clock gate; a refused access opens no edge
  logic run_enable;
  logic gate_enable;

  srsce_run u_run (
    .clock          (clock),
    .reset          (reset),
    .input_level    (input_level),
    .input_incoming (input_incoming),
    .load_pop       (load_pop),
    .load_pop_next  (load_pop_next),
    .output_level   (output_level),
    .run            (run),
    .gate_enable    (run_enable)
  );

  assign gate_enable = run_enable | host_active;

  srsce_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (coef_clock)
  );

  // read register beside the macro, then entry selection towards the lanes
  logic [127:0] read_word;
  coef_select_t [1:0] select_delay;

  always_ff @(posedge coef_clock) begin
    read_word <= memory_read_data;
    select_delay[0] <= read_select;
    select_delay[1] <= select_delay[0];
  end

  assign broadcast.value = read_word[32*select_delay[1].entry +: 32];
  assign broadcast.quadrant = select_delay[1].quadrant;
  assign broadcast.unit = select_delay[1].unit;
  assign broadcast.inverse = select_delay[1].inverse;

endmodule
