// ============================================================================
// freq_estimator.sv
// Burst frequency, phase and timing estimator
// ============================================================================

module freq_estimator
  import wasaga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Estimate jobs
  input  logic                      job_valid,
  input  logic [4:0]                job_record,
  input  logic [4:0]                job_carrier,
  input  logic [1:0]                job_size,
  input  logic [7:0]                job_peak_frame,
  input  logic [2:0]                job_peak_lane,
  input  logic [STAT_NORM_BITS-1:0] job_stat_i,
  input  logic [STAT_NORM_BITS-1:0] job_stat_q,

  // Burst buffer reads
  output logic                      est_read_request,
  output logic [7:0]                est_read_frame,
  output logic [4:0]                est_read_slot,
  input  logic                      est_read_grant,
  input  logic                      est_read_valid,
  input  logic [SAMPLE_BITS-1:0]    est_read_i,
  input  logic [SAMPLE_BITS-1:0]    est_read_q,

  // Estimates
  output logic                      est_valid,
  output logic [4:0]                est_record,
  output logic [FREQ_BITS-1:0]      est_freq,
  output logic [PHASE_BITS-1:0]     est_phase,
  output logic [TIMING_BITS-1:0]    est_timing
);

  localparam int LAGS = 8;
  localparam logic [7:0] LAST_JOB_CYCLE = 8'(JOB_TO_ESTIMATE - 1);

  localparam logic [1:0] SOURCE_TIMING = 2'd0;
  localparam logic [1:0] SOURCE_LAG    = 2'd1;
  localparam logic [1:0] SOURCE_SUM    = 2'd2;

  // Quadrant q of UW symbol k, the symbol lying at pi/4 + q pi/2
  function automatic logic [1:0] uw_quadrant(input logic [4:0] index);
    logic [63:0] pattern;
    logic [1:0]  signs;
    pattern = {16'h0000, UW_PATTERN};
    signs = pattern[2*index +: 2];
    case (signs)
      2'b00:   return 2'd0;
      2'b10:   return 2'd1;
      2'b11:   return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Lag weights times 2**14
  function automatic logic [11:0] lag_weight(input logic [2:0] lag_index);
    case (lag_index)
      3'd0:    return 12'd3135;
      3'd1:    return 12'd2795;
      3'd2:    return 12'd2469;
      3'd3:    return 12'd2159;
      3'd4:    return 12'd1863;
      3'd5:    return 12'd1582;
      3'd6:    return 12'd1316;
      default: return 12'd1065;
    endcase
  endfunction

  // Signed 8 x 8 product as nine rows, the last row correcting the sign row
  function automatic logic [8:0][17:0] product_rows(
    input logic [7:0] multiplier,
    input logic [7:0] multiplicand
  );
    logic [8:0][17:0] rows;
    logic [17:0]      extended;
    extended = {{10{multiplicand[7]}}, multiplicand};
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      rows[bit_index] = multiplier[bit_index] ? (extended << bit_index) : 18'd0;
    end
    rows[7] = multiplier[7] ? (~extended << 7) : 18'd0;
    rows[8] = {10'd0, multiplier[7], 7'd0};
    return rows;
  endfunction

  // ==========================================================================
  // Job control
  // ==========================================================================

  logic       job_active;
  logic [7:0] job_cycle;
  logic [4:0] carrier;
  logic [1:0] size;
  logic [7:0] peak_frame;
  logic [2:0] peak_lane;
  logic       peak_phase;
  logic       read_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_cycle <= '0;
      est_valid <= 1'b0;
      read_start <= 1'b0;
    end else begin
      est_valid <= job_active && job_cycle == LAST_JOB_CYCLE;
      read_start <= job_valid;
      if (job_valid) begin
        job_active <= 1'b1;
        job_cycle <= 8'd1;
      end else if (job_active) begin
        job_cycle <= job_cycle + 8'd1;
        if (job_cycle == LAST_JOB_CYCLE) begin
          job_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      est_record <= job_record;
      carrier <= job_carrier;
      size <= job_size;
      peak_frame <= job_peak_frame;
      peak_lane <= job_peak_lane;
      peak_phase <= job_size == 2'd0 ? job_peak_frame[0] : job_peak_lane[0];
    end
  end

  // ==========================================================================
  // Buffer read requests
  // ==========================================================================

  // Carrier sample index n = frame * k + lane, kept modulo 256 * k
  logic [10:0] first_position;
  logic [10:0] read_position;
  logic [10:0] request_position;
  logic [4:0]  requests_granted;
  logic [2:0]  lane_mask;
  logic [2:0]  request_lane;

  assign first_position = (11'(peak_frame) << size) + 11'(peak_lane) - 11'd46;
  assign request_position = read_start ? first_position : read_position;

  always_comb begin
    case (size)
      2'd0:    lane_mask = 3'd0;
      2'd1:    lane_mask = 3'd1;
      2'd2:    lane_mask = 3'd3;
      default: lane_mask = 3'd7;
    endcase
  end

  assign request_lane = request_position[2:0] & lane_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_read_request <= 1'b0;
      requests_granted <= '0;
    end else if (job_valid) begin
      est_read_request <= 1'b0;
      requests_granted <= '0;
    end else if (read_start || (est_read_request && est_read_grant)) begin
      if (!read_start) begin
        requests_granted <= requests_granted + 5'd1;
      end
      est_read_request <= read_start || requests_granted != 5'(UW_SYMBOLS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_start || (est_read_request && est_read_grant)) begin
      est_read_frame <= 8'(request_position >> size);
      est_read_slot <= carrier | (5'(request_lane) << (3'd5 - 3'(size)));
      read_position <= request_position + 11'd2;
    end
  end

  // ==========================================================================
  // Returned samples
  // ==========================================================================

  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [4:0]  sample_index;
  logic [4:0]  samples_returned;
  logic [4:0]  samples_stored;
  logic [15:0] uw_store [UW_SYMBOLS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      samples_returned <= '0;
      samples_stored <= '0;
    end else if (job_valid) begin
      sample_valid <= 1'b0;
      samples_returned <= '0;
      samples_stored <= '0;
    end else begin
      sample_valid <= est_read_valid && job_active && samples_returned != 5'(UW_SYMBOLS);
      if (est_read_valid && job_active && samples_returned != 5'(UW_SYMBOLS)) begin
        samples_returned <= samples_returned + 5'd1;
      end
      if (sample_valid) begin
        samples_stored <= samples_stored + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_read_valid) begin
      sample_i <= est_read_i;
      sample_q <= est_read_q;
      sample_index <= samples_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      uw_store[sample_index] <= {sample_i, sample_q};
    end
  end

  // Sum of the stripped UW samples
  logic        sum_enable;
  logic        sum_clk;
  logic [1:0]  sample_quadrant;
  logic [7:0]  sum_term_i;
  logic [7:0]  sum_term_q;
  logic        sum_negate_i;
  logic        sum_negate_q;
  logic [12:0] sum_i;
  logic [12:0] sum_q;

  assign sum_enable = sample_valid || job_valid || !rst_n;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  assign sample_quadrant = uw_quadrant(sample_index);
  assign sum_term_i = sample_quadrant[0] ? sample_q : sample_i;
  assign sum_term_q = sample_quadrant[0] ? sample_i : sample_q;
  assign sum_negate_i = sample_quadrant[1];
  assign sum_negate_q = sample_quadrant[0] ^ sample_quadrant[1];

  always_ff @(posedge sum_clk) begin
    if (!rst_n || job_valid) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i + ({{5{sum_term_i[7]}}, sum_term_i} ^ {13{sum_negate_i}}) + 13'(sum_negate_i);
      sum_q <= sum_q + ({{5{sum_term_q[7]}}, sum_term_q} ^ {13{sum_negate_q}}) + 13'(sum_negate_q);
    end
  end

  // ==========================================================================
  // Lag products, lag-major order
  // ==========================================================================

  logic [3:0] lag;
  logic [4:0] newer_symbol;
  logic       issue;

  assign issue = job_active && lag <= 4'(LAGS) && samples_stored > newer_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= 4'(LAGS + 1);
      newer_symbol <= '0;
    end else if (job_valid) begin
      lag <= 4'd1;
      newer_symbol <= 5'd1;
    end else if (issue) begin
      if (newer_symbol == 5'(UW_SYMBOLS - 1)) begin
        lag <= lag + 4'd1;
        newer_symbol <= 5'(lag) + 5'd1;
      end else begin
        newer_symbol <= newer_symbol + 5'd1;
      end
    end
  end

  // Issue
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [4:0] issue_new;
  logic [4:0] issue_old;
  logic [1:0] issue_turns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue && !job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_first <= newer_symbol == 5'(lag);
      issue_last <= newer_symbol == 5'(UW_SYMBOLS - 1);
      issue_new <= newer_symbol;
      issue_old <= newer_symbol - 5'(lag);
      issue_turns <= uw_quadrant(newer_symbol) - uw_quadrant(newer_symbol - 5'(lag));
    end
  end

  // Operand fetch
  logic       fetch_valid;
  logic       fetch_first;
  logic       fetch_last;
  logic [1:0] fetch_turns;
  logic [7:0] new_i;
  logic [7:0] new_q;
  logic [7:0] old_i;
  logic [7:0] old_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid && !job_valid;
    end
  end

  logic [15:0] new_word;
  logic [15:0] old_word;

  always_comb begin
    new_word = '0;
    old_word = '0;
    for (int entry = 0; entry < UW_SYMBOLS; entry++) begin
      if (issue_new == 5'(entry)) begin
        new_word = uw_store[entry];
      end
      if (issue_old == 5'(entry)) begin
        old_word = uw_store[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fetch_first <= issue_first;
      fetch_last <= issue_last;
      fetch_turns <= issue_turns;
      {new_i, new_q} <= new_word;
      {old_i, old_q} <= old_word;
    end
  end

  // Partial products of new * conj(old)
  logic [17:0][17:0] real_rows;
  logic [18:0][17:0] imag_rows;
  logic [17:0]       real_sum;
  logic [17:0]       real_carry;
  logic [17:0]       imag_sum;
  logic [17:0]       imag_carry;

  // The subtracted product uses ~old_q = -old_q - 1 and adds new_i back
  assign real_rows = {product_rows(new_i, old_i), product_rows(new_q, old_q)};
  assign imag_rows = {product_rows(new_q, old_i), product_rows(new_i, ~old_q),
                      {{10{new_i[7]}}, new_i}};

  carry_save_tree #(
    .ROWS  (18),
    .WIDTH (18)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  carry_save_tree #(
    .ROWS  (19),
    .WIDTH (18)
  ) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [1:0]  partial_turns;
  logic [17:0] partial_real_sum;
  logic [17:0] partial_real_carry;
  logic [17:0] partial_imag_sum;
  logic [17:0] partial_imag_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= fetch_valid && !job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      partial_first <= fetch_first;
      partial_last <= fetch_last;
      partial_turns <= fetch_turns;
      partial_real_sum <= real_sum;
      partial_real_carry <= real_carry;
      partial_imag_sum <= imag_sum;
      partial_imag_carry <= imag_carry;
    end
  end

  // Final adders and the UW rotation, negation finished in the accumulator
  logic [17:0] product_real;
  logic [17:0] product_imag;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [17:0] term_real;
  logic [17:0] term_imag;
  logic        term_negate_real;
  logic        term_negate_imag;

  assign product_real = partial_real_sum + partial_real_carry;
  assign product_imag = partial_imag_sum + partial_imag_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid && !job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      term_first <= partial_first;
      term_last <= partial_last;
      term_negate_real <= partial_turns[1];
      term_negate_imag <= partial_turns[0] ^ partial_turns[1];
      term_real <= (partial_turns[0] ? product_imag : product_real) ^ {18{partial_turns[1]}};
      term_imag <= (partial_turns[0] ? product_real : product_imag)
                   ^ {18{partial_turns[0] ^ partial_turns[1]}};
    end
  end

  // Lag accumulators
  logic        correlation_enable;
  logic        correlation_clk;
  logic [20:0] correlation_real;
  logic [20:0] correlation_imag;
  logic        correlation_done;

  assign correlation_enable = term_valid || !rst_n;

  clock_gate u_correlation_gate (
    .clk       (clk),
    .enable    (correlation_enable),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  always_ff @(posedge correlation_clk) begin
    if (!rst_n) begin
      correlation_real <= '0;
      correlation_imag <= '0;
    end else begin
      correlation_real <= (term_first ? 21'd0 : correlation_real)
                          + {{3{term_real[17]}}, term_real} + 21'(term_negate_real);
      correlation_imag <= (term_first ? 21'd0 : correlation_imag)
                          + {{3{term_imag[17]}}, term_imag} + 21'(term_negate_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= term_valid && term_last && !job_valid;
    end
  end

  // ==========================================================================
  // Angles
  // ==========================================================================

  logic        cordic_start;
  logic [22:0] cordic_x;
  logic [22:0] cordic_y;
  logic        cordic_done;
  logic [17:0] cordic_angle;
  logic [1:0]  cordic_source;
  logic [3:0]  lags_measured;
  logic        sum_start;

  // The sum follows the eighth lag angle into the CORDIC
  assign sum_start = cordic_done && cordic_source == SOURCE_LAG
                     && lags_measured == 4'(LAGS - 1);
  assign cordic_start = job_valid || correlation_done || sum_start;

  always_comb begin
    if (job_valid) begin
      cordic_x = {{2{job_stat_i[11]}}, job_stat_i, 9'd0};
      cordic_y = {{2{job_stat_q[11]}}, job_stat_q, 9'd0};
    end else if (correlation_done) begin
      cordic_x = {{2{correlation_real[20]}}, correlation_real};
      cordic_y = {{2{correlation_imag[20]}}, correlation_imag};
    end else begin
      cordic_x = {{2{sum_i[12]}}, sum_i, 8'd0};
      cordic_y = {{2{sum_q[12]}}, sum_q, 8'd0};
    end
  end

  freq_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (cordic_start),
    .start_x (cordic_x),
    .start_y (cordic_y),
    .done    (cordic_done),
    .angle   (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (job_valid) begin
      cordic_source <= SOURCE_TIMING;
    end else if (correlation_done) begin
      cordic_source <= SOURCE_LAG;
    end else if (sum_start) begin
      cordic_source <= SOURCE_SUM;
    end
  end

  // Symbol centres modulo two samples from the statistic angle
  logic [8:0] timing_rounded;
  logic [8:0] timing_offset;

  assign timing_rounded = 9'((cordic_angle + 18'd256) >> 9);
  assign timing_offset = 9'd0 - timing_rounded - {peak_phase, 8'd0};

  always_ff @(posedge clk) begin
    if (cordic_done && cordic_source == SOURCE_TIMING) begin
      est_timing <= {timing_offset[8], timing_offset};
    end
  end

  // ==========================================================================
  // Weighted phase differences
  // ==========================================================================

  logic [17:0] previous_angle;
  logic [17:0] angle_difference;
  logic        lag_measured;
  logic [29:0] weight_operand;
  logic [11:0] weight_bits;
  logic        weight_enable;
  logic        weight_clk;
  logic [32:0] weighted_sum;

  assign lag_measured = cordic_done && cordic_source == SOURCE_LAG;
  assign angle_difference = cordic_angle - previous_angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lags_measured <= '0;
      weight_bits <= '0;
    end else if (job_valid) begin
      lags_measured <= '0;
      weight_bits <= '0;
    end else if (lag_measured) begin
      lags_measured <= lags_measured + 4'd1;
      weight_bits <= lag_weight(lags_measured[2:0]);
    end else begin
      weight_bits <= weight_bits >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      previous_angle <= '0;
    end else if (lag_measured) begin
      previous_angle <= cordic_angle;
    end
  end

  always_ff @(posedge clk) begin
    if (lag_measured) begin
      weight_operand <= {{12{angle_difference[17]}}, angle_difference};
    end else begin
      weight_operand <= weight_operand << 1;
    end
  end

  assign weight_enable = weight_bits[0] || job_valid || !rst_n;

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_enable),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!rst_n || job_valid) begin
      weighted_sum <= '0;
    end else begin
      weighted_sum <= weighted_sum + {{3{weight_operand[29]}}, weight_operand};
    end
  end

  // ==========================================================================
  // Frequency and phase
  // ==========================================================================

  logic        freq_ready;
  logic        phase_scaled;
  logic        sum_ready;
  logic        phase_ready;
  logic [16:0] freq_rounded;
  logic [17:0] freq_extended;
  logic [17:0] freq_times_46;
  logic [13:0] phase_rounded;

  assign freq_rounded = 17'((weighted_sum + 33'd32768) >> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq_ready <= 1'b0;
      phase_scaled <= 1'b0;
      sum_ready <= 1'b0;
      phase_ready <= 1'b0;
    end else if (job_valid) begin
      freq_ready <= 1'b0;
      phase_scaled <= 1'b0;
      sum_ready <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      if (lags_measured == 4'(LAGS) && weight_bits == '0) begin
        freq_ready <= 1'b1;
      end
      if (freq_ready) begin
        phase_scaled <= 1'b1;
      end
      if (cordic_done && cordic_source == SOURCE_SUM) begin
        sum_ready <= 1'b1;
      end
      if (phase_scaled && sum_ready) begin
        phase_ready <= 1'b1;
      end
    end
  end

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (lags_measured == 4'(LAGS) && weight_bits == '0 && !freq_ready) begin
      if (freq_rounded[16] && !freq_rounded[15]) begin
        est_freq <= 16'h8000;
      end else if (!freq_rounded[16] && freq_rounded[15]) begin
        est_freq <= 16'h7FFF;
      end else begin
        est_freq <= freq_rounded[15:0];
      end
    end
  end

  // Refer the mean phase back to UW symbol 0 and remove the pi/4 of the strip
  assign freq_extended = {{2{est_freq[15]}}, est_freq};

  always_ff @(posedge clk) begin
    if (freq_ready && !phase_scaled) begin
      freq_times_46 <= (freq_extended << 5) + (freq_extended << 3)
                       + (freq_extended << 2) + (freq_extended << 1);
    end
  end

  assign phase_rounded = 14'((cordic_angle - freq_times_46 - 18'h08000 + 18'd8) >> 4);

  always_ff @(posedge clk) begin
    if (phase_scaled && sum_ready && !phase_ready) begin
      est_phase <= phase_rounded;
    end
  end

endmodule
