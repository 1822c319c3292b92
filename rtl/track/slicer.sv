// ============================================================================
// slicer.sv
// QPSK decision, LMS error and phase detector
// ============================================================================

module slicer
  import wasaga_pkg::*;
(
  input  logic                   clock,
  input  logic [SYMBOL_BITS-1:0] equalized_i,
  input  logic [SYMBOL_BITS-1:0] equalized_q,
  input  logic                   training,
  input  logic                   training_negative_i,
  input  logic                   training_negative_q,
  output logic [7:0]             error_i,
  output logic [7:0]             error_q,
  output logic [11:0]            phase_error
);

  // Reference amplitude per rail
  localparam logic signed [10:0] REFERENCE = 11'sd64;

  logic               negative_i;
  logic               negative_q;
  logic signed [10:0] wide_i;
  logic signed [10:0] wide_q;
  logic signed [10:0] difference_i;
  logic signed [10:0] difference_q;
  logic signed [11:0] detector;

  // Unique word signs, then hard decisions
  assign negative_i = training ? training_negative_i : equalized_i[SYMBOL_BITS-1];
  assign negative_q = training ? training_negative_q : equalized_q[SYMBOL_BITS-1];

  assign wide_i = 11'($signed(equalized_i));
  assign wide_q = 11'($signed(equalized_q));

  // Error against the reference point
  assign difference_i = (negative_i ? -REFERENCE : REFERENCE) - wide_i;
  assign difference_q = (negative_q ? -REFERENCE : REFERENCE) - wide_q;

  // Im(y conj(d))
  assign detector = 12'(negative_i ? -wide_q : wide_q) + 12'(negative_q ? wide_i : -wide_i);

  function automatic logic [7:0] saturate(logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end else if (value < -11'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clock) begin
    error_i     <= saturate(difference_i);
    error_q     <= saturate(difference_q);
    phase_error <= detector;
  end

endmodule
