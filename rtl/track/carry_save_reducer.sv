// ============================================================================
// carry_save_reducer.sv
// Three-to-two reduction of rows to sum and carry
// ============================================================================

module carry_save_reducer #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign row[rest - GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
