// ============================================================================
// timing_estimator.sv
// Leaky squared-magnitude timing statistic per carrier
// ============================================================================

module timing_estimator
  import wasaga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Live samples
  input  logic                   live_valid,
  input  logic [4:0]             live_carrier,
  input  logic [1:0]             live_size,
  input  logic                   live_phase,
  input  logic                   live_first,
  input  logic [SAMPLE_BITS-1:0] live_i,
  input  logic [SAMPLE_BITS-1:0] live_q,

  // Statistic
  output logic                   stat_valid,
  output logic [4:0]             stat_carrier,
  output logic [STAT_BITS-1:0]   stat_i,
  output logic [STAT_BITS-1:0]   stat_q
);

  localparam int TERM_BITS  = 13;
  localparam int TERM_SHIFT = 4;
  localparam int LEAK_SHIFT = 6;

  // The previous sample is found through the carrier, so the size is not needed
  logic unused_size;

  assign unused_size = ^live_size;

  // ==========================================================================
  // Stage 1: input registers
  // ==========================================================================

  logic                   stage1_valid;
  logic [4:0]             stage1_carrier;
  logic                   stage1_phase;
  logic                   stage1_first;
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
      stage1_phase   <= live_phase;
      stage1_first   <= live_first;
      stage1_i       <= live_i;
      stage1_q       <= live_q;
    end
  end

  // ==========================================================================
  // Cycle 1: quantize and previous sample of the carrier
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

  logic [11:0]         previous_sample [CARRIERS];
  logic [CARRIERS-1:0] carrier_seen;
  logic                restart;

  // A carrier not seen since reset restarts too, so no unwritten word is read
  assign restart = stage1_first || !carrier_seen[stage1_carrier];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_seen <= '0;
    end else if (stage1_valid) begin
      carrier_seen[stage1_carrier] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      previous_sample[stage1_carrier] <= {quantized_i, quantized_q};
    end
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  logic              stage2_valid;
  logic [4:0]        stage2_carrier;
  logic              stage2_phase;
  logic              stage2_restart;
  logic signed [5:0] stage2_i;
  logic signed [5:0] stage2_q;
  logic signed [5:0] stage2_previous_i;
  logic signed [5:0] stage2_previous_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_carrier    <= stage1_carrier;
      stage2_phase      <= stage1_phase;
      stage2_restart    <= restart;
      stage2_i          <= quantized_i;
      stage2_q          <= quantized_q;
      stage2_previous_i <= restart ? 6'sd0 : previous_sample[stage1_carrier][11:6];
      stage2_previous_q <= restart ? 6'sd0 : previous_sample[stage1_carrier][5:0];
    end
  end

  // ==========================================================================
  // Cycle 2: products
  // ==========================================================================

  logic               stage3_valid;
  logic [4:0]         stage3_carrier;
  logic               stage3_phase;
  logic               stage3_restart;
  logic signed [11:0] stage3_square_i;
  logic signed [11:0] stage3_square_q;
  logic signed [11:0] stage3_product_i;
  logic signed [11:0] stage3_product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_carrier   <= stage2_carrier;
      stage3_phase     <= stage2_phase;
      stage3_restart   <= stage2_restart;
      stage3_square_i  <= stage2_i * stage2_i;
      stage3_square_q  <= stage2_q * stage2_q;
      stage3_product_i <= stage2_i * stage2_previous_i;
      stage3_product_q <= stage2_q * stage2_previous_q;
    end
  end

  // ==========================================================================
  // Cycle 3: power and correlation
  // ==========================================================================

  logic               stage4_valid;
  logic [4:0]         stage4_carrier;
  logic               stage4_phase;
  logic               stage4_restart;
  logic signed [12:0] stage4_power;
  logic signed [12:0] stage4_correlation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_carrier     <= stage3_carrier;
      stage4_phase       <= stage3_phase;
      stage4_restart     <= stage3_restart;
      stage4_power       <= 13'(stage3_square_i) + 13'(stage3_square_q);
      stage4_correlation <= 13'(stage3_product_i) + 13'(stage3_product_q);
    end
  end

  // ==========================================================================
  // Cycle 4: sign (-1)^k
  // ==========================================================================

  logic signed [12:0] signed_power;
  logic signed [12:0] signed_correlation;

  assign signed_power       = stage4_phase ? -stage4_power : stage4_power;
  assign signed_correlation = stage4_phase ? -stage4_correlation : stage4_correlation;

  logic                        stage5_valid;
  logic [4:0]                  stage5_carrier;
  logic                        stage5_restart;
  logic signed [TERM_BITS-1:0] stage5_term_i;
  logic signed [TERM_BITS-1:0] stage5_term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_carrier <= stage4_carrier;
      stage5_restart <= stage4_restart;
      stage5_term_i  <= signed_power;
      stage5_term_q  <= signed_correlation;
    end
  end

  // ==========================================================================
  // Cycle 5: macro read, addressed by the stage 5 registers
  // ==========================================================================

  logic                        stage6_valid;
  logic [4:0]                  stage6_carrier;
  logic                        stage6_restart;
  logic signed [TERM_BITS-1:0] stage6_term_i;
  logic signed [TERM_BITS-1:0] stage6_term_q;
  logic                        stage6_forward;
  logic [2*STAT_BITS-1:0]      stage6_forward_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  // A slot jump can bring the next sample of a carrier 1 to 3 cycles after
  // the last, so its read misses that sample's write. The word is then taken
  // from the write registers in cycle 5, 6 or 7, the latest one winning.
  logic write_matches_read;

  assign write_matches_read = stat_valid && (stat_carrier == stage5_carrier);

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_carrier <= stage5_carrier;
      stage6_restart <= stage5_restart;
      stage6_term_i  <= stage5_term_i;
      stage6_term_q  <= stage5_term_q;
      stage6_forward <= write_matches_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid && write_matches_read) begin
      stage6_forward_word <= {stat_q, stat_i};
    end
  end

  // ==========================================================================
  // Cycle 6: read data register
  // ==========================================================================

  logic [2*STAT_BITS-1:0]      read_word;
  logic                        stage7_valid;
  logic [4:0]                  stage7_carrier;
  logic                        stage7_restart;
  logic signed [TERM_BITS-1:0] stage7_term_i;
  logic signed [TERM_BITS-1:0] stage7_term_q;
  logic signed [STAT_BITS-1:0] stage7_sum_i;
  logic signed [STAT_BITS-1:0] stage7_sum_q;
  logic                        stage7_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  logic                   write_matches_data;
  logic [2*STAT_BITS-1:0] stored_word;

  assign write_matches_data = stat_valid && (stat_carrier == stage6_carrier);

  always_comb begin
    if (write_matches_data) begin
      stored_word = {stat_q, stat_i};
    end else if (stage6_forward) begin
      stored_word = stage6_forward_word;
    end else begin
      stored_word = read_word;
    end
  end

  // Read data is X after a cycle without a read
  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      stage7_carrier <= stage6_carrier;
      stage7_restart <= stage6_restart;
      stage7_term_i  <= stage6_term_i;
      stage7_term_q  <= stage6_term_q;
      stage7_sum_i   <= stored_word[STAT_BITS-1:0];
      stage7_sum_q   <= stored_word[2*STAT_BITS-1:STAT_BITS];
      stage7_forward <= stage7_valid && (stage7_carrier == stage6_carrier);
    end
  end

  // ==========================================================================
  // Cycle 7: leaky update
  // ==========================================================================

  // Terms take 4 fraction bits, so that the leak keeps some precision
  logic signed [STAT_BITS-1:0] scaled_term_i;
  logic signed [STAT_BITS-1:0] scaled_term_q;

  assign scaled_term_i = STAT_BITS'(stage7_term_i) <<< TERM_SHIFT;
  assign scaled_term_q = STAT_BITS'(stage7_term_q) <<< TERM_SHIFT;

  // Stored sum, or the new sum of the sample one cycle ahead
  logic signed [STAT_BITS-1:0] sum_i;
  logic signed [STAT_BITS-1:0] sum_q;

  assign sum_i = stage7_forward ? stat_i : stage7_sum_i;
  assign sum_q = stage7_forward ? stat_q : stage7_sum_q;

  // Each sum stays within 2^21 + 63, so neither add can overflow 23 bits
  logic signed [STAT_BITS-1:0] next_sum_i;
  logic signed [STAT_BITS-1:0] next_sum_q;

  always_comb begin
    if (stage7_restart) begin
      next_sum_i = scaled_term_i;
      next_sum_q = scaled_term_q;
    end else begin
      next_sum_i = sum_i + scaled_term_i - (sum_i >>> LEAK_SHIFT);
      next_sum_q = sum_q + scaled_term_q - (sum_q >>> LEAK_SHIFT);
    end
  end

  // ==========================================================================
  // Stage 8: statistic and write registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= stage7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage7_valid) begin
      stat_carrier <= stage7_carrier;
      stat_i       <= next_sum_i;
      stat_q       <= next_sum_q;
    end
  end

  // Read in cycle 5 and written in cycle 8
  rf_1r1w_32x46 u_state (
    .clk           (clk),
    .read_enable   (stage5_valid),
    .read_address  (stage5_carrier),
    .read_data     (read_word),
    .write_enable  (stat_valid),
    .write_address (stat_carrier),
    .write_data    ({stat_q, stat_i})
  );

endmodule
