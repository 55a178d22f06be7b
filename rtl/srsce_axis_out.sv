module srsce_axis_out (
  input  logic             clock,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             run,
  input  logic [3:0][31:0] result,
  input  logic             pack,
  input  logic             push,
  input  logic [17:0]      push_user,
  input  logic             push_last,
  input  logic             push_occasion_end,
  output logic [255:0]     m_axis_tdata,
  output logic [17:0]      m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [2:0]       level,
  output logic             occasion_done
);

  // first subcarrier of each lane, waiting for the second
  logic [3:0][31:0] low;

  always_ff @(posedge clock) begin
    if (run && pack) begin
      low <= result;
    end
  end

  // beat fifo
  logic [255:0] data [4];
  logic [17:0]  tags [4];
  logic [3:0]   last;
  logic [3:0]   occasion_end;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         write;
  logic         read;
  logic [255:0] packed_beat;

  assign write = run & push;
  assign read = m_axis_tvalid & m_axis_tready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      packed_beat[64*lane +: 64] = {result[lane], low[lane]};
    end
  end

  always_ff @(posedge clock) begin
    if (write) begin
      data[write_pointer] <= packed_beat;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int entry = 0; entry < 4; entry++) begin
        tags[entry] <= '0;
      end
      last <= '0;
      occasion_end <= '0;
    end else if (write) begin
      tags[write_pointer] <= push_user;
      last[write_pointer] <= push_last;
      occasion_end[write_pointer] <= push_occasion_end;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      occasion_done <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + 3'(write) - 3'(read);
      occasion_done <= read & occasion_end[read_pointer];
    end
  end

  // valid falls one edge ahead of the unit's reset, so no beat leaves at the edge at which that reset acts
  always_ff @(posedge clock) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= (level + 3'(write) - 3'(read)) != 3'd0;
    end
  end

  assign m_axis_tdata = data[read_pointer];
  assign m_axis_tuser = tags[read_pointer];
  assign m_axis_tlast = last[read_pointer];

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(write && level == 3'd4));
    end
  end

endmodule
