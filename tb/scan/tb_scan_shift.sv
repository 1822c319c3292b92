// ============================================================================
// tb_scan_shift.sv
// Shift test of every scan chain in a netlist
// ============================================================================

module tb_scan_shift;

  `include "chains.svh"

  localparam real PERIOD = 5.0;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  // The first half fills the longest chain with 0011, the second with zeros
  // and one walking one, placed per chain so that swapped chains differ
  localparam int FILL   = longest_chain();
  localparam int SHIFTS = 2 * FILL + 32;

  function automatic logic pattern(int chain, int shift);
    if (shift < FILL) begin
      return 1'((shift + chain) >> 1);
    end
    return shift == FILL + 1 + chain;
  endfunction

  // ==========================================================================
  // Clocks and top level
  // ==========================================================================

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  wasaga_demod u_top (
    .clk_core      (clk),
    .clk_cfg       (clk),
    .clk_fab       (clk),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rst_fab_n     (1'b1),
    .chn_valid     (1'b0),
    .chn_i         (8'h00),
    .chn_q         (8'h00),
    .chn_slot      (5'h00),
    .dec_valid     (),
    .dec_carrier   (),
    .dec_soft_i    (),
    .dec_soft_q    (),
    .dec_first     (),
    .dec_last      (),
    .dec_hdr       (),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (),
    .cfg_awaddr    (12'h000),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (),
    .cfg_wdata     (32'h0000_0000),
    .cfg_wstrb     (4'h0),
    .cfg_bvalid    (),
    .cfg_bready    (1'b0),
    .cfg_bresp     (),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (),
    .cfg_araddr    (12'h000),
    .cfg_rvalid    (),
    .cfg_rready    (1'b0),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .fab_in_valid  (1'b0),
    .fab_in_data   (256'h0),
    .fab_out_valid (),
    .fab_out_data  (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared   [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns   [CHAIN_COUNT];
  int first_bad  [CHAIN_COUNT];
  int last_one   [CHAIN_COUNT];

  // Sampled with the clock low, after the edges of shifts 0 to shift - 1
  task automatic compare(int shift);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic seen;
      logic expected;
      seen = scan_out[chain];
      if ((seen ^ CHAIN_INVERT[chain]) === 1'b1) begin
        last_one[chain] = shift;
      end
      if (shift < CHAIN_LENGTH[chain]) begin
        continue;
      end
      expected = pattern(chain, shift - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain];
      compared[chain]++;
      if ($isunknown(seen)) begin
        unknowns[chain]++;
      end
      if (seen !== expected) begin
        mismatches[chain]++;
        if (first_bad[chain] < 0) begin
          first_bad[chain] = shift;
        end
      end
    end
  endtask

  initial begin
    int failed;
    int bits;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_bad[chain] = -1;
      last_one[chain]  = -1;
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      compare(shift);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      @(negedge clk);
    end
    compare(SHIFTS);

    // ========================================================================
    // Report
    // ========================================================================

    failed = 0;
    bits   = 0;
    $display("%5s %7s %7s %9s %11s %9s %10s", "chain", "length", "invert", "compared", "mismatches",
             "unknowns", "first bad");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d %7d %7d %9d %11d %9d %10d", chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain],
               compared[chain], mismatches[chain], unknowns[chain], first_bad[chain]);
      bits += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < FILL + CHAIN_COUNT + 1) begin
        failed++;
        $error("chain %0d: %0d of %0d bits wrong, walking one last seen after %0d shifts, expected %0d",
               chain, mismatches[chain], compared[chain], last_one[chain],
               CHAIN_LENGTH[chain] + FILL + 1 + chain);
      end
    end

    if (failed != 0) begin
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("PASS scan shift: %0d chains, %0d shifts, %0d bits compared", CHAIN_COUNT, SHIFTS, bits);
    end
    $finish;
  end

endmodule
