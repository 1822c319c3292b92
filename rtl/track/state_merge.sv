// ============================================================================
// state_merge.sv
// LMS tap update and carrier state write-back
// ============================================================================

module state_merge
  import wasaga_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [13:7]                     stage_clock,
  input  logic                            line_valid,
  input  logic                            tap_valid,
  input  logic [13:7][4:0]                stage_carrier,
  input  logic [3:0]                      mu_shift,

  // Taps and samples used by the equalizer
  input  logic [EQ_TAPS-1:0][9:0]         tap_i,
  input  logic [EQ_TAPS-1:0][9:0]         tap_q,
  input  logic [EQ_TAPS-1:0][7:0]         sample_i,
  input  logic [EQ_TAPS-1:0][7:0]         sample_q,

  // Slicer error
  input  logic [7:0]                      error_i,
  input  logic [7:0]                      error_q,

  // Tap write-back
  output logic                            tap_write_enable,
  output logic [4:0]                      tap_write_carrier,
  output logic [EQ_TAPS-1:0][9:0]         tap_write_i,
  output logic [EQ_TAPS-1:0][9:0]         tap_write_q,

  // Delay line write-back
  output logic                            line_write_enable,
  output logic [4:0]                      line_write_carrier,
  output logic [EQ_TAPS-2:0][7:0]         line_write_i,
  output logic [EQ_TAPS-2:0][7:0]         line_write_q
);

  // ==========================================================================
  // Delay line write-back
  // ==========================================================================

  always_ff @(posedge stage_clock[7]) begin
    line_write_carrier <= stage_carrier[7];
    line_write_i       <= sample_i[EQ_TAPS-2:0];
    line_write_q       <= sample_q[EQ_TAPS-2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_enable <= 1'b0;
    end else begin
      line_write_enable <= line_valid;
    end
  end

  // ==========================================================================
  // Base taps, refreshed by every write to the same carrier
  // ==========================================================================

  // A symbol whose earlier neighbour on the carrier writes while it is in
  // flight takes the written taps, so that its own update lands on top
  for (genvar k = 8; k <= 13; k++) begin : g_base
    logic [EQ_TAPS-1:0][9:0] previous_i;
    logic [EQ_TAPS-1:0][9:0] previous_q;
    logic [EQ_TAPS-1:0][9:0] taps_i;
    logic [EQ_TAPS-1:0][9:0] taps_q;
    logic                    refresh;

    if (k == 8) begin : g_entry
      assign previous_i = tap_i;
      assign previous_q = tap_q;
    end else begin : g_later
      assign previous_i = g_base[k-1].taps_i;
      assign previous_q = g_base[k-1].taps_q;
    end

    assign refresh = tap_write_enable && (tap_write_carrier == stage_carrier[k-1]);

    always_ff @(posedge stage_clock[k-1]) begin
      taps_i <= refresh ? tap_write_i : previous_i;
      taps_q <= refresh ? tap_write_q : previous_q;
    end
  end

  // ==========================================================================
  // Samples to the update stage
  // ==========================================================================

  for (genvar k = 8; k <= 11; k++) begin : g_held
    logic [EQ_TAPS-1:0][7:0] samples_i;
    logic [EQ_TAPS-1:0][7:0] samples_q;

    if (k == 8) begin : g_entry
      always_ff @(posedge stage_clock[k-1]) begin
        samples_i <= sample_i;
        samples_q <= sample_q;
      end
    end else begin : g_later
      always_ff @(posedge stage_clock[k-1]) begin
        samples_i <= g_held[k-1].samples_i;
        samples_q <= g_held[k-1].samples_q;
      end
    end
  end

  // ==========================================================================
  // Update partial products, e conj(x)
  // ==========================================================================

  localparam int WIDTH = 18;

  logic [WIDTH-1:0] rounding;
  logic [3:0]       shift_held;

  assign rounding = WIDTH'(1) << (5'(mu_shift) + 5'd1);

  always_ff @(posedge stage_clock[11]) begin
    shift_held <= mu_shift;
  end

  logic [EQ_TAPS-1:0][WIDTH-1:0] real_sum;
  logic [EQ_TAPS-1:0][WIDTH-1:0] real_carry;
  logic [EQ_TAPS-1:0][WIDTH-1:0] imag_sum;
  logic [EQ_TAPS-1:0][WIDTH-1:0] imag_carry;
  logic [EQ_TAPS-1:0][15:0]      delta_i;
  logic [EQ_TAPS-1:0][15:0]      delta_q;

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
    logic [WIDTH-1:0] real_sum_next;
    logic [WIDTH-1:0] real_carry_next;
    logic [WIDTH-1:0] imag_sum_next;
    logic [WIDTH-1:0] imag_carry_next;

    // eI xI + eQ xQ
    product_sum #(
      .COUNT             (2),
      .MULTIPLICAND_BITS (8),
      .MULTIPLIER_BITS   (8),
      .WIDTH             (WIDTH)
    ) u_real (
      .multiplicand ({g_held[11].samples_q[k], g_held[11].samples_i[k]}),
      .multiplier   ({error_q, error_i}),
      .subtract     (2'b00),
      .addend       (rounding),
      .sum          (real_sum_next),
      .carry        (real_carry_next)
    );

    // eQ xI - eI xQ
    product_sum #(
      .COUNT             (2),
      .MULTIPLICAND_BITS (8),
      .MULTIPLIER_BITS   (8),
      .WIDTH             (WIDTH)
    ) u_imag (
      .multiplicand ({g_held[11].samples_q[k], g_held[11].samples_i[k]}),
      .multiplier   ({error_i, error_q}),
      .subtract     (2'b10),
      .addend       (rounding),
      .sum          (imag_sum_next),
      .carry        (imag_carry_next)
    );

    always_ff @(posedge stage_clock[11]) begin
      real_sum[k]   <= real_sum_next;
      real_carry[k] <= real_carry_next;
      imag_sum[k]   <= imag_sum_next;
      imag_carry[k] <= imag_carry_next;
    end

    // Final add and step size
    always_ff @(posedge stage_clock[12]) begin
      delta_i[k] <= 16'($signed(real_sum[k] + real_carry[k]) >>> (5'(shift_held) + 5'd2));
      delta_q[k] <= 16'($signed(imag_sum[k] + imag_carry[k]) >>> (5'(shift_held) + 5'd2));
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  function automatic logic [9:0] merge(logic [9:0] tap, logic [15:0] delta);
    logic signed [16:0] total;
    total = 17'($signed(tap)) + 17'($signed(delta));
    if (total > 17'sd511) begin
      return 10'sd511;
    end else if (total < -17'sd512) begin
      return -10'sd512;
    end
    return total[9:0];
  endfunction

  always_ff @(posedge stage_clock[13]) begin
    tap_write_carrier <= stage_carrier[13];
    for (int k = 0; k < EQ_TAPS; k++) begin
      tap_write_i[k] <= merge(g_base[13].taps_i[k], delta_i[k]);
      tap_write_q[k] <= merge(g_base[13].taps_q[k], delta_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write_enable <= 1'b0;
    end else begin
      tap_write_enable <= tap_valid;
    end
  end

endmodule
