// ============================================================================
// ingress_normalize.sv
// Timing statistic scaling to 12 bits
// ============================================================================

module ingress_normalize
  import wasaga_pkg::*;
(
  input  logic                      clk,

  // Statistic, registered at the detection
  input  logic [STAT_BITS-1:0]      stat_i,
  input  logic [STAT_BITS-1:0]      stat_q,

  // Two cycles later
  output logic [STAT_NORM_BITS-1:0] norm_i,
  output logic [STAT_NORM_BITS-1:0] norm_q
);

  // ==========================================================================
  // Magnitudes
  // ==========================================================================

  logic [STAT_BITS-1:0] magnitude_i;
  logic [STAT_BITS-1:0] magnitude_q;
  logic [STAT_BITS-1:0] held_i;
  logic [STAT_BITS-1:0] held_q;

  always_ff @(posedge clk) begin
    magnitude_i <= stat_i[STAT_BITS-1] ? (~stat_i + 1'b1) : stat_i;
    magnitude_q <= stat_q[STAT_BITS-1] ? (~stat_q + 1'b1) : stat_q;
    held_i      <= stat_i;
    held_q      <= stat_q;
  end

  // ==========================================================================
  // Shift from the larger bit length
  // ==========================================================================

  // Bit lengths of |I| and |Q| compare like the bit length of their OR
  logic [STAT_BITS-1:0] magnitude;
  logic [3:0]           shift_next;
  logic [3:0]           shift;
  logic [STAT_BITS-1:0] scaled_i;
  logic [STAT_BITS-1:0] scaled_q;

  assign magnitude = magnitude_i | magnitude_q;

  always_comb begin
    shift_next = 4'd0;
    for (int bit_index = STAT_NORM_BITS - 1; bit_index < STAT_BITS; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift_next = 4'(bit_index - STAT_NORM_BITS + 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift    <= shift_next;
    scaled_i <= held_i;
    scaled_q <= held_q;
  end

  // The shifted value always fits, so the upper bits are only sign
  assign norm_i = STAT_NORM_BITS'(signed'(scaled_i) >>> shift);
  assign norm_q = STAT_NORM_BITS'(signed'(scaled_q) >>> shift);

endmodule
