// ============================================================================
// nco.sv
// Carrier phase accumulator and sine-cosine lookup
// ============================================================================

module nco (
  input  logic        read_clock,
  input  logic        accumulate_clock,
  input  logic        table_clock,
  input  logic [13:0] accumulator_read,
  input  logic [13:0] proportional,
  input  logic [14:0] frequency,
  output logic [13:0] accumulator_next,
  output logic [7:0]  cosine_next,
  output logic [7:0]  sine_next
);

  logic [13:0] accumulator;

  always_ff @(posedge read_clock) begin
    accumulator <= accumulator_read;
  end

  // Phase step is the frequency rounded to the 14-bit phase
  always_ff @(posedge accumulate_clock) begin
    accumulator_next <= accumulator + frequency[14:1] + 14'(frequency[0]) + proportional;
  end

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [7:0] cosine;
  logic [7:0] sine;

  sincos_table u_table (
    .angle  (accumulator_next[13:5]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge table_clock) begin
    cosine_next <= cosine;
    sine_next   <= sine;
  end

endmodule
