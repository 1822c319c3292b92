// ============================================================================
// sample_quantizer.sv
// Rounds an 8-bit sample to 6 bits
// ============================================================================

module sample_quantizer (
  input  logic [7:0]        sample,
  output logic signed [5:0] quantized
);

  // Round half up, then saturate the one overflow at +32
  logic signed [6:0] shifted;

  assign shifted   = 7'(($signed({sample[7], sample}) + 9'sd2) >>> 2);
  assign quantized = (shifted > 7'sd31) ? 6'sd31 : 6'(shifted);

endmodule
