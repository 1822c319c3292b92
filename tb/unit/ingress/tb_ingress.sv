// ============================================================================
// tb_ingress.sv
// Ingress unit bench against the cycle model vectors
// ============================================================================

module tb_ingress;

  import wasaga_pkg::*;

  localparam int INPUT_BITS  = 696;
  localparam int OUTPUT_BITS = 436;
  localparam int MAX_CYCLES  = 30000;
  localparam int MAX_REPORTS = 20;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [INPUT_BITS-1:0]  stimulus [MAX_CYCLES];
  logic [OUTPUT_BITS-1:0] expected [MAX_CYCLES];
  logic [OUTPUT_BITS-1:0] mask     [MAX_CYCLES];
  string                  directory;
  int                     cycles;
  int                     handle;
  int                     scanned;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                          clk;
  logic                          rst_n;
  logic                          chn_valid;
  logic [7:0]                    chn_i;
  logic [7:0]                    chn_q;
  logic [4:0]                    chn_slot;
  logic [CARRIERS-1:0]           map_enable;
  logic [CARRIERS*2-1:0]         map_size;
  logic [CARRIERS*LEN_BITS-1:0]  map_length;
  logic [CARRIERS*GEN_BITS-1:0]  map_generation;
  logic                          tick;
  logic [4:0]                    tick_slot;
  logic [7:0]                    tick_frame;
  logic                          live_valid;
  logic [4:0]                    live_carrier;
  logic [1:0]                    live_size;
  logic [2:0]                    live_lane;
  logic                          live_phase;
  logic                          live_first;
  logic [7:0]                    live_i;
  logic [7:0]                    live_q;
  logic                          detect_valid;
  logic [4:0]                    detect_carrier;
  logic                          detect_phase;
  logic [7:0]                    detect_frame;
  logic [2:0]                    detect_lane;
  logic [METRIC_BITS-1:0]        detect_metric;
  logic                          stat_valid;
  logic [4:0]                    stat_carrier;
  logic [STAT_BITS-1:0]          stat_i;
  logic [STAT_BITS-1:0]          stat_q;
  logic                          job_valid;
  logic [4:0]                    job_record;
  logic [4:0]                    job_carrier;
  logic [1:0]                    job_size;
  logic [7:0]                    job_peak_frame;
  logic [2:0]                    job_peak_lane;
  logic [STAT_NORM_BITS-1:0]     job_stat_i;
  logic [STAT_NORM_BITS-1:0]     job_stat_q;
  logic                          est_read_request;
  logic [7:0]                    est_read_frame;
  logic [4:0]                    est_read_slot;
  logic                          est_read_grant;
  logic                          est_read_valid;
  logic [7:0]                    est_read_i;
  logic [7:0]                    est_read_q;
  logic                          est_valid;
  logic [4:0]                    est_record;
  logic [FREQ_BITS-1:0]          est_freq;
  logic [PHASE_BITS-1:0]         est_phase;
  logic [TIMING_BITS-1:0]        est_timing;
  logic                          replay_valid;
  logic [4:0]                    replay_carrier;
  logic [1:0]                    replay_size;
  logic [4:0]                    replay_record;
  logic                          replay_first;
  logic                          replay_last;
  logic                          replay_abort;
  logic [7:0]                    replay_i;
  logic [7:0]                    replay_q;
  logic [TIMING_BITS-1:0]        replay_timing;
  logic [LEN_BITS-1:0]           replay_length;
  logic [4:0]                    record_a_index;
  logic [63:0]                   record_a_data;
  logic [4:0]                    record_b_index;
  logic [63:0]                   record_b_data;
  logic                          record_free;
  logic [4:0]                    record_free_index;
  logic [CARRIERS-1:0]           carrier_busy;
  logic [CARRIERS-1:0]           detect_hold;
  logic [15:0]                   count_detect;
  logic [15:0]                   count_drop_record;
  logic [15:0]                   count_drop_age;
  logic [15:0]                   count_drop_config;
  logic [15:0]                   count_slot_jump;

  ingress u_ingress (.*);

  // ==========================================================================
  // Ports as vectors, in the field order of the generator, padded at the top
  // ==========================================================================

  logic [INPUT_BITS-3:0]  drive;
  logic [OUTPUT_BITS-1:0] observed;

  assign {rst_n, chn_valid, chn_i, chn_q, chn_slot,
          map_enable, map_size, map_length, map_generation,
          detect_valid, detect_carrier, detect_phase, detect_frame, detect_lane,
          detect_metric,
          stat_valid, stat_carrier, stat_i, stat_q,
          est_read_request, est_read_frame, est_read_slot,
          est_valid, est_record, est_freq, est_phase, est_timing,
          record_a_index, record_b_index, record_free, record_free_index}
         = drive;

  assign observed = {3'b000,
                     tick, tick_slot, tick_frame,
                     live_valid, live_carrier, live_size, live_lane, live_phase,
                     live_first, live_i, live_q,
                     job_valid, job_record, job_carrier, job_size, job_peak_frame,
                     job_peak_lane, job_stat_i, job_stat_q,
                     est_read_grant, est_read_valid, est_read_i, est_read_q,
                     replay_valid, replay_carrier, replay_size, replay_record,
                     replay_first, replay_last, replay_abort, replay_i, replay_q,
                     replay_timing, replay_length,
                     record_a_data, record_b_data,
                     carrier_busy, detect_hold,
                     count_detect, count_drop_record, count_drop_age,
                     count_drop_config, count_slot_jump};

  // ==========================================================================
  // Run
  // ==========================================================================

  int passed;
  int failed;

  initial begin
    clk    = 1'b0;
    drive  = '0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    handle  = $fopen({directory, "/cycles.txt"}, "r");
    scanned = $fscanf(handle, "%d", cycles);
    $fclose(handle);
    if (scanned != 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "bad cycle count in %s", directory);
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/mask.hex"}, mask);

    // Inputs change after each edge; outputs are checked before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive = stimulus[cycle][INPUT_BITS-3:0];
      #4;
      if (((observed ^ expected[cycle]) & mask[cycle]) !== '0) begin
        failed++;
        if (failed <= MAX_REPORTS) begin
          $display("cycle %0d mismatch", cycle);
          $display("  observed %h", observed & mask[cycle]);
          $display("  expected %h", expected[cycle] & mask[cycle]);
        end
      end else begin
        passed++;
      end
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d cycles differ from the model", failed);
    end
    $finish;
  end

endmodule
