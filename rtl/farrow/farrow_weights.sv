// ============================================================================
// farrow_weights.sv
// Cubic weights of the burst fraction
// ============================================================================

module farrow_weights (
  input  logic       clk,
  input  logic [7:0] fraction,
  output logic [7:0] fraction_out,
  output logic [9:0] parabola,
  output logic [9:0] cubic
);

  // ==========================================================================
  // Parabola u (256 - u)
  // ==========================================================================

  logic [8:0]        complement;
  logic [7:0][16:0]  parabola_rows;
  logic [16:0]       parabola_sum;
  logic [16:0]       parabola_carry;

  assign complement = 9'd256 - 9'(fraction);

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      parabola_rows[bit_index] = fraction[bit_index] ? (17'(complement) << bit_index) : 17'd0;
    end
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (17)
  ) u_parabola_tree (
    .rows  (parabola_rows),
    .sum   (parabola_sum),
    .carry (parabola_carry)
  );

  logic [7:0]  fraction_1;
  logic [16:0] parabola_sum_1;
  logic [16:0] parabola_carry_1;

  always_ff @(posedge clk) begin
    fraction_1 <= fraction;
    parabola_sum_1 <= parabola_sum;
    parabola_carry_1 <= parabola_carry;
  end

  logic [7:0]  fraction_2;
  logic [14:0] parabola_2;

  always_ff @(posedge clk) begin
    fraction_2 <= fraction_1;
    parabola_2 <= 15'(parabola_sum_1 + parabola_carry_1);
  end

  // ==========================================================================
  // Cubic u * u (256 - u)
  // ==========================================================================

  logic [7:0][21:0] cubic_rows;
  logic [21:0]      cubic_sum;
  logic [21:0]      cubic_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      cubic_rows[bit_index] = fraction_2[bit_index] ? (22'(parabola_2) << bit_index) : 22'd0;
    end
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (22)
  ) u_cubic_tree (
    .rows  (cubic_rows),
    .sum   (cubic_sum),
    .carry (cubic_carry)
  );

  logic [7:0]  fraction_3;
  logic [9:0]  parabola_3;
  logic [21:0] cubic_sum_3;
  logic [21:0] cubic_carry_3;

  always_ff @(posedge clk) begin
    fraction_3 <= fraction_2;
    parabola_3 <= parabola_2[14:5];
    cubic_sum_3 <= cubic_sum;
    cubic_carry_3 <= cubic_carry;
  end

  always_ff @(posedge clk) begin
    fraction_out <= fraction_3;
    parabola <= parabola_3;
    cubic <= 10'((cubic_sum_3 + cubic_carry_3) >> 12);
  end

endmodule
