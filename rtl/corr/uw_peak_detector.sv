// ============================================================================
// uw_peak_detector.sv
// Correlation metric, local maximum and threshold
// ============================================================================

module uw_peak_detector
  import wasaga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [METRIC_BITS-1:0] detect_threshold,
  input  logic [CARRIERS-1:0]    detect_hold,

  // Completed sum of the live sample
  input  logic                   sum_valid,
  input  logic [4:0]             sum_carrier,
  input  logic                   sum_warm,
  input  logic signed [11:0]     sum_i,
  input  logic signed [11:0]     sum_q,
  input  logic                   peak_phase,
  input  logic [7:0]             peak_frame,
  input  logic [2:0]             peak_lane,

  // Detection
  output logic                   detect_valid,
  output logic [4:0]             detect_carrier,
  output logic                   detect_phase,
  output logic [7:0]             detect_frame,
  output logic [2:0]             detect_lane,
  output logic [METRIC_BITS-1:0] detect_metric
);

  // ==========================================================================
  // Cycle 4: magnitudes
  // ==========================================================================

  logic        stage5_valid;
  logic [4:0]  stage5_carrier;
  logic        stage5_warm;
  logic        stage5_peak_phase;
  logic [7:0]  stage5_peak_frame;
  logic [2:0]  stage5_peak_lane;
  logic [10:0] stage5_magnitude_i;
  logic [10:0] stage5_magnitude_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= sum_valid;
    end
  end

  // A completed sum lies within plus or minus 1,536
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      stage5_carrier     <= sum_carrier;
      stage5_warm        <= sum_warm;
      stage5_peak_phase  <= peak_phase;
      stage5_peak_frame  <= peak_frame;
      stage5_peak_lane   <= peak_lane;
      stage5_magnitude_i <= 11'(sum_i[11] ? -sum_i : sum_i);
      stage5_magnitude_q <= 11'(sum_q[11] ? -sum_q : sum_q);
    end
  end

  // ==========================================================================
  // Cycle 5: metric and carrier history read
  // ==========================================================================

  logic [METRIC_BITS-1:0] last_metric [CARRIERS];
  logic [CARRIERS-1:0]    last_rising;

  logic                   stage6_valid;
  logic [4:0]             stage6_carrier;
  logic                   stage6_warm;
  logic                   stage6_peak_phase;
  logic [7:0]             stage6_peak_frame;
  logic [2:0]             stage6_peak_lane;
  logic [METRIC_BITS-1:0] stage6_metric;
  logic [METRIC_BITS-1:0] stage6_peak_metric;
  logic                   stage6_peak_rising;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  // A slot jump can put the carrier's previous sample in cycle 6, whose
  // history is written only at the end of this cycle. It is taken from
  // stage 6 instead.
  logic peak_not_below;
  logic history_forward;

  assign history_forward = stage6_valid && (stage6_carrier == stage5_carrier);

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_carrier     <= stage5_carrier;
      stage6_warm        <= stage5_warm;
      stage6_peak_phase  <= stage5_peak_phase;
      stage6_peak_frame  <= stage5_peak_frame;
      stage6_peak_lane   <= stage5_peak_lane;
      stage6_metric      <= METRIC_BITS'(stage5_magnitude_i) + METRIC_BITS'(stage5_magnitude_q);
      stage6_peak_metric <= history_forward ? stage6_metric : last_metric[stage5_carrier];
      stage6_peak_rising <= history_forward ? !peak_not_below : last_rising[stage5_carrier];
    end
  end

  // ==========================================================================
  // Cycle 6: local maximum and threshold
  // ==========================================================================

  logic peak_above_threshold;

  assign peak_not_below       = (stage6_peak_metric >= stage6_metric);
  assign peak_above_threshold = (stage6_peak_metric >= detect_threshold);

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      last_metric[stage6_carrier] <= stage6_metric;
      last_rising[stage6_carrier] <= !peak_not_below;
    end
  end

  logic                   stage7_found;
  logic [4:0]             stage7_carrier;
  logic                   stage7_peak_phase;
  logic [7:0]             stage7_peak_frame;
  logic [2:0]             stage7_peak_lane;
  logic [METRIC_BITS-1:0] stage7_peak_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_found <= 1'b0;
    end else begin
      stage7_found <= stage6_valid && stage6_warm && stage6_peak_rising
                      && peak_not_below && peak_above_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      stage7_carrier     <= stage6_carrier;
      stage7_peak_phase  <= stage6_peak_phase;
      stage7_peak_frame  <= stage6_peak_frame;
      stage7_peak_lane   <= stage6_peak_lane;
      stage7_peak_metric <= stage6_peak_metric;
    end
  end

  // ==========================================================================
  // Cycle 7: hold-off and outputs
  // ==========================================================================

  logic accept;

  assign accept = stage7_found && !detect_hold[stage7_carrier];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      detect_carrier <= stage7_carrier;
      detect_phase   <= stage7_peak_phase;
      detect_frame   <= stage7_peak_frame;
      detect_lane    <= stage7_peak_lane;
      detect_metric  <= stage7_peak_metric;
    end
  end

endmodule
