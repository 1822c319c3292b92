// ============================================================================
// uw_correlator.sv
// Unique-word correlator with transposed partial sums
// ============================================================================

module uw_correlator
  import wasaga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [METRIC_BITS-1:0] detect_threshold,
  input  logic [CARRIERS-1:0]    detect_hold,

  // Live samples
  input  logic                   live_valid,
  input  logic [4:0]             live_carrier,
  input  logic [1:0]             live_size,
  input  logic [2:0]             live_lane,
  input  logic                   live_phase,
  input  logic                   live_first,
  input  logic [7:0]             live_frame,
  input  logic [SAMPLE_BITS-1:0] live_i,
  input  logic [SAMPLE_BITS-1:0] live_q,

  // Detection
  output logic                   detect_valid,
  output logic [4:0]             detect_carrier,
  output logic                   detect_phase,
  output logic [7:0]             detect_frame,
  output logic [2:0]             detect_lane,
  output logic [METRIC_BITS-1:0] detect_metric
);

  localparam int SUM_BITS     = 12;
  localparam int PART_BITS    = 2 * SUM_BITS;
  localparam int WORD_BITS    = UW_SYMBOLS * PART_BITS;
  localparam int MACROS       = WORD_BITS / 64;
  localparam int KEPT_BITS    = WORD_BITS - PART_BITS;
  localparam int WARMUP       = 2 * UW_SYMBOLS;

  // Stage 4 write registers, compared by the reads of later samples
  logic                 write_enable;
  logic [WORD_BITS-1:0] write_word;
  logic [4:0]           stage4_carrier;
  logic                 stage4_phase;

  // ==========================================================================
  // Stage 1: input registers, which also address the read
  // ==========================================================================

  logic                   stage1_valid;
  logic [4:0]             stage1_carrier;
  logic [1:0]             stage1_size;
  logic [2:0]             stage1_lane;
  logic                   stage1_phase;
  logic                   stage1_first;
  logic [7:0]             stage1_frame;
  logic [SAMPLE_BITS-1:0] stage1_i;
  logic [SAMPLE_BITS-1:0] stage1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= live_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (live_valid) begin
      stage1_carrier <= live_carrier;
      stage1_size    <= live_size;
      stage1_lane    <= live_lane;
      stage1_phase   <= live_phase;
      stage1_first   <= live_first;
      stage1_frame   <= live_frame;
      stage1_i       <= live_i;
      stage1_q       <= live_q;
    end
  end

  // ==========================================================================
  // Cycle 1: quantize, warm-up count, peak position
  // ==========================================================================

  logic signed [5:0] quantized_i;
  logic signed [5:0] quantized_q;

  sample_quantizer u_quantize_i (
    .sample    (stage1_i),
    .quantized (quantized_i)
  );

  sample_quantizer u_quantize_q (
    .sample    (stage1_q),
    .quantized (quantized_q)
  );

  // Per-carrier count of samples since the first, and phases written since
  logic [5:0] sample_count [CARRIERS];
  logic [1:0] phase_written [CARRIERS];
  logic [5:0] count_now;
  logic [1:0] written_now;
  logic       clear_now;
  logic       warm_now;

  assign count_now   = stage1_first ? 6'd0 : sample_count[stage1_carrier];
  assign written_now = stage1_first ? 2'b00 : phase_written[stage1_carrier];
  assign clear_now   = !written_now[stage1_phase];
  assign warm_now    = (count_now == 6'(WARMUP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        sample_count[c]  <= '0;
        phase_written[c] <= '0;
      end
    end else if (stage1_valid) begin
      if (!warm_now) begin
        sample_count[stage1_carrier] <= count_now + 6'd1;
      end
      phase_written[stage1_carrier] <= written_now | (2'b01 << stage1_phase);
    end
  end

  // Peak is the previous sample of the carrier
  logic [2:0] lane_last;
  logic [2:0] peak_lane_now;
  logic [7:0] peak_frame_now;

  assign lane_last      = 3'((4'd1 << stage1_size) - 4'd1);
  assign peak_lane_now  = (stage1_lane == 3'd0) ? lane_last : stage1_lane - 3'd1;
  assign peak_frame_now = (stage1_lane == 3'd0) ? stage1_frame - 8'd1 : stage1_frame;

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  logic                    stage2_valid;
  logic [4:0]              stage2_carrier;
  logic                    stage2_phase;
  logic                    stage2_clear;
  logic                    stage2_warm;
  logic [7:0]              stage2_peak_frame;
  logic [2:0]              stage2_peak_lane;
  logic signed [5:0]       stage2_i;
  logic signed [5:0]       stage2_q;
  logic                    stage2_forward;
  logic [KEPT_BITS-1:0]    stage2_forward_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // A slot jump can bring the next sample of a carrier and phase 1 to 3
  // cycles after the last, so its read misses that sample's write. The entry
  // is then taken from the write registers in cycle 1, 2 or 3, the latest
  // one winning.
  logic write_matches_read;

  assign write_matches_read = write_enable
                              && ({stage4_carrier, stage4_phase} == {stage1_carrier, stage1_phase});

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_carrier    <= stage1_carrier;
      stage2_phase      <= stage1_phase;
      stage2_clear      <= clear_now;
      stage2_warm       <= warm_now;
      stage2_peak_frame <= peak_frame_now;
      stage2_peak_lane  <= peak_lane_now;
      stage2_i          <= quantized_i;
      stage2_q          <= quantized_q;
      stage2_forward    <= write_matches_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && write_matches_read) begin
      stage2_forward_word <= write_word[KEPT_BITS-1:0];
    end
  end

  // ==========================================================================
  // Cycle 2: signed terms, read data register
  // ==========================================================================

  logic signed [7:0] total;
  logic signed [7:0] difference;

  assign total      = 8'(stage2_i) + 8'(stage2_q);
  assign difference = 8'(stage2_i) - 8'(stage2_q);

  logic                    stage3_valid;
  logic [4:0]              stage3_carrier;
  logic                    stage3_phase;
  logic                    stage3_clear;
  logic                    stage3_warm;
  logic                    stage3_forward;
  logic [7:0]              stage3_peak_frame;
  logic [2:0]              stage3_peak_lane;
  logic signed [7:0]       stage3_total;
  logic signed [7:0]       stage3_difference;
  logic signed [7:0]       stage3_total_negated;
  logic signed [7:0]       stage3_difference_negated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_carrier            <= stage2_carrier;
      stage3_phase              <= stage2_phase;
      stage3_clear              <= stage2_clear;
      stage3_warm               <= stage2_warm;
      stage3_forward            <= stage3_valid
                                   && ({stage3_carrier, stage3_phase} == {stage2_carrier, stage2_phase});
      stage3_peak_frame         <= stage2_peak_frame;
      stage3_peak_lane          <= stage2_peak_lane;
      stage3_total              <= total;
      stage3_difference         <= difference;
      stage3_total_negated      <= -total;
      stage3_difference_negated <= -difference;
    end
  end

  // The oldest partial sum is shifted out, so its bits are never registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [KEPT_BITS-1:0] old_word;

  logic write_matches_data;

  assign write_matches_data = write_enable
                              && ({stage4_carrier, stage4_phase} == {stage2_carrier, stage2_phase});

  // Read data is X after a cycle without a read
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (write_matches_data) begin
        old_word <= write_word[KEPT_BITS-1:0];
      end else if (stage2_forward) begin
        old_word <= stage2_forward_word;
      end else begin
        old_word <= read_word[KEPT_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Cycle 3: shift and add
  // ==========================================================================

  logic [WORD_BITS-1:0] new_word;

  for (genvar j = 0; j < UW_SYMBOLS; j++) begin : gen_part
    logic signed [7:0]          term_i;
    logic signed [7:0]          term_q;
    logic signed [SUM_BITS-1:0] old_i;
    logic signed [SUM_BITS-1:0] old_q;

    // Conjugate of UW symbol j
    always_comb begin
      case (UW_PATTERN[2*j+1 -: 2])
        2'b00: begin
          term_i = stage3_total;
          term_q = stage3_difference_negated;
        end
        2'b01: begin
          term_i = stage3_difference;
          term_q = stage3_total;
        end
        2'b10: begin
          term_i = stage3_difference_negated;
          term_q = stage3_total_negated;
        end
        default: begin
          term_i = stage3_total_negated;
          term_q = stage3_difference;
        end
      endcase
    end

    // The entry of the sample one cycle ahead is still in the write registers
    if (j == 0) begin : gen_first
      assign old_i = '0;
      assign old_q = '0;
    end else begin : gen_next
      assign old_i = stage3_clear   ? '0
                   : stage3_forward ? write_word[PART_BITS*(j-1) +: SUM_BITS]
                   :                  old_word[PART_BITS*(j-1) +: SUM_BITS];
      assign old_q = stage3_clear   ? '0
                   : stage3_forward ? write_word[PART_BITS*(j-1)+SUM_BITS +: SUM_BITS]
                   :                  old_word[PART_BITS*(j-1)+SUM_BITS +: SUM_BITS];
    end

    assign new_word[PART_BITS*j +: SUM_BITS]          = old_i + SUM_BITS'(term_i);
    assign new_word[PART_BITS*j+SUM_BITS +: SUM_BITS] = old_q + SUM_BITS'(term_q);
  end

  // ==========================================================================
  // Stage 4: write registers
  // ==========================================================================

  logic                 stage4_warm;
  logic [7:0]           stage4_peak_frame;
  logic [2:0]           stage4_peak_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      write_word        <= new_word;
      stage4_carrier    <= stage3_carrier;
      stage4_phase      <= stage3_phase;
      stage4_warm       <= stage3_warm;
      stage4_peak_frame <= stage3_peak_frame;
      stage4_peak_lane  <= stage3_peak_lane;
    end
  end

  // ==========================================================================
  // Partial sum macros, word-slice order
  // ==========================================================================

  for (genvar m = 0; m < MACROS; m++) begin : gen_slice
    rf_1r1w_64x64 u_sums (
      .clk           (clk),
      .read_enable   (stage1_valid),
      .read_address  ({stage1_carrier, stage1_phase}),
      .read_data     (read_word[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address ({stage4_carrier, stage4_phase}),
      .write_data    (write_word[64*m +: 64])
    );
  end

  // ==========================================================================
  // Metric and peak detection
  // ==========================================================================

  uw_peak_detector u_peak (
    .clk              (clk),
    .rst_n            (rst_n),
    .detect_threshold (detect_threshold),
    .detect_hold     (detect_hold),
    .sum_valid        (write_enable),
    .sum_carrier      (stage4_carrier),
    .sum_warm         (stage4_warm),
    .sum_i            (write_word[WORD_BITS-PART_BITS +: SUM_BITS]),
    .sum_q            (write_word[WORD_BITS-SUM_BITS +: SUM_BITS]),
    .peak_phase       (!stage4_phase),
    .peak_frame       (stage4_peak_frame),
    .peak_lane        (stage4_peak_lane),
    .detect_valid     (detect_valid),
    .detect_carrier   (detect_carrier),
    .detect_phase     (detect_phase),
    .detect_frame     (detect_frame),
    .detect_lane      (detect_lane),
    .detect_metric    (detect_metric)
  );

endmodule
