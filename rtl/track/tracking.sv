// ============================================================================
// tracking.sv
// Carrier phase loop and equalizer per symbol
// ============================================================================

module tracking
  import wasaga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Configuration
  input  logic [3:0]             loop_kp_shift,
  input  logic [3:0]             loop_ki_shift,
  input  logic [3:0]             lms_mu_shift,

  // Interpolated symbols
  input  logic                   symbol_valid,
  input  logic [4:0]             symbol_carrier,
  input  logic [1:0]             symbol_size,
  input  logic [4:0]             symbol_record,
  input  logic [LEN_BITS-1:0]    symbol_index,
  input  logic                   symbol_last,
  input  logic [SYMBOL_BITS-1:0] symbol_i,
  input  logic [SYMBOL_BITS-1:0] symbol_q,

  // Burst record port A
  output logic [4:0]             record_a_index,
  input  logic [63:0]            record_a_data,

  // Tracked symbols
  output logic                   tracked_valid,
  output logic [4:0]             tracked_carrier,
  output logic [4:0]             tracked_record,
  output logic                   tracked_data,
  output logic                   tracked_first,
  output logic                   tracked_last,
  output logic [SYMBOL_BITS-1:0] tracked_i,
  output logic [SYMBOL_BITS-1:0] tracked_q
);

  // Loop updates follow the actual symbol spacing, so the size is not needed
  logic unused_size;
  assign unused_size = ^symbol_size;

  localparam int TAP_BITS  = 20 * EQ_TAPS;
  localparam int LINE_BITS = 16 * (EQ_TAPS - 1);

  // ==========================================================================
  // Stage valid bits and clock gates
  // ==========================================================================

  // Stage k holds the symbol that entered k cycles ago, and gated[k] clocks
  // the registers loaded at the end of cycle k
  logic [14:1] stage_valid;
  logic [13:0] load;
  logic [13:0] gated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[13:1], symbol_valid};
    end
  end

  assign load = {stage_valid[13:1], symbol_valid};

  for (genvar k = 0; k < 14; k++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[k] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated[k])
    );
  end

  // ==========================================================================
  // Symbol control
  // ==========================================================================

  typedef struct packed {
    logic [4:0] carrier;
    logic [4:0] record;
    logic       first;
    logic       data;
    logic       first_data;
    logic       last;
    logic       training;
    logic       training_negative_i;
    logic       training_negative_q;
  } front_t;

  typedef struct packed {
    logic [4:0] carrier;
    logic       first;
  } back_t;

  function automatic logic [1:0] training_signs(logic [LEN_BITS-1:0] index);
    logic [1:0] signs;
    signs = 2'b00;
    for (int k = 0; k < UW_SYMBOLS; k++) begin
      if (index == LEN_BITS'(k)) begin
        signs = UW_PATTERN[2*k +: 2];
      end
    end
    return signs;
  endfunction

  front_t      entry;
  logic [1:0]  entry_signs;
  logic [31:0] carrier_data;

  assign entry_signs = training_signs(symbol_index);

  assign entry.carrier             = symbol_carrier;
  assign entry.record              = symbol_record;
  assign entry.first               = (symbol_index == '0);
  assign entry.data                = (symbol_index >= LEN_BITS'(UW_SYMBOLS));
  assign entry.first_data          = entry.data && !carrier_data[symbol_carrier];
  assign entry.last                = symbol_last;
  assign entry.training            = (symbol_index < LEN_BITS'(UW_SYMBOLS));
  assign entry.training_negative_i = entry_signs[1];
  assign entry.training_negative_q = entry_signs[0];

  // The interpolator can lose symbol 24, so a burst's first data symbol is
  // the one that follows a UW symbol of its carrier, whatever its number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_data <= '0;
    end else if (symbol_valid) begin
      carrier_data[symbol_carrier] <= entry.data;
    end
  end

  // Stages 1 to 10 carry everything up to the tracked outputs
  for (genvar k = 1; k <= 10; k++) begin : g_front
    front_t control;

    if (k == 1) begin : g_entry
      always_ff @(posedge gated[0]) begin
        control <= entry;
      end
    end else begin : g_later
      always_ff @(posedge gated[k-1]) begin
        control <= g_front[k-1].control;
      end
    end
  end

  for (genvar k = 11; k <= 13; k++) begin : g_back
    back_t control;

    if (k == 11) begin : g_entry
      always_ff @(posedge gated[10]) begin
        control <= '{carrier: g_front[10].control.carrier, first: g_front[10].control.first};
      end
    end else begin : g_later
      always_ff @(posedge gated[k-1]) begin
        control <= g_back[k-1].control;
      end
    end
  end

  logic [4:0] write_carrier;

  always_ff @(posedge gated[13]) begin
    write_carrier <= g_back[13].control.carrier;
  end

  // Carrier and first flag of every stage, for the compares below
  logic [13:1][4:0] stage_carrier;
  logic [13:1]      stage_first;

  for (genvar k = 1; k <= 13; k++) begin : g_tag
    if (k <= 10) begin : g_front_tag
      assign stage_carrier[k] = g_front[k].control.carrier;
      assign stage_first[k]   = g_front[k].control.first;
    end else begin : g_back_tag
      assign stage_carrier[k] = g_back[k].control.carrier;
      assign stage_first[k]   = g_back[k].control.first;
    end
  end

  // Samples to the derotator
  for (genvar k = 1; k <= 5; k++) begin : g_sample
    logic [SYMBOL_BITS-1:0] sample_i;
    logic [SYMBOL_BITS-1:0] sample_q;

    if (k == 1) begin : g_entry
      always_ff @(posedge gated[0]) begin
        sample_i <= symbol_i;
        sample_q <= symbol_q;
      end
    end else begin : g_later
      always_ff @(posedge gated[k-1]) begin
        sample_i <= g_sample[k-1].sample_i;
        sample_q <= g_sample[k-1].sample_q;
      end
    end
  end

  // ==========================================================================
  // Burst start from the record header
  // ==========================================================================

  assign record_a_index = g_front[1].control.record;

  logic [PHASE_BITS-1:0] header_phase;
  logic [FREQ_BITS-1:0]  header_freq;
  logic [8:0]            second_angle;
  logic                  unused_header;

  // Only the phase and frequency fields start the loop
  assign unused_header = ^record_a_data[63:HDR_PHASE_LSB+PHASE_BITS];

  always_ff @(posedge gated[2]) begin
    if (g_front[2].control.first) begin
      header_phase <= record_a_data[HDR_PHASE_LSB +: PHASE_BITS];
      header_freq  <= record_a_data[HDR_FREQ_LSB +: FREQ_BITS];
    end
  end

  // Rotation of symbol 1 until the update of symbol 0 lands
  always_ff @(posedge gated[3]) begin
    if (g_front[3].control.first) begin
      second_angle <= 9'((header_phase + header_freq[15:2] + 14'(header_freq[1])) >> 5);
    end
  end

  // One table serves both lookups, which are never in adjacent cycles
  logic       second_lookup;
  logic [8:0] entry_angle;
  logic [7:0] entry_cosine;
  logic [7:0] entry_sine;
  logic [7:0] first_cosine;
  logic [7:0] first_sine;
  logic [7:0] second_cosine;
  logic [7:0] second_sine;

  assign second_lookup = stage_valid[4] && g_front[4].control.first;
  assign entry_angle  = second_lookup ? second_angle : header_phase[13:5];

  sincos_table u_entry_table (
    .angle  (entry_angle),
    .cosine (entry_cosine),
    .sine   (entry_sine)
  );

  always_ff @(posedge gated[3]) begin
    if (g_front[3].control.first) begin
      first_cosine <= entry_cosine;
      first_sine   <= entry_sine;
    end
  end

  always_ff @(posedge gated[4]) begin
    if (g_front[4].control.first) begin
      second_cosine <= entry_cosine;
      second_sine   <= entry_sine;
    end
  end

  // ==========================================================================
  // Loop registers per carrier
  // ==========================================================================

  logic [7:0]            loop_cosine     [CARRIERS];
  logic [7:0]            loop_sine       [CARRIERS];
  logic [PHASE_BITS-1:0] loop_phase      [CARRIERS];
  logic [17:0]           loop_integrator [CARRIERS];

  logic                  phase_entry_write;
  logic                  phase_loop_write;
  logic                  rotation_entry_write;
  logic                  rotation_loop_write;
  logic [PHASE_BITS-1:0] accumulator_next;
  logic [17:0]           integrator_next;
  logic [7:0]            cosine_next;
  logic [7:0]            sine_next;

  assign phase_entry_write    = stage_valid[4] && g_front[4].control.first;
  assign phase_loop_write     = stage_valid[13];
  assign rotation_entry_write = stage_valid[5] && g_front[5].control.first;
  assign rotation_loop_write  = stage_valid[14];

  // A burst start wins a clash, which only an early restart can cause
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (phase_entry_write && (g_front[4].control.carrier == 5'(c))) begin
        loop_phase[c]      <= header_phase;
        loop_integrator[c] <= {header_freq, 2'b00};
      end else if (phase_loop_write && (g_back[13].control.carrier == 5'(c))) begin
        loop_phase[c]      <= accumulator_next;
        loop_integrator[c] <= integrator_next;
      end

      if (rotation_entry_write && (g_front[5].control.carrier == 5'(c))) begin
        loop_cosine[c] <= second_cosine;
        loop_sine[c]   <= second_sine;
      end else if (rotation_loop_write && (write_carrier == 5'(c))) begin
        loop_cosine[c] <= cosine_next;
        loop_sine[c]   <= sine_next;
      end
    end
  end

  // Rotation read on entry
  logic [7:0] rotation_cosine;
  logic [7:0] rotation_sine;

  always_ff @(posedge gated[4]) begin
    if (g_front[4].control.first) begin
      rotation_cosine <= first_cosine;
      rotation_sine   <= first_sine;
    end else begin
      rotation_cosine <= loop_cosine[g_front[4].control.carrier];
      rotation_sine   <= loop_sine[g_front[4].control.carrier];
    end
  end

  // Phase and integrator read, bypassing the write two cycles ahead
  logic                  bypass;
  logic [PHASE_BITS-1:0] phase_read;
  logic [17:0]           integrator_read;

  assign bypass = stage_valid[13] && (g_back[13].control.carrier == g_back[11].control.carrier);

  assign phase_read      = bypass ? accumulator_next : loop_phase[g_back[11].control.carrier];
  assign integrator_read = bypass ? integrator_next : loop_integrator[g_back[11].control.carrier];

  // ==========================================================================
  // Derotator
  // ==========================================================================

  logic [7:0] derotated_i;
  logic [7:0] derotated_q;

  derotator u_derotator (
    .product_clock (gated[5]),
    .result_clock  (gated[6]),
    .symbol_i      (g_sample[5].sample_i),
    .symbol_q      (g_sample[5].sample_q),
    .cosine        (rotation_cosine),
    .sine          (rotation_sine),
    .derotated_i   (derotated_i),
    .derotated_q   (derotated_q)
  );

  // ==========================================================================
  // Equalizer state macros
  // ==========================================================================

  // Tap k in macro k mod 3 and delay-line entry k in macro 3 + k mod 2, so
  // that all five macros hold state at every EQ_TAPS from 3 to 5
  function automatic int tap_offset(int k);
    return 46 * (k % 3) + 20 * (k / 3);
  endfunction

  function automatic int line_offset(int k);
    return 46 * (k % 2) + 16 * (k / 2);
  endfunction

  logic [137:0] tap_read_word;
  logic [91:0]  line_read_word;
  logic [137:0] tap_write_word;
  logic [91:0]  line_write_word;

  logic [TAP_BITS-1:0]  tap_read_flat;
  logic [LINE_BITS-1:0] line_read_flat;
  logic [TAP_BITS-1:0]  tap_write_flat;
  logic [LINE_BITS-1:0] line_write_flat;
  logic [137:0]         tap_unused;
  logic [91:0]          line_unused;

  logic                      tap_write_enable;
  logic [4:0]                tap_write_carrier;
  logic [EQ_TAPS-1:0][9:0]   tap_write_i;
  logic [EQ_TAPS-1:0][9:0]   tap_write_q;
  logic                      line_write_enable;
  logic [4:0]                line_write_carrier;
  logic [EQ_TAPS-2:0][7:0]   line_write_i;
  logic [EQ_TAPS-2:0][7:0]   line_write_q;

  // Macro inputs come straight from registers for hold
  logic                      state_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read <= 1'b0;
    end else begin
      state_read <= stage_valid[4] && !g_front[4].control.first;
    end
  end

  always_comb begin
    tap_write_word  = '0;
    line_write_word = '0;
    tap_unused      = tap_read_word;
    line_unused     = line_read_word;
    for (int k = 0; k < EQ_TAPS; k++) begin
      tap_write_flat[20*k +: 20]          = {tap_write_q[k], tap_write_i[k]};
      tap_write_word[tap_offset(k) +: 20] = {tap_write_q[k], tap_write_i[k]};
      tap_read_flat[20*k +: 20]           = tap_read_word[tap_offset(k) +: 20];
      tap_unused[tap_offset(k) +: 20]     = '0;
    end
    for (int k = 0; k < EQ_TAPS - 1; k++) begin
      line_write_flat[16*k +: 16]           = {line_write_q[k], line_write_i[k]};
      line_write_word[line_offset(k) +: 16] = {line_write_q[k], line_write_i[k]};
      line_read_flat[16*k +: 16]            = line_read_word[line_offset(k) +: 16];
      line_unused[line_offset(k) +: 16]     = '0;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_tap_macro
    rf_1r1w_32x46 u_macro (
      .clk           (clk),
      .read_enable   (state_read),
      .read_address  (g_front[5].control.carrier),
      .read_data     (tap_read_word[46*m +: 46]),
      .write_enable  (tap_write_enable),
      .write_address (tap_write_carrier),
      .write_data    (tap_write_word[46*m +: 46])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_line_macro
    rf_1r1w_32x46 u_macro (
      .clk           (clk),
      .read_enable   (state_read),
      .read_address  (g_front[5].control.carrier),
      .read_data     (line_read_word[46*m +: 46]),
      .write_enable  (line_write_enable),
      .write_address (line_write_carrier),
      .write_data    (line_write_word[46*m +: 46])
    );
  end

  // ==========================================================================
  // State read registers
  // ==========================================================================

  logic tap_write_enable_held;
  logic line_write_enable_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write_enable_held  <= 1'b0;
      line_write_enable_held <= 1'b0;
    end else begin
      tap_write_enable_held  <= tap_write_enable;
      line_write_enable_held <= line_write_enable;
    end
  end

  // A write in the read cycle or the one after is missed by the macro but
  // still sits in the write registers
  logic tap_missed;
  logic line_missed;

  assign tap_missed  = (tap_write_enable || tap_write_enable_held)
                    && (tap_write_carrier == stage_carrier[6]);
  assign line_missed = (line_write_enable || line_write_enable_held)
                    && (line_write_carrier == stage_carrier[6]);

  logic state_clock;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    ((stage_valid[6] && !g_front[6].control.first) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clock)
  );

  // The forward mux is the only logic between macro and register
  logic [TAP_BITS-1:0]  tap_state;
  logic [LINE_BITS-1:0] line_state;

  logic unused_read;
  assign unused_read = ^{tap_unused, line_unused};

  always_ff @(posedge state_clock) begin
    tap_state  <= tap_missed ? tap_write_flat : tap_read_flat;
    line_state <= line_missed ? line_write_flat : line_read_flat;
  end

  // Symbol 0 of this burst still in flight means the stored taps are older
  logic pending_start;

  always_comb begin
    pending_start = 1'b0;
    for (int k = 8; k <= 13; k++) begin
      if (stage_valid[k] && stage_first[k] && (stage_carrier[k] == stage_carrier[6])) begin
        pending_start = 1'b1;
      end
    end
  end

  logic initial_taps;

  always_ff @(posedge gated[6]) begin
    initial_taps <= g_front[6].control.first || pending_start;
  end

  // ==========================================================================
  // Equalizer and write-back
  // ==========================================================================

  logic [EQ_TAPS-1:0][9:0] tap_i;
  logic [EQ_TAPS-1:0][9:0] tap_q;
  logic [EQ_TAPS-1:0][7:0] sample_i;
  logic [EQ_TAPS-1:0][7:0] sample_q;

  // Unit reference tap 0, zero delay line at a burst start
  always_comb begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (initial_taps) begin
        tap_i[k] = (k == 0) ? 10'd256 : 10'd0;
        tap_q[k] = 10'd0;
      end else begin
        tap_i[k] = tap_state[20*k +: 10];
        tap_q[k] = tap_state[20*k+10 +: 10];
      end
    end

    sample_i[0] = derotated_i;
    sample_q[0] = derotated_q;
    for (int k = 1; k < EQ_TAPS; k++) begin
      if (g_front[7].control.first) begin
        sample_i[k] = 8'd0;
        sample_q[k] = 8'd0;
      end else begin
        sample_i[k] = line_state[16*(k-1) +: 8];
        sample_q[k] = line_state[16*(k-1)+8 +: 8];
      end
    end
  end

  logic [SYMBOL_BITS-1:0] equalized_i;
  logic [SYMBOL_BITS-1:0] equalized_q;

  equalizer u_equalizer (
    .product_clock (gated[7]),
    .tree_clock    (gated[8]),
    .result_clock  (gated[9]),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .equalized_i   (equalized_i),
    .equalized_q   (equalized_q)
  );

  logic [7:0]  error_i;
  logic [7:0]  error_q;
  logic [11:0] phase_error;

  slicer u_slicer (
    .clock               (gated[10]),
    .equalized_i         (equalized_i),
    .equalized_q         (equalized_q),
    .training            (g_front[10].control.training),
    .training_negative_i (g_front[10].control.training_negative_i),
    .training_negative_q (g_front[10].control.training_negative_q),
    .error_i             (error_i),
    .error_q             (error_q),
    .phase_error         (phase_error)
  );

  state_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage_clock        (gated[13:7]),
    .stage_carrier      (stage_carrier[13:7]),
    .line_valid         (stage_valid[7]),
    .tap_valid          (stage_valid[13]),
    .mu_shift           (lms_mu_shift),
    .tap_i              (tap_i),
    .tap_q              (tap_q),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .error_i            (error_i),
    .error_q            (error_q),
    .tap_write_enable   (tap_write_enable),
    .tap_write_carrier  (tap_write_carrier),
    .tap_write_i        (tap_write_i),
    .tap_write_q        (tap_write_q),
    .line_write_enable  (line_write_enable),
    .line_write_carrier (line_write_carrier),
    .line_write_i       (line_write_i),
    .line_write_q       (line_write_q)
  );

  // ==========================================================================
  // Phase loop
  // ==========================================================================

  logic [13:0] proportional;
  logic [14:0] frequency;

  loop_filter u_loop_filter (
    .filter_clock    (gated[11]),
    .update_clock    (gated[12]),
    .kp_shift        (loop_kp_shift),
    .ki_shift        (loop_ki_shift),
    .phase_error     (phase_error),
    .integrator_read (integrator_read),
    .proportional    (proportional),
    .frequency       (frequency),
    .integrator_next (integrator_next)
  );

  nco u_nco (
    .read_clock       (gated[11]),
    .accumulate_clock (gated[12]),
    .table_clock      (gated[13]),
    .accumulator_read (phase_read),
    .proportional     (proportional),
    .frequency        (frequency),
    .accumulator_next (accumulator_next),
    .cosine_next      (cosine_next),
    .sine_next        (sine_next)
  );

  // ==========================================================================
  // Tracked symbols
  // ==========================================================================

  assign tracked_valid   = stage_valid[10];
  assign tracked_carrier = g_front[10].control.carrier;
  assign tracked_record  = g_front[10].control.record;
  assign tracked_data    = g_front[10].control.data;
  assign tracked_first   = g_front[10].control.first_data;
  assign tracked_last    = g_front[10].control.last;
  assign tracked_i       = equalized_i;
  assign tracked_q       = equalized_q;

endmodule
