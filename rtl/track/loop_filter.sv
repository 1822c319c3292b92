// ============================================================================
// loop_filter.sv
// Proportional and integral paths of the phase loop
// ============================================================================

module loop_filter (
  input  logic        filter_clock,
  input  logic        update_clock,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [11:0] phase_error,
  input  logic [17:0] integrator_read,
  output logic [13:0] proportional,
  output logic [14:0] frequency,
  output logic [17:0] integrator_next
);

  // ==========================================================================
  // Shifted error terms
  // ==========================================================================

  // The bit below the shifted result is the round-half-up increment
  logic [14:0] proportional_padded;
  logic [18:0] integral_padded;
  logic [13:0] proportional_term;
  logic [17:0] integral_term;

  assign proportional_padded = 15'($signed({phase_error, 5'b00000}) >>> kp_shift);
  assign integral_padded     = 19'($signed({phase_error, 8'b00000000}) >>> ki_shift);

  assign proportional_term = proportional_padded[14:1] + 14'(proportional_padded[0]);
  assign integral_term     = integral_padded[18:1] + 18'(integral_padded[0]);

  logic [17:0] integral;
  logic [17:0] integrator;

  always_ff @(posedge filter_clock) begin
    proportional <= proportional_term;
    integral     <= integral_term;
    integrator   <= integrator_read;
  end

  // ==========================================================================
  // Integrator
  // ==========================================================================

  assign frequency = integrator[17:3];

  always_ff @(posedge update_clock) begin
    integrator_next <= integrator + integral;
  end

endmodule
