// ============================================================================
// track_state_check.sv
// Delay line, taps and burst fields of each symbol
// ============================================================================

module track_state_check
  import wasaga_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          symbol_valid,
  input logic [4:0]                    symbol_carrier,
  input logic [4:0]                    symbol_record,
  input logic [LEN_BITS-1:0]           symbol_index,
  input logic                          symbol_last,
  input logic [14:1]                   stage_valid,
  input logic [7:0]                    derotated_i,
  input logic [7:0]                    derotated_q,
  input logic [EQ_TAPS-1:0][7:0]       sample_i,
  input logic [EQ_TAPS-1:0][7:0]       sample_q,
  input logic [EQ_TAPS-1:0][9:0]       tap_i,
  input logic [EQ_TAPS-1:0][9:0]       tap_q,
  input logic                          tap_write_enable,
  input logic [4:0]                    tap_write_carrier,
  input logic [EQ_TAPS-1:0][9:0]       tap_write_i,
  input logic [EQ_TAPS-1:0][9:0]       tap_write_q,
  input logic                          tracked_valid,
  input logic [4:0]                    tracked_carrier,
  input logic [4:0]                    tracked_record,
  input logic                          tracked_data,
  input logic                          tracked_first,
  input logic                          tracked_last
);

  // Equalizer stage, tracked outputs and tap write, in cycles after entry
  localparam int FILTER_STAGE = 7;
  localparam int OUTPUT_STAGE = 10;
  localparam int WRITE_STAGE  = 14;
  localparam int TAPS_VISIBLE = 8;
  localparam int RING         = 16;

  typedef logic [EQ_TAPS-1:0][9:0] taps_t;
  typedef logic [EQ_TAPS-2:0][7:0] line_t;

  // ==========================================================================
  // Symbols entered, from the input ports alone
  // ==========================================================================

  typedef struct {
    bit                  valid;
    logic [4:0]          carrier;
    logic [4:0]          record;
    logic [LEN_BITS-1:0] index;
    logic                first_data;
    logic                last;
    int                  burst;
  } entry_t;

  entry_t entries [RING];
  int     cycle;
  int     burst_count;
  int     burst_of [CARRIERS];
  bit     in_data [CARRIERS];
  bit     armed;

  // Delay line and newest merge write per carrier, as seen by the checker
  line_t line_i       [CARRIERS];
  line_t line_q       [CARRIERS];
  int    line_count   [CARRIERS];
  int    line_burst   [CARRIERS];
  taps_t written_i    [CARRIERS];
  taps_t written_q    [CARRIERS];
  int    line_at      [CARRIERS];
  int    written_at   [CARRIERS];
  int    written_burst [CARRIERS];

  // Counts for the summary
  int errors;
  int evaluated;
  int filtered;
  int trained;
  int restarted;
  int outputs;
  int writes;
  int line_forwarded;
  int taps_forwarded;

  taps_t initial_i;
  taps_t initial_q;

  always_comb begin
    initial_i    = '0;
    initial_q    = '0;
    initial_i[0] = 10'd256;
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic entry_t back(int stages);
    return entries[(cycle - stages + RING) % RING];
  endfunction

  initial begin
    cycle       = 0;
    burst_count = 0;
    armed       = 1'b0;
    errors      = 0;
    evaluated   = 0;
    filtered    = 0;
    trained     = 0;
    restarted   = 0;
    outputs     = 0;
    writes      = 0;
    line_forwarded = 0;
    taps_forwarded = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      burst_of[c]      = -1;
      in_data[c]       = 1'b0;
      line_burst[c]    = -1;
      line_count[c]    = 0;
      line_at[c]       = 0;
      written_burst[c] = -1;
      written_at[c]    = 0;
    end
    for (int k = 0; k < RING; k++) begin
      entries[k].valid = 1'b0;
    end
  end

  // Values are taken at the falling edge, when the cycle has settled
  always @(negedge clk) begin
    entry_t filter;
    entry_t output_symbol;
    entry_t writer;
    taps_t  expected_i;
    taps_t  expected_q;
    logic [7:0] want_i;
    logic [7:0] want_q;
    bit     older;

    if (armed) begin

      // Equalizer inputs
      filter = back(FILTER_STAGE);
      evaluated++;
      assert (stage_valid[FILTER_STAGE] === filter.valid)
        else fail($sformatf("stage %0d valid %b, expected %b", FILTER_STAGE,
                            stage_valid[FILTER_STAGE], filter.valid));

      if (filter.valid) begin
        filtered++;
        if (filter.index == '0) begin
          line_count[filter.carrier] = 0;
          line_burst[filter.carrier] = filter.burst;
        end
        if (line_burst[filter.carrier] != filter.burst) begin
          fail($sformatf("c%0d symbol %0d of a burst whose start was not seen",
                         filter.carrier, filter.index));
        end

        evaluated++;
        assert ((sample_i[0] === derotated_i) && (sample_q[0] === derotated_q))
          else fail($sformatf("c%0d symbol %0d: x0 %h %h, derotator %h %h", filter.carrier,
                              filter.index, sample_i[0], sample_q[0], derotated_i, derotated_q));

        for (int k = 1; k < EQ_TAPS; k++) begin
          want_i = (line_count[filter.carrier] >= k) ? line_i[filter.carrier][k-1] : 8'd0;
          want_q = (line_count[filter.carrier] >= k) ? line_q[filter.carrier][k-1] : 8'd0;
          evaluated++;
          assert ((sample_i[k] === want_i) && (sample_q[k] === want_q))
            else fail($sformatf("c%0d symbol %0d: delay line entry %0d %h %h, expected %h %h",
                                filter.carrier, filter.index, k - 1, sample_i[k], sample_q[k],
                                want_i, want_q));
        end

        // Taps of the newest merge of this burst at least TAPS_VISIBLE cycles
        // ahead, else the initial taps
        if ((written_burst[filter.carrier] == filter.burst)
            && (cycle - FILTER_STAGE - written_at[filter.carrier] >= TAPS_VISIBLE)) begin
          expected_i = written_i[filter.carrier];
          expected_q = written_q[filter.carrier];
          trained++;
          if (cycle - FILTER_STAGE - written_at[filter.carrier] <= TAPS_VISIBLE + 1) begin
            taps_forwarded++;
          end
        end else begin
          expected_i = initial_i;
          expected_q = initial_q;
          older = (filter.index != '0) && (written_burst[filter.carrier] >= 0)
               && (written_burst[filter.carrier] != filter.burst)
               && ((written_i[filter.carrier] != initial_i) || (written_q[filter.carrier] != initial_q));
          if (older) begin
            restarted++;
          end
        end
        evaluated++;
        assert ((tap_i === expected_i) && (tap_q === expected_q))
          else fail($sformatf("c%0d r%0d symbol %0d: taps %h %h, expected %h %h", filter.carrier,
                              filter.record, filter.index, tap_i, tap_q, expected_i, expected_q));

        // Shift the checker's own line with this symbol's derotator output
        for (int k = EQ_TAPS - 2; k > 0; k--) begin
          line_i[filter.carrier][k] = line_i[filter.carrier][k-1];
          line_q[filter.carrier][k] = line_q[filter.carrier][k-1];
        end
        line_i[filter.carrier][0] = derotated_i;
        line_q[filter.carrier][0] = derotated_q;
        line_count[filter.carrier]++;
        if ((filter.index != '0) && (cycle - FILTER_STAGE - line_at[filter.carrier] <= 3)) begin
          line_forwarded++;
        end
        line_at[filter.carrier] = cycle - FILTER_STAGE;
      end

      // Burst fields on the tracked outputs
      output_symbol = back(OUTPUT_STAGE);
      evaluated++;
      assert (tracked_valid === output_symbol.valid)
        else fail($sformatf("tracked_valid %b, expected %b", tracked_valid, output_symbol.valid));
      if (output_symbol.valid) begin
        outputs++;
        evaluated++;
        assert ((tracked_carrier === output_symbol.carrier)
                && (tracked_record === output_symbol.record)
                && (tracked_data === (output_symbol.index >= LEN_BITS'(UW_SYMBOLS)))
                && (tracked_first === output_symbol.first_data)
                && (tracked_last === output_symbol.last))
          else fail($sformatf("tracked c%0d r%0d %b%b%b, expected c%0d r%0d symbol %0d last %b",
                              tracked_carrier, tracked_record, tracked_data, tracked_first,
                              tracked_last, output_symbol.carrier, output_symbol.record,
                              output_symbol.index, output_symbol.last));
      end

      // Merge write, taken after the compares because it is seen from the next cycle on
      writer = back(WRITE_STAGE);
      evaluated++;
      assert (tap_write_enable === writer.valid)
        else fail($sformatf("tap write enable %b, expected %b", tap_write_enable, writer.valid));
      if (writer.valid && (tap_write_enable === 1'b1)) begin
        writes++;
        evaluated++;
        assert (tap_write_carrier === writer.carrier)
          else fail($sformatf("tap write to c%0d, expected c%0d", tap_write_carrier, writer.carrier));
        written_i[writer.carrier]     = tap_write_i;
        written_q[writer.carrier]     = tap_write_q;
        written_at[writer.carrier]    = cycle - WRITE_STAGE;
        written_burst[writer.carrier] = writer.burst;
      end
    end

    // Entry of this cycle, dropped with everything in flight by a reset
    if (!rst_n) begin
      for (int k = 0; k < RING; k++) begin
        entries[k].valid = 1'b0;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        in_data[c] = 1'b0;
      end
      armed = 1'b1;
    end else begin
      entries[cycle % RING].valid = (symbol_valid === 1'b1);
      if (symbol_valid === 1'b1) begin
        if (symbol_index == '0) begin
          burst_count++;
          burst_of[symbol_carrier] = burst_count;
        end
        entries[cycle % RING].carrier = symbol_carrier;
        entries[cycle % RING].record  = symbol_record;
        entries[cycle % RING].index   = symbol_index;
        entries[cycle % RING].last    = symbol_last;
        entries[cycle % RING].burst   = burst_of[symbol_carrier];

        // A burst's first data symbol follows a UW symbol of its carrier
        entries[cycle % RING].first_data = (symbol_index >= LEN_BITS'(UW_SYMBOLS))
                                           && !in_data[symbol_carrier];
        in_data[symbol_carrier] = (symbol_index >= LEN_BITS'(UW_SYMBOLS));
      end
    end
    cycle++;
  end

endmodule

bind tracking track_state_check u_state_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .symbol_valid      (symbol_valid),
  .symbol_carrier    (symbol_carrier),
  .symbol_record     (symbol_record),
  .symbol_index      (symbol_index),
  .symbol_last       (symbol_last),
  .stage_valid       (stage_valid),
  .derotated_i       (derotated_i),
  .derotated_q       (derotated_q),
  .sample_i          (sample_i),
  .sample_q          (sample_q),
  .tap_i             (tap_i),
  .tap_q             (tap_q),
  .tap_write_enable  (tap_write_enable),
  .tap_write_carrier (tap_write_carrier),
  .tap_write_i       (tap_write_i),
  .tap_write_q       (tap_write_q),
  .tracked_valid     (tracked_valid),
  .tracked_carrier   (tracked_carrier),
  .tracked_record    (tracked_record),
  .tracked_data      (tracked_data),
  .tracked_first     (tracked_first),
  .tracked_last      (tracked_last)
);
