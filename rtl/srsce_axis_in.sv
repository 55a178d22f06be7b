module srsce_axis_in (
  input  logic         clock,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         error_reset,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         run,
  input  logic         load_pop,
  input  logic         loading,
  input  logic         enable,
  input  logic [9:0]   length,
  output logic [127:0] beat,
  output logic [2:0]   level,
  output logic         incoming,
  output logic         start_accepted,
  output logic         capture,
  input  logic [2:0]   error_clear,
  output logic [2:0]   errors
);

  // pin registers
  logic [127:0] data;
  logic [4:0]   user;
  logic         last;
  logic         expect_start;
  logic         at_start;

  assign at_start = expect_start & !(incoming & user[4]);
  assign start_accepted = incoming & user[4] & expect_start;

  always_ff @(posedge clock) begin
    data <= s_axis_tdata;
    user <= s_axis_tuser;
    last <= s_axis_tlast;
  end

  // a beat without the start flag where a start is expected is taken and dropped
  always_ff @(posedge clock) begin
    if (reset) begin
      incoming <= 1'b0;
    end else begin
      incoming <= s_axis_tvalid & s_axis_tready & (!at_start | s_axis_tuser[4]);
    end
  end

  // position in the group and the occasion
  logic [9:0] count;
  logic [1:0] antenna;
  logic [7:0] word;
  logic [1:0] group;
  logic       group_done;
  logic       group_last;

  assign group_last = (count == length - 10'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      antenna <= '0;
      word <= '0;
      group <= '0;
      group_done <= 1'b0;
      expect_start <= 1'b1;
    end else begin
      if (start_accepted) begin
        expect_start <= 1'b0;
      end
      if (!loading) begin
        group_done <= 1'b0;
      end
      if (incoming) begin
        if (group_last) begin
          count <= '0;
          antenna <= '0;
          word <= '0;
          group <= group + 2'd1;
          group_done <= 1'b1;
          if (group == 2'd3) begin
            expect_start <= 1'b1;
          end
        end else begin
          count <= count + 10'd1;
          if (word == length[9:2] - 8'd1) begin
            word <= '0;
            antenna <= antenna + 2'd1;
          end else begin
            word <= word + 8'd1;
          end
        end
      end
    end
  end

  // tag checks
  // the sticky bits belong to STATUS, so the csr_clk domain's reset clears them and the clk domain's keeps them
  logic [2:0] detected;

  assign detected[0] = incoming & (user[3:0] != {group, antenna});
  assign detected[1] = incoming & (last != group_last);
  assign detected[2] = incoming & user[4] & !expect_start;

  always_ff @(posedge clock) begin
    if (error_reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | detected;
    end
  end

  // beat fifo
  logic [127:0] entries [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         pop;

  assign pop = run & load_pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (incoming) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + 3'(incoming) - 3'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (incoming) begin
      entries[write_pointer] <= data;
    end
    if (pop) begin
      beat <= entries[read_pointer];
    end
  end

  // ready counts the beat in the pin register and the one that may arrive with ready high
  logic [3:0]  held;
  logic [10:0] claimed;
  logic        ready;

  assign held = 4'(level) + 4'(incoming) + 4'(s_axis_tready);
  assign claimed = 11'(count) + 11'(incoming) + 11'(s_axis_tready);
  assign ready = loading & !group_done & (held <= 4'd3) & (claimed < 11'(length)) & (!at_start | enable);

  // ready falls one edge ahead of the unit's reset, so no beat is taken at the edge at which that reset acts
  always_ff @(posedge clock) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready;
    end
  end

  // the occasion copy follows the registers until the start beat is taken
  assign capture = at_start & s_axis_tready;

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(pop && level == 3'd0));
      assert (!(incoming && level == 3'd4 && !pop));
    end
  end

endmodule
