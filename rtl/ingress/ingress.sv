// ============================================================================
// ingress.sv
// Input, burst buffer and burst control unit
// ============================================================================

module ingress
  import wasaga_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Channelizer
  input  logic                         chn_valid,
  input  logic [7:0]                   chn_i,
  input  logic [7:0]                   chn_q,
  input  logic [4:0]                   chn_slot,

  // Carrier map
  input  logic [CARRIERS-1:0]          map_enable,
  input  logic [CARRIERS*2-1:0]        map_size,
  input  logic [CARRIERS*LEN_BITS-1:0] map_length,
  input  logic [CARRIERS*GEN_BITS-1:0] map_generation,

  // Slot timing
  output logic                         tick,
  output logic [4:0]                   tick_slot,
  output logic [7:0]                   tick_frame,

  // Live samples
  output logic                         live_valid,
  output logic [4:0]                   live_carrier,
  output logic [1:0]                   live_size,
  output logic [2:0]                   live_lane,
  output logic                         live_phase,
  output logic                         live_first,
  output logic [SAMPLE_BITS-1:0]       live_i,
  output logic [SAMPLE_BITS-1:0]       live_q,

  // Detection and timing statistic
  input  logic                         detect_valid,
  input  logic [4:0]                   detect_carrier,
  input  logic                         detect_phase,
  input  logic [7:0]                   detect_frame,
  input  logic [2:0]                   detect_lane,
  input  logic [METRIC_BITS-1:0]       detect_metric,
  input  logic                         stat_valid,
  input  logic [4:0]                   stat_carrier,
  input  logic [STAT_BITS-1:0]         stat_i,
  input  logic [STAT_BITS-1:0]         stat_q,

  // Estimate jobs
  output logic                         job_valid,
  output logic [4:0]                   job_record,
  output logic [4:0]                   job_carrier,
  output logic [1:0]                   job_size,
  output logic [7:0]                   job_peak_frame,
  output logic [2:0]                   job_peak_lane,
  output logic [STAT_NORM_BITS-1:0]    job_stat_i,
  output logic [STAT_NORM_BITS-1:0]    job_stat_q,

  // Estimator buffer reads
  input  logic                         est_read_request,
  input  logic [7:0]                   est_read_frame,
  input  logic [4:0]                   est_read_slot,
  output logic                         est_read_grant,
  output logic                         est_read_valid,
  output logic [SAMPLE_BITS-1:0]       est_read_i,
  output logic [SAMPLE_BITS-1:0]       est_read_q,

  // Estimates
  input  logic                         est_valid,
  input  logic [4:0]                   est_record,
  input  logic [FREQ_BITS-1:0]         est_freq,
  input  logic [PHASE_BITS-1:0]        est_phase,
  input  logic [TIMING_BITS-1:0]       est_timing,

  // Replay samples
  output logic                         replay_valid,
  output logic [4:0]                   replay_carrier,
  output logic [1:0]                   replay_size,
  output logic [4:0]                   replay_record,
  output logic                         replay_first,
  output logic                         replay_last,
  output logic                         replay_abort,
  output logic [SAMPLE_BITS-1:0]       replay_i,
  output logic [SAMPLE_BITS-1:0]       replay_q,
  output logic [TIMING_BITS-1:0]       replay_timing,
  output logic [LEN_BITS-1:0]          replay_length,

  // Burst record ports
  input  logic [4:0]                   record_a_index,
  output logic [63:0]                  record_a_data,
  input  logic [4:0]                   record_b_index,
  output logic [63:0]                  record_b_data,
  input  logic                         record_free,
  input  logic [4:0]                   record_free_index,

  // Status
  output logic [CARRIERS-1:0]          carrier_busy,
  output logic [CARRIERS-1:0]          detect_hold,
  output logic [15:0]                  count_detect,
  output logic [15:0]                  count_drop_record,
  output logic [15:0]                  count_drop_age,
  output logic [15:0]                  count_drop_config,
  output logic [15:0]                  count_slot_jump
);

  // The peak phase follows from its frame and lane, and the statistic
  // always arrives with the detection of the same sample
  logic unused_inputs;

  assign unused_inputs = ^{detect_phase, stat_valid, stat_carrier};

  // ==========================================================================
  // Input stage and carrier map
  // ==========================================================================

  logic [12:0]          tick_frame_full;
  logic [15:0]          tick_sample;
  logic                 tick_jump;
  logic [8:0]           tick_history;
  logic                 owner_valid;
  logic [4:0]           owner_carrier;
  logic [2:0]           owner_lane;
  logic [CARRIERS-1:0]  replay_active;
  logic [CARRIERS*2-1:0] replay_active_size;

  ingress_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .chn_valid     (chn_valid),
    .chn_i         (chn_i),
    .chn_q         (chn_q),
    .chn_slot      (chn_slot),
    .map_enable    (map_enable),
    .map_size      (map_size),
    .replay_active (replay_active),
    .replay_size   (replay_active_size),
    .tick          (tick),
    .tick_slot     (tick_slot),
    .tick_frame    (tick_frame_full),
    .tick_sample   (tick_sample),
    .tick_jump     (tick_jump),
    .tick_history  (tick_history),
    .live_valid    (live_valid),
    .live_carrier  (live_carrier),
    .live_size     (live_size),
    .live_lane     (live_lane),
    .live_phase    (live_phase),
    .live_first    (live_first),
    .owner_valid   (owner_valid),
    .owner_carrier (owner_carrier),
    .owner_lane    (owner_lane)
  );

  assign tick_frame = tick_frame_full[7:0];
  assign live_i     = tick_sample[15:8];
  assign live_q     = tick_sample[7:0];

  // ==========================================================================
  // Burst buffer
  // ==========================================================================

  logic        replay_read;
  logic [7:0]  replay_read_address;
  logic        replay_select;
  logic [4:0]  replay_select_slot;
  logic [15:0] replay_sample;

  ingress_buffer u_buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tick                (tick),
    .tick_slot           (tick_slot),
    .tick_frame          (tick_frame),
    .tick_sample         (tick_sample),
    .replay_read         (replay_read),
    .replay_read_address (replay_read_address),
    .replay_select       (replay_select),
    .replay_select_slot  (replay_select_slot),
    .replay_sample       (replay_sample),
    .est_read_request    (est_read_request),
    .est_read_frame      (est_read_frame),
    .est_read_slot       (est_read_slot),
    .est_read_grant      (est_read_grant),
    .est_read_valid      (est_read_valid),
    .est_read_i          (est_read_i),
    .est_read_q          (est_read_q)
  );

  assign replay_i = replay_sample[15:8];
  assign replay_q = replay_sample[7:0];

  // ==========================================================================
  // Burst records
  // ==========================================================================

  logic                      any_free;
  logic [4:0]                free_index;
  logic                      allocate;
  logic [4:0]                allocate_carrier;
  logic [7:0]                allocate_frame;
  logic [METRIC_BITS-1:0]    allocate_metric;
  logic [GEN_BITS-1:0]       allocate_generation;
  logic                      stat_write;
  logic [4:0]                stat_index;
  logic [STAT_NORM_BITS-1:0] stat_norm_i;
  logic [STAT_NORM_BITS-1:0] stat_norm_q;
  logic                      estimate_write;
  logic [4:0]                estimate_index;
  logic [FREQ_BITS-1:0]      estimate_freq;
  logic [PHASE_BITS-1:0]     estimate_phase;
  logic [TIMING_BITS-1:0]    estimate_timing;
  logic [RECORDS-1:0]        release_mask;
  logic [RECORDS*5-1:0]      record_carrier;
  logic [RECORDS-1:0]        oldest;
  logic [4:0]                oldest_carrier;
  logic [RECORDS-1:0]        select;
  logic [4:0]                select_index;
  logic [7:0]                select_frame;
  logic [STAT_NORM_BITS-1:0] select_stat_i;
  logic [STAT_NORM_BITS-1:0] select_stat_q;
  logic [4:0]                owner_index;
  logic [4:0]                owner_index_carrier;
  logic [4:0]                timing_index;
  logic [TIMING_BITS-1:0]    timing;

  ingress_records u_records (
    .clk                 (clk),
    .rst_n               (rst_n),
    .any_free            (any_free),
    .free_index          (free_index),
    .allocate            (allocate),
    .allocate_carrier    (allocate_carrier),
    .allocate_frame      (allocate_frame),
    .allocate_metric     (allocate_metric),
    .allocate_generation (allocate_generation),
    .stat_write          (stat_write),
    .stat_index          (stat_index),
    .stat_i              (stat_norm_i),
    .stat_q              (stat_norm_q),
    .estimate_write      (estimate_write),
    .estimate_index      (estimate_index),
    .estimate_freq       (estimate_freq),
    .estimate_phase      (estimate_phase),
    .estimate_timing     (estimate_timing),
    .release_mask        (release_mask),
    .record_free         (record_free),
    .record_free_index   (record_free_index),
    .record_a_index      (record_a_index),
    .record_a_data       (record_a_data),
    .record_b_index      (record_b_index),
    .record_b_data       (record_b_data),
    .select              (select),
    .select_index        (select_index),
    .select_frame        (select_frame),
    .select_stat_i       (select_stat_i),
    .select_stat_q       (select_stat_q),
    .oldest              (oldest),
    .oldest_carrier      (oldest_carrier),
    .record_carrier      (record_carrier),
    .owner_index         (owner_index),
    .owner_carrier       (owner_index_carrier),
    .timing_index        (timing_index),
    .timing              (timing)
  );

  // ==========================================================================
  // Job queue
  // ==========================================================================

  logic               enqueue;
  logic [4:0]         enqueue_record;
  logic               remove;
  logic [4:0]         remove_record;
  logic [RECORDS-1:0] queued;
  logic [7:0]         job_counter;
  logic               issue;
  logic [4:0]         issue_carrier;
  logic [1:0]         issue_size;
  logic [2:0]         issue_lane;

  ingress_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .enqueue        (enqueue),
    .enqueue_record (enqueue_record),
    .remove         (remove),
    .remove_record  (remove_record),
    .job_counter    (job_counter),
    .queued         (queued),
    .oldest         (oldest),
    .select         (select),
    .issue          (issue),
    .issue_record   (select_index),
    .issue_carrier  (issue_carrier),
    .issue_size     (issue_size),
    .issue_frame    (select_frame),
    .issue_lane     (issue_lane),
    .issue_stat_i   (select_stat_i),
    .issue_stat_q   (select_stat_q),
    .job_valid      (job_valid),
    .job_record     (job_record),
    .job_carrier    (job_carrier),
    .job_size       (job_size),
    .job_peak_frame (job_peak_frame),
    .job_peak_lane  (job_peak_lane),
    .job_stat_i     (job_stat_i),
    .job_stat_q     (job_stat_q)
  );

  // ==========================================================================
  // Carrier state and replay
  // ==========================================================================

  logic       event_detect;
  logic       event_drop_record;
  logic       event_drop_age;
  logic [1:0] event_drop_config;

  ingress_carriers u_carriers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .map_enable          (map_enable),
    .map_size            (map_size),
    .map_length          (map_length),
    .map_generation      (map_generation),
    .tick                (tick),
    .tick_slot           (tick_slot),
    .tick_frame          (tick_frame_full),
    .tick_jump           (tick_jump),
    .tick_history        (tick_history),
    .owner_valid         (owner_valid),
    .owner_carrier       (owner_carrier),
    .owner_lane          (owner_lane),
    .live_valid          (live_valid),
    .live_carrier        (live_carrier),
    .live_lane           (live_lane),
    .detect_valid        (detect_valid),
    .detect_carrier      (detect_carrier),
    .detect_frame        (detect_frame),
    .detect_lane         (detect_lane),
    .detect_metric       (detect_metric),
    .stat_i              (stat_i),
    .stat_q              (stat_q),
    .any_free            (any_free),
    .free_index          (free_index),
    .allocate            (allocate),
    .allocate_carrier    (allocate_carrier),
    .allocate_frame      (allocate_frame),
    .allocate_metric     (allocate_metric),
    .allocate_generation (allocate_generation),
    .stat_write          (stat_write),
    .stat_index          (stat_index),
    .stat_norm_i         (stat_norm_i),
    .stat_norm_q         (stat_norm_q),
    .estimate_write      (estimate_write),
    .estimate_index      (estimate_index),
    .estimate_freq       (estimate_freq),
    .estimate_phase      (estimate_phase),
    .estimate_timing     (estimate_timing),
    .release_mask        (release_mask),
    .record_carrier      (record_carrier),
    .owner_index         (owner_index),
    .owner_index_carrier (owner_index_carrier),
    .timing_index        (timing_index),
    .timing              (timing),
    .enqueue             (enqueue),
    .enqueue_record      (enqueue_record),
    .remove              (remove),
    .remove_record       (remove_record),
    .queued              (queued),
    .job_counter         (job_counter),
    .issue               (issue),
    .issue_record        (select_index),
    .oldest_carrier      (oldest_carrier),
    .issue_carrier       (issue_carrier),
    .issue_size          (issue_size),
    .issue_lane          (issue_lane),
    .est_valid           (est_valid),
    .est_record          (est_record),
    .est_freq            (est_freq),
    .est_phase           (est_phase),
    .est_timing          (est_timing),
    .replay_read         (replay_read),
    .replay_read_address (replay_read_address),
    .replay_select       (replay_select),
    .replay_select_slot  (replay_select_slot),
    .replay_valid        (replay_valid),
    .replay_carrier      (replay_carrier),
    .replay_size         (replay_size),
    .replay_record       (replay_record),
    .replay_first        (replay_first),
    .replay_last         (replay_last),
    .replay_abort        (replay_abort),
    .replay_timing       (replay_timing),
    .replay_length       (replay_length),
    .carrier_busy        (carrier_busy),
    .detect_hold         (detect_hold),
    .replay_active       (replay_active),
    .replay_active_size  (replay_active_size),
    .event_detect        (event_detect),
    .event_drop_record   (event_drop_record),
    .event_drop_age      (event_drop_age),
    .event_drop_config   (event_drop_config)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  ingress_counter u_count_detect (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, event_detect}),
    .count     (count_detect)
  );

  ingress_counter u_count_drop_record (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, event_drop_record}),
    .count     (count_drop_record)
  );

  ingress_counter u_count_drop_age (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, event_drop_age}),
    .count     (count_drop_age)
  );

  ingress_counter u_count_drop_config (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (event_drop_config),
    .count     (count_drop_config)
  );

  ingress_counter u_count_slot_jump (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, tick_jump}),
    .count     (count_slot_jump)
  );

endmodule
