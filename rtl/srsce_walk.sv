module srsce_walk (
  input  logic       clock,
  input  logic       reset,
  input  logic       start,
  input  logic       first,
  input  logic [2:0] radix,
  input  logic [9:0] length,
  input  logic [7:0] span,
  input  logic [7:0] stride,
  input  logic [9:0] blocks,
  output logic       valid,
  output logic       last,
  output logic [2:0] row,
  output logic [1:0] column,
  output logic [7:0] word,
  output logic [9:0] position,
  output logic [9:0] exponent
);

  // j0 / 4, block base and row counters of a pass after the first
  logic [7:0] group;
  logic [7:0] block_word;
  logic [9:0] count;
  logic       count_last;
  logic       column_last;
  logic       row_last;
  logic       group_last;

  // limits of a pass, registered, since they change at its start and are first needed a block later
  logic [9:0] count_final;
  logic [9:0] count_before_final;
  logic [2:0] radix_final;
  logic [7:0] span_final;

  always_ff @(posedge clock) begin
    count_final <= length - 10'd1;
    count_before_final <= length - 10'd2;
    radix_final <= radix - 3'd1;
    span_final <= span - 8'd1;
  end

  assign count_last = (count == count_final);
  assign column_last = (column == 2'd3);
  assign row_last = first ? (row == 3'd3) : (row == radix_final);
  assign group_last = (group == span_final);

  // twiddle exponent j k M, kept as j0 M, k j0 M and k M
  logic [9:0] group_exponent;
  logic [9:0] row_exponent;
  logic [9:0] row_step;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
      last <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
      last <= 1'b0;
    end else if (valid) begin
      valid <= !count_last;
      last <= (count == count_before_final);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      count <= '0;
      row <= '0;
      column <= '0;
      group <= '0;
      block_word <= '0;
      word <= '0;
      position <= '0;
      group_exponent <= '0;
      row_exponent <= '0;
      row_step <= '0;
      exponent <= '0;
    end else if (valid) begin
      count <= count + 10'd1;
      position <= position + 10'd1;
      if (first) begin
        row <= row_last ? 3'd0 : row + 3'd1;
        if (row_last) begin
          word <= word + 8'd1;
        end
      end else if (!column_last) begin
        column <= column + 2'd1;
        exponent <= exponent + row_step;
      end else if (!row_last) begin
        column <= 2'd0;
        row <= row + 3'd1;
        word <= word + span;
        row_exponent <= row_exponent + group_exponent;
        row_step <= row_step + blocks;
        exponent <= row_exponent + group_exponent;
      end else begin
        column <= 2'd0;
        row <= 3'd0;
        row_exponent <= '0;
        row_step <= '0;
        exponent <= '0;
        if (group_last) begin
          group <= '0;
          group_exponent <= '0;
          block_word <= block_word + stride;
          word <= block_word + stride;
        end else begin
          group <= group + 8'd1;
          group_exponent <= group_exponent + {blocks[7:0], 2'b00};
          word <= block_word + group + 8'd1;
        end
      end
    end
  end

endmodule
