// ============================================================================
// carry_save_tree.sv
// Reduces partial-product rows to a sum and carry
// ============================================================================

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every full level turns each group of three rows into two
  function automatic int rows_left(input int count, input int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++) begin
      if (rows_left(count, level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  if (LEVELS == 0) begin : direct
    assign sum = rows[0];
    if (ROWS == 2) begin : pair
      assign carry = rows[1];
    end else begin : single
      assign carry = '0;
    end
  end else begin : tree
    for (genvar level = 0; level < LEVELS; level++) begin : stage
      localparam int IN     = rows_left(ROWS, level);
      localparam int GROUPS = IN / 3;
      localparam int OUT    = IN - GROUPS;

      logic [IN-1:0][WIDTH-1:0]  stage_in;
      logic [OUT-1:0][WIDTH-1:0] stage_out;

      if (level == 0) begin : from_rows
        assign stage_in = rows;
      end else begin : from_stage
        assign stage_in = stage[level-1].stage_out;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = stage_in[3*group];
        assign b = stage_in[3*group+1];
        assign c = stage_in[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign stage_out[2*group] = a ^ b ^ c;
        assign stage_out[2*group+1] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < IN; row++) begin : pass
        assign stage_out[2*GROUPS+row-3*GROUPS] = stage_in[row];
      end
    end

    assign sum = stage[LEVELS-1].stage_out[0];
    assign carry = stage[LEVELS-1].stage_out[1];
  end

endmodule
