// ============================================================================
// farrow_rail.sv
// Cubic Lagrange interpolant of one rail
// ============================================================================

module farrow_rail (
  input  logic       clk,
  input  logic [7:0] previous_sample,
  input  logic [7:0] current_sample,
  input  logic [7:0] next_sample,
  input  logic [7:0] newest_sample,
  input  logic [7:0] fraction,
  input  logic [9:0] parabola,
  input  logic [9:0] cubic,
  output logic [9:0] value
);

  // ==========================================================================
  // Difference terms
  // ==========================================================================

  logic signed [10:0] previous_wide;
  logic signed [10:0] current_wide;
  logic signed [10:0] next_wide;
  logic signed [10:0] newest_wide;
  logic signed [10:0] times_three;
  logic signed [10:0] slope;
  logic signed [10:0] curve;
  logic signed [10:0] twist;

  assign previous_wide = 11'(signed'(previous_sample));
  assign current_wide = 11'(signed'(current_sample));
  assign next_wide = 11'(signed'(next_sample));
  assign newest_wide = 11'(signed'(newest_sample));

  always_ff @(posedge clk) begin
    times_three <= (current_wide <<< 1) + current_wide;
    slope <= (next_wide <<< 1) + next_wide - (current_wide <<< 1) - current_wide;
    curve <= (current_wide <<< 1) + current_wide - (previous_wide <<< 1) - newest_wide;
    twist <= previous_wide - newest_wide + (next_wide <<< 1) + next_wide
             - (current_wide <<< 1) - current_wide;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Value times 2**13 is 3 x0 2**13 + u 3(x1 - x0) 2**5 + parabola curve 2 + cubic twist.
  // Each signed row keeps its own bits, with the sign bit inverted, and one
  // constant row takes back the sign weights, so no row is sign-extended.
  logic [29:0][23:0] rows;
  logic [23:0]       constant_row;
  logic [23:0]       row_sum;
  logic [23:0]       row_carry;

  always_comb begin
    constant_row = 24'd1 << 12;
    rows[0] = 24'({~times_three[10], times_three[9:0]}) << 13;
    constant_row = constant_row - (24'd1 << 23);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rows[1+bit_index] = 24'({~(fraction[bit_index] & slope[10]),
                              slope[9:0] & {10{fraction[bit_index]}}}) << (5 + bit_index);
      constant_row = constant_row - (24'd1 << (15 + bit_index));
    end
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      rows[9+bit_index] = 24'({~(parabola[bit_index] & curve[10]),
                              curve[9:0] & {10{parabola[bit_index]}}}) << (1 + bit_index);
      constant_row = constant_row - (24'd1 << (11 + bit_index));
      rows[19+bit_index] = 24'({~(cubic[bit_index] & twist[10]),
                               twist[9:0] & {10{cubic[bit_index]}}}) << bit_index;
      constant_row = constant_row - (24'd1 << (10 + bit_index));
    end
    rows[29] = constant_row;
  end

  carry_save_tree #(
    .ROWS  (30),
    .WIDTH (24)
  ) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  logic [23:0] partial_sum;
  logic [23:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= row_sum;
    partial_carry <= row_carry;
  end

  // ==========================================================================
  // Final adder
  // ==========================================================================

  assign value = 10'((partial_sum + partial_carry) >> 13);

endmodule
