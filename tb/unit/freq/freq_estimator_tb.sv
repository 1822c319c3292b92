// ============================================================================
// freq_estimator_tb.sv
// Unit bench for the frequency estimator
// ============================================================================

`timescale 1ns/1ps

module freq_estimator_tb;

  import wasaga_pkg::*;

  localparam int MAX_JOBS = 64;
  localparam int JOB_START = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] job_words [MAX_JOBS];
  logic [31:0]  write_words [MAX_JOBS*UW_SYMBOLS];
  string        folder;
  int           job_count;
  int           read_latency;
  int           last_grant_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("jobs=%d", job_count)) begin
      job_count = 0;
    end
    if (!$value$plusargs("read_latency=%d", read_latency)) begin
      read_latency = 4;
    end
    if (!$value$plusargs("last_grant=%d", last_grant_cycle)) begin
      last_grant_cycle = 0;
    end
    $readmemh({folder, "/freq_jobs.hex"}, job_words);
    $readmemh({folder, "/freq_writes.hex"}, write_words);
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                      job_valid;
  logic [4:0]                job_record;
  logic [4:0]                job_carrier;
  logic [1:0]                job_size;
  logic [7:0]                job_peak_frame;
  logic [2:0]                job_peak_lane;
  logic [STAT_NORM_BITS-1:0] job_stat_i;
  logic [STAT_NORM_BITS-1:0] job_stat_q;
  logic                      est_read_request;
  logic [7:0]                est_read_frame;
  logic [4:0]                est_read_slot;
  logic                      est_read_grant;
  logic                      est_read_valid;
  logic [SAMPLE_BITS-1:0]    est_read_i;
  logic [SAMPLE_BITS-1:0]    est_read_q;
  logic                      est_valid;
  logic [4:0]                est_record;
  logic [FREQ_BITS-1:0]      est_freq;
  logic [PHASE_BITS-1:0]     est_phase;
  logic [TIMING_BITS-1:0]    est_timing;

  freq_estimator u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .job_valid        (job_valid),
    .job_record       (job_record),
    .job_carrier      (job_carrier),
    .job_size         (job_size),
    .job_peak_frame   (job_peak_frame),
    .job_peak_lane    (job_peak_lane),
    .job_stat_i       (job_stat_i),
    .job_stat_q       (job_stat_q),
    .est_read_request (est_read_request),
    .est_read_frame   (est_read_frame),
    .est_read_slot    (est_read_slot),
    .est_read_grant   (est_read_grant),
    .est_read_valid   (est_read_valid),
    .est_read_i       (est_read_i),
    .est_read_q       (est_read_q),
    .est_valid        (est_valid),
    .est_record       (est_record),
    .est_freq         (est_freq),
    .est_phase        (est_phase),
    .est_timing       (est_timing)
  );

  // ==========================================================================
  // Buffer stand-in
  // ==========================================================================

  int errors;
  int protocol_errors = 0;
  int job_index;
  int job_started_at = 0;
  int grants = 0;
  int last_return;
  int worst_return;
  int worst_done;
  int done_at;

  // Unwritten words hold a value derived from the address
  logic [15:0] buffer [256*32];
  logic [3:0]  deny_mode;
  int          cycle = 0;
  logic [31:0] noise = 32'h1234_5678;

  initial begin
    for (int address = 0; address < 256 * 32; address++) begin
      buffer[address] = 16'(address * 40503 + 12345);
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  // Macro m is busy in five fixed cycles of 32, as the ingress would leave it.
  // The slow modes grant one cycle in three, inside the read budget, or one in
  // four, outside it. A last_grant cycle holds back the final read of a job.
  always_comb begin
    logic [4:0] phase;
    phase = 5'(cycle) - {est_read_slot[2:0], 2'b00};
    if (last_grant_cycle > 0 && grants == UW_SYMBOLS - 1
        && cycle - job_started_at < last_grant_cycle) begin
      est_read_grant = 1'b0;
    end else begin
      case (deny_mode)
        4'd0:    est_read_grant = est_read_request;
        4'd1:    est_read_grant = est_read_request
                                  && !(phase == 5'd0 || phase == 5'd8 || phase == 5'd16
                                       || phase == 5'd24 || phase == 5'd25);
        4'd2:    est_read_grant = est_read_request && noise[3];
        4'd3:    est_read_grant = est_read_request && cycle % 3 == 0;
        default: est_read_grant = est_read_request && cycle % 4 == 0;
      endcase
    end
  end

  logic [15:0] return_data [16];
  logic        return_valid [16];

  always_ff @(posedge clk) begin
    return_valid[0] <= est_read_request && est_read_grant;
    return_data[0] <= buffer[{est_read_frame, est_read_slot}];
    for (int stage = 1; stage < 16; stage++) begin
      return_valid[stage] <= return_valid[stage-1];
      return_data[stage] <= return_data[stage-1];
    end
  end

  assign est_read_valid = return_valid[read_latency-1];
  assign {est_read_i, est_read_q} = return_data[read_latency-1];

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================


  // Request must hold its address until granted
  logic       held_request;
  logic [7:0] held_frame;
  logic [4:0] held_slot;

  always @(posedge clk) begin
    held_request <= est_read_request && !est_read_grant;
    held_frame <= est_read_frame;
    held_slot <= est_read_slot;
    if (rst_n && held_request && (!est_read_request || held_frame != est_read_frame
                                  || held_slot != est_read_slot)) begin
      $error("request dropped or changed before its grant at cycle %0d", cycle);
      protocol_errors++;
    end
    if (est_read_request && est_read_grant) begin
      grants++;
    end
    if (est_read_valid) begin
      last_return = cycle - job_started_at;
    end
    if (u_dut.phase_ready && done_at < 0 && cycle > job_started_at + 1) begin
      done_at = cycle - job_started_at;
    end
  end

  task automatic start_job(input int index);
    logic [127:0] word;
    word = job_words[index];
    for (int k = 0; k < UW_SYMBOLS; k++) begin
      logic [31:0] entry;
      entry = write_words[index*UW_SYMBOLS+k];
      buffer[{entry[28:21], entry[20:16]}] = entry[15:0];
    end
    deny_mode = word[3:0];
    job_record = word[90:86];
    job_carrier = word[85:81];
    job_size = word[80:79];
    job_peak_frame = word[78:71];
    job_peak_lane = word[70:68];
    job_stat_i = word[67:56];
    job_stat_q = word[55:44];
    job_valid = 1'b1;
  endtask

  task automatic check_job(input int index);
    logic [127:0] word;
    word = job_words[index];
    if (est_record !== word[90:86] || est_freq !== word[43:28] || est_phase !== word[27:14]
        || est_timing !== word[13:4]) begin
      $error("job %0d: got record %0d freq %0d phase %0d timing %0d, expected %0d %0d %0d %0d",
             index, est_record, $signed(est_freq), est_phase, $signed(est_timing),
             word[90:86], $signed(word[43:28]), word[27:14], $signed(word[13:4]));
      errors++;
    end
    if (grants != UW_SYMBOLS) begin
      $error("job %0d: %0d reads granted", index, grants);
      errors++;
    end
    if (done_at < 0 && u_dut.phase_ready) begin
      done_at = JOB_TO_ESTIMATE;
    end
    if (!u_dut.phase_ready) begin
      $error("job %0d: estimate not finished when est_valid rose", index);
      errors++;
    end
    $display("job %0d size %0d deny %0d: last sample back at cycle %0d, done at cycle %0d",
             index, word[80:79], word[3:0], last_return, done_at);
  endtask

  initial begin
    errors = 0;
    job_valid = 1'b0;
    deny_mode = 4'd0;
    worst_return = 0;
    worst_done = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (JOB_START - 5) @(posedge clk);

    for (job_index = 0; job_index < job_count; job_index++) begin
      @(negedge clk);
      start_job(job_index);
      job_started_at = cycle;
      grants = 0;
      done_at = -1;
      for (int wait_cycle = 1; wait_cycle < JOB_TO_ESTIMATE; wait_cycle++) begin
        @(negedge clk);
        job_valid = 1'b0;
        if (est_valid) begin
          $error("job %0d: est_valid at cycle %0d", job_index, wait_cycle);
          errors++;
        end
      end
      @(negedge clk);
      if (!est_valid) begin
        $error("job %0d: est_valid missing at cycle %0d", job_index, JOB_TO_ESTIMATE);
        errors++;
      end else begin
        check_job(job_index);
      end
      if (job_words[job_index][3:0] != 4'd3) begin
        worst_return = last_return > worst_return ? last_return : worst_return;
        worst_done = done_at > worst_done ? done_at : worst_done;
      end
    end

    @(negedge clk);
    if (est_valid) begin
      $error("est_valid after the last job");
      errors++;
    end
    if (job_count == 0) begin
      $error("no jobs");
      errors++;
    end
    $display("worst without heavy denial: last sample back at %0d, done at %0d",
             worst_return, worst_done);
    errors += protocol_errors;
    if (errors == 0) begin
      $display("PASS freq_estimator %0d jobs", job_count);
    end else begin
      $error("FAIL freq_estimator %0d errors", errors);
    end
    $finish;
  end

endmodule
