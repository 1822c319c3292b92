// ============================================================================
// wasaga_pkg.sv
// Shared sizes, field maps and fixed latencies
// ============================================================================

package wasaga_pkg;

  // Equalizer size
  parameter int EQ_TAPS = 3;

  // Frame and carriers
  parameter int SLOTS          = 32;
  parameter int CARRIERS       = 32;
  parameter int SAMPLE_BITS    = 8;
  parameter int UW_SYMBOLS     = 24;
  parameter int RECORDS        = 32;
  parameter int LEN_BITS       = 10;
  parameter int GEN_BITS       = 3;
  parameter int METRIC_BITS    = 13;
  parameter int STAT_BITS      = 23;
  parameter int STAT_NORM_BITS = 12;
  parameter int SYMBOL_BITS    = 10;

  // Estimate fields
  parameter int FREQ_BITS   = 16;
  parameter int PHASE_BITS  = 14;
  parameter int TIMING_BITS = 10;

  // Unique word, symbol k in bits 2k+1 (I sign) and 2k (Q sign), 1 = negative
  parameter logic [47:0] UW_PATTERN = 48'hC54_D7B_0CF_505;

  // Header and burst record word
  parameter int HDR_FREQ_LSB   = 0;
  parameter int HDR_PHASE_LSB  = 16;
  parameter int HDR_TIMING_LSB = 30;
  parameter int HDR_METRIC_LSB = 40;
  parameter int HDR_GEN_LSB    = 53;
  parameter int HDR_FRAME_LSB  = 56;

  // Fixed latencies in clk_core cycles
  parameter int LIVE_TO_DETECT = 8;
  parameter int JOB_TO_ESTIMATE = 255;
  parameter int JOB_PERIOD     = 256;

  // Register reset values
  parameter logic [12:0] THRESHOLD_RESET = 13'd260;
  parameter logic [3:0]  KP_SHIFT_RESET  = 4'd4;
  parameter logic [3:0]  KI_SHIFT_RESET  = 4'd8;
  parameter logic [3:0]  MU_SHIFT_RESET  = 4'd8;
  parameter logic [3:0]  SOFT_SHIFT_RESET = 4'd2;

endpackage
