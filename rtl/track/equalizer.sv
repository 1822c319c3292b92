// ============================================================================
// equalizer.sv
// Symbol-spaced complex FIR over the carrier's delay line
// ============================================================================

module equalizer
  import wasaga_pkg::*;
(
  input  logic                       product_clock,
  input  logic                       tree_clock,
  input  logic                       result_clock,
  input  logic [EQ_TAPS-1:0][9:0]    tap_i,
  input  logic [EQ_TAPS-1:0][9:0]    tap_q,
  input  logic [EQ_TAPS-1:0][7:0]    sample_i,
  input  logic [EQ_TAPS-1:0][7:0]    sample_q,
  output logic [SYMBOL_BITS-1:0]     equalized_i,
  output logic [SYMBOL_BITS-1:0]     equalized_q
);

  localparam int WIDTH = 21;

  // ==========================================================================
  // Partial products per tap
  // ==========================================================================

  logic [2*EQ_TAPS-1:0][WIDTH-1:0] real_rows;
  logic [2*EQ_TAPS-1:0][WIDTH-1:0] imag_rows;

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    logic [WIDTH-1:0] rounding;
    logic [WIDTH-1:0] real_sum;
    logic [WIDTH-1:0] real_carry;
    logic [WIDTH-1:0] imag_sum;
    logic [WIDTH-1:0] imag_carry;

    // Half of the final 2^7 scaling, added once
    assign rounding = (k == 0) ? WIDTH'(64) : '0;

    // wI xI - wQ xQ
    product_sum #(
      .COUNT             (2),
      .MULTIPLICAND_BITS (10),
      .MULTIPLIER_BITS   (8),
      .WIDTH             (WIDTH)
    ) u_real (
      .multiplicand ({tap_q[k], tap_i[k]}),
      .multiplier   ({sample_q[k], sample_i[k]}),
      .subtract     (2'b10),
      .addend       (rounding),
      .sum          (real_sum),
      .carry        (real_carry)
    );

    // wI xQ + wQ xI
    product_sum #(
      .COUNT             (2),
      .MULTIPLICAND_BITS (10),
      .MULTIPLIER_BITS   (8),
      .WIDTH             (WIDTH)
    ) u_imag (
      .multiplicand ({tap_q[k], tap_i[k]}),
      .multiplier   ({sample_i[k], sample_q[k]}),
      .subtract     (2'b00),
      .addend       (rounding),
      .sum          (imag_sum),
      .carry        (imag_carry)
    );

    always_ff @(posedge product_clock) begin
      real_rows[2*k]   <= real_sum;
      real_rows[2*k+1] <= real_carry;
      imag_rows[2*k]   <= imag_sum;
      imag_rows[2*k+1] <= imag_carry;
    end
  end

  // ==========================================================================
  // Sum over taps
  // ==========================================================================

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  carry_save_reducer #(
    .ROWS  (2 * EQ_TAPS),
    .WIDTH (WIDTH)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  carry_save_reducer #(
    .ROWS  (2 * EQ_TAPS),
    .WIDTH (WIDTH)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;

  always_ff @(posedge tree_clock) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // ==========================================================================
  // Final add, scale and saturate
  // ==========================================================================

  function automatic logic [SYMBOL_BITS-1:0] scale(logic [WIDTH-8:0] shifted);
    if (!shifted[WIDTH-8] && (shifted[WIDTH-9:SYMBOL_BITS-1] != '0)) begin
      return {1'b0, {(SYMBOL_BITS-1){1'b1}}};
    end else if (shifted[WIDTH-8] && (shifted[WIDTH-9:SYMBOL_BITS-1] != '1)) begin
      return {1'b1, {(SYMBOL_BITS-1){1'b0}}};
    end
    return shifted[SYMBOL_BITS-1:0];
  endfunction

  always_ff @(posedge result_clock) begin
    equalized_i <= scale((WIDTH-7)'((real_sum_q + real_carry_q) >> 7));
    equalized_q <= scale((WIDTH-7)'((imag_sum_q + imag_carry_q) >> 7));
  end

endmodule
