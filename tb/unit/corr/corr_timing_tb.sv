// ============================================================================
// corr_timing_tb.sv
// Unit bench of the correlator and timing statistic
// ============================================================================

module corr_timing_tb;
  import wasaga_pkg::*;

  localparam int DEPTH       = 65536;
  localparam int REPORT_MAX  = 20;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [167:0] vectors [DEPTH];
  logic [167:0] vector;

  // Inputs
  logic                   live_valid;
  logic [4:0]             live_carrier;
  logic [1:0]             live_size;
  logic [2:0]             live_lane;
  logic                   live_phase;
  logic                   live_first;
  logic [7:0]             live_frame;
  logic [SAMPLE_BITS-1:0] live_i;
  logic [SAMPLE_BITS-1:0] live_q;
  logic [CARRIERS-1:0]    carrier_busy;
  logic [METRIC_BITS-1:0] detect_threshold;

  assign rst_n            = vector[165];
  assign live_valid       = vector[164];
  assign live_carrier     = vector[163:159];
  assign live_size        = vector[158:157];
  assign live_lane        = vector[156:154];
  assign live_phase       = vector[153];
  assign live_first       = vector[152];
  assign live_frame       = vector[151:144];
  assign live_i           = vector[143:136];
  assign live_q           = vector[135:128];
  assign carrier_busy     = vector[127:96];
  assign detect_threshold = vector[95:83];

  // Expected outputs
  logic                   expect_detect;
  logic [29:0]            expect_detect_fields;
  logic                   expect_stat;
  logic [50:0]            expect_stat_fields;


  // ==========================================================================
  // Units
  // ==========================================================================

  logic                   detect_valid;
  logic [4:0]             detect_carrier;
  logic                   detect_phase;
  logic [7:0]             detect_frame;
  logic [2:0]             detect_lane;
  logic [METRIC_BITS-1:0] detect_metric;
  logic                   stat_valid;
  logic [4:0]             stat_carrier;
  logic [STAT_BITS-1:0]   stat_i;
  logic [STAT_BITS-1:0]   stat_q;

  uw_correlator u_corr (
    .clk              (clk),
    .rst_n            (rst_n),
    .detect_threshold (detect_threshold),
    .detect_hold      (carrier_busy),
    .live_valid       (live_valid),
    .live_carrier     (live_carrier),
    .live_size        (live_size),
    .live_lane        (live_lane),
    .live_phase       (live_phase),
    .live_first       (live_first),
    .live_frame       (live_frame),
    .live_i           (live_i),
    .live_q           (live_q),
    .detect_valid     (detect_valid),
    .detect_carrier   (detect_carrier),
    .detect_phase     (detect_phase),
    .detect_frame     (detect_frame),
    .detect_lane      (detect_lane),
    .detect_metric    (detect_metric)
  );

  timing_estimator u_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .live_valid   (live_valid),
    .live_carrier (live_carrier),
    .live_size    (live_size),
    .live_phase   (live_phase),
    .live_first   (live_first),
    .live_i       (live_i),
    .live_q       (live_q),
    .stat_valid   (stat_valid),
    .stat_carrier (stat_carrier),
    .stat_i       (stat_i),
    .stat_q       (stat_q)
  );

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  // Cycle t takes vector t from the falling edge, and the outputs seen then
  // are those registered at the end of cycle t - 1.
  int cycle;
  bit done;
  int detect_count;
  int stat_count;
  int failures;

  task automatic report(input string text);
    failures++;
    if (failures <= REPORT_MAX) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic compare();
    // Detection
    if (cycle > 1 && detect_valid !== expect_detect) begin
      report($sformatf("detect_valid %b, expected %b", detect_valid, expect_detect));
    end else if (expect_detect) begin
      detect_count++;
      if ({detect_carrier, detect_phase, detect_frame, detect_lane, detect_metric}
          !== expect_detect_fields) begin
        report($sformatf("detect %h, expected %h",
                         {detect_carrier, detect_phase, detect_frame, detect_lane, detect_metric},
                         expect_detect_fields));
      end
    end

    // Statistic
    if (cycle > 1 && stat_valid !== expect_stat) begin
      report($sformatf("stat_valid %b, expected %b", stat_valid, expect_stat));
    end else if (expect_stat) begin
      stat_count++;
      if ({stat_carrier, stat_i, stat_q} !== expect_stat_fields) begin
        report($sformatf("stat %h, expected %h", {stat_carrier, stat_i, stat_q},
                         expect_stat_fields));
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    $readmemh(path, vectors);
    vector       = '0;
    cycle        = 0;
    done         = 1'b0;
    detect_count = 0;
    stat_count   = 0;
    failures     = 0;

    while (!done) begin
      @(negedge clk);
      vector               = vectors[cycle];
      expect_detect        = vector[82];
      expect_detect_fields = vector[81:52];
      expect_stat          = vector[51];
      expect_stat_fields   = vector[50:0];
      if (vector[166]) begin
        done = 1'b1;
      end else if (vector[167] !== 1'b0) begin
        report("malformed vector");
        done = 1'b1;
      end else begin
        compare();
        cycle++;
        if (cycle == DEPTH) begin
          report("vectors end without a stop line");
          done = 1'b1;
        end
      end
    end

    $display("corr_timing_tb: cycles %0d, detections %0d, statistics %0d", cycle,
             detect_count, stat_count);
    if (detect_count == 0 || stat_count == 0) begin
      report("nothing was compared");
    end
    $display("corr_timing_tb: %0d passed, %0d failed", detect_count + stat_count - failures,
             failures);
    if (failures != 0) begin
      $error("corr_timing_tb: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
