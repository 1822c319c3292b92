// ============================================================================
// derotator.sv
// Symbol times conjugate NCO phasor, two stages
// ============================================================================

module derotator
  import wasaga_pkg::*;
(
  input  logic                   product_clock,
  input  logic                   result_clock,
  input  logic [SYMBOL_BITS-1:0] symbol_i,
  input  logic [SYMBOL_BITS-1:0] symbol_q,
  input  logic [7:0]             cosine,
  input  logic [7:0]             sine,
  output logic [7:0]             derotated_i,
  output logic [7:0]             derotated_q
);

  localparam int WIDTH = 19;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  // I cos + Q sin
  product_sum #(
    .COUNT             (2),
    .MULTIPLICAND_BITS (SYMBOL_BITS),
    .MULTIPLIER_BITS   (8),
    .WIDTH             (WIDTH)
  ) u_real (
    .multiplicand ({symbol_q, symbol_i}),
    .multiplier   ({sine, cosine}),
    .subtract     (2'b00),
    .addend       (WIDTH'(256)),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  // Q cos - I sin
  product_sum #(
    .COUNT             (2),
    .MULTIPLICAND_BITS (SYMBOL_BITS),
    .MULTIPLIER_BITS   (8),
    .WIDTH             (WIDTH)
  ) u_imag (
    .multiplicand ({symbol_i, symbol_q}),
    .multiplier   ({sine, cosine}),
    .subtract     (2'b10),
    .addend       (WIDTH'(256)),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;

  always_ff @(posedge product_clock) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // ==========================================================================
  // Final add, scale and saturate
  // ==========================================================================

  function automatic logic [7:0] scale(logic [WIDTH-10:0] shifted);
    if (!shifted[WIDTH-10] && (shifted[WIDTH-11:7] != '0)) begin
      return 8'sd127;
    end else if (shifted[WIDTH-10] && (shifted[WIDTH-11:7] != '1)) begin
      return -8'sd128;
    end
    return shifted[7:0];
  endfunction

  always_ff @(posedge result_clock) begin
    derotated_i <= scale((WIDTH-9)'((real_sum_q + real_carry_q) >> 9));
    derotated_q <= scale((WIDTH-9)'((imag_sum_q + imag_carry_q) >> 9));
  end

endmodule
