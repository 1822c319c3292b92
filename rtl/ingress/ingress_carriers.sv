// ============================================================================
// ingress_carriers.sv
// Burst state, detection hold-off and replay scheduler
// ============================================================================

module ingress_carriers
  import wasaga_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Configuration
  input  logic [CARRIERS-1:0]          map_enable,
  input  logic [CARRIERS*2-1:0]        map_size,
  input  logic [CARRIERS*LEN_BITS-1:0] map_length,
  input  logic [CARRIERS*GEN_BITS-1:0] map_generation,

  // Tick stage
  input  logic                         tick,
  input  logic [4:0]                   tick_slot,
  input  logic [12:0]                  tick_frame,
  input  logic                         tick_jump,
  input  logic [8:0]                   tick_history,
  input  logic                         owner_valid,
  input  logic [4:0]                   owner_carrier,
  input  logic [2:0]                   owner_lane,
  input  logic                         live_valid,
  input  logic [4:0]                   live_carrier,
  input  logic [2:0]                   live_lane,

  // Detection
  input  logic                         detect_valid,
  input  logic [4:0]                   detect_carrier,
  input  logic [7:0]                   detect_frame,
  input  logic [2:0]                   detect_lane,
  input  logic [METRIC_BITS-1:0]       detect_metric,
  input  logic [STAT_BITS-1:0]         stat_i,
  input  logic [STAT_BITS-1:0]         stat_q,

  // Record table
  input  logic                         any_free,
  input  logic [4:0]                   free_index,
  output logic                         allocate,
  output logic [4:0]                   allocate_carrier,
  output logic [7:0]                   allocate_frame,
  output logic [METRIC_BITS-1:0]       allocate_metric,
  output logic [GEN_BITS-1:0]          allocate_generation,
  output logic                         stat_write,
  output logic [4:0]                   stat_index,
  output logic [STAT_NORM_BITS-1:0]    stat_norm_i,
  output logic [STAT_NORM_BITS-1:0]    stat_norm_q,
  output logic                         estimate_write,
  output logic [4:0]                   estimate_index,
  output logic [FREQ_BITS-1:0]         estimate_freq,
  output logic [PHASE_BITS-1:0]        estimate_phase,
  output logic [TIMING_BITS-1:0]       estimate_timing,
  output logic [RECORDS-1:0]           release_mask,
  input  logic [RECORDS*5-1:0]         record_carrier,
  output logic [4:0]                   owner_index,
  input  logic [4:0]                   owner_index_carrier,
  output logic [4:0]                   timing_index,
  input  logic [TIMING_BITS-1:0]       timing,

  // Job queue
  output logic                         enqueue,
  output logic [4:0]                   enqueue_record,
  output logic                         remove,
  output logic [4:0]                   remove_record,
  input  logic [RECORDS-1:0]           queued,
  input  logic [7:0]                   job_counter,
  input  logic                         issue,
  input  logic [4:0]                   issue_record,
  input  logic [4:0]                   oldest_carrier,
  output logic [4:0]                   issue_carrier,
  output logic [1:0]                   issue_size,
  output logic [2:0]                   issue_lane,

  // Estimates
  input  logic                         est_valid,
  input  logic [4:0]                   est_record,
  input  logic [FREQ_BITS-1:0]         est_freq,
  input  logic [PHASE_BITS-1:0]        est_phase,
  input  logic [TIMING_BITS-1:0]       est_timing,

  // Burst buffer
  output logic                         replay_read,
  output logic [7:0]                   replay_read_address,
  output logic                         replay_select,
  output logic [4:0]                   replay_select_slot,

  // Replay port, sample from the buffer
  output logic                         replay_valid,
  output logic [4:0]                   replay_carrier,
  output logic [1:0]                   replay_size,
  output logic [4:0]                   replay_record,
  output logic                         replay_first,
  output logic                         replay_last,
  output logic                         replay_abort,
  output logic [TIMING_BITS-1:0]       replay_timing,
  output logic [LEN_BITS-1:0]          replay_length,

  // Status
  output logic [CARRIERS-1:0]          carrier_busy,
  output logic [CARRIERS-1:0]          detect_hold,
  output logic [CARRIERS-1:0]          replay_active,
  output logic [CARRIERS*2-1:0]        replay_active_size,
  output logic                         event_detect,
  output logic                         event_drop_record,
  output logic                         event_drop_age,
  output logic [1:0]                   event_drop_config
);

  // A replay delivers 2 * length + 51 samples. The count is loaded with
  // 49 more than twice the length and the sample that finds it at zero is
  // the last.
  localparam logic [11:0] REPLAY_EXTRA = 12'd49;

  // ==========================================================================
  // Carrier state
  // ==========================================================================

  // Bursts accepted and not yet started or dropped
  logic [5:0]          count      [CARRIERS];
  logic [GEN_BITS-1:0] gen        [CARRIERS];
  logic [CARRIERS-1:0] cancel;

  // Waiting list, with the fields of its head copied for the tick stage
  logic [CARRIERS-1:0] listed;
  logic [CARRIERS-1:0] ready;
  logic [4:0]          head       [CARRIERS];
  logic [4:0]          tail       [CARRIERS];
  logic [8:0]          where      [CARRIERS];
  logic [2:0]          lane       [CARRIERS];
  logic [1:0]          size       [CARRIERS];

  // Running replay
  logic [CARRIERS-1:0] active;
  logic [CARRIERS-1:0] abort;
  logic [4:0]          playing       [CARRIERS];
  logic [7:0]          lag           [CARRIERS];
  logic [11:0]         remaining     [CARRIERS];
  logic [1:0]          played_size   [CARRIERS];
  logic [LEN_BITS-1:0] played_length [CARRIERS];

  // Detection hold-off and the sample that ends it
  logic [CARRIERS-1:0] hold;
  logic [12:0]         hold_frame [CARRIERS];
  logic [2:0]          hold_lane  [CARRIERS];

  // Burst fields by record
  logic [RECORDS-1:0]  estimating;
  logic [8:0]          burst_first [RECORDS];
  logic [2:0]          burst_lane  [RECORDS];
  logic [1:0]          burst_size  [RECORDS];
  logic [4:0]          burst_next  [RECORDS];

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      carrier_busy[carrier]              = (count[carrier] != 6'd0) || active[carrier];
      replay_active_size[2*carrier +: 2] = played_size[carrier];
    end
  end

  assign detect_hold   = hold;
  assign replay_active = active;

  // A carrier stays cancelled while disabled or on a newer generation
  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n) begin
        cancel[carrier] <= 1'b0;
      end else begin
        cancel[carrier] <= !map_enable[carrier]
                           || (map_generation[GEN_BITS*carrier +: GEN_BITS] != gen[carrier]);
      end
    end
  end

  // ==========================================================================
  // Detection
  // ==========================================================================

  logic                   detect_valid_1;
  logic [4:0]             detect_carrier_1;
  logic [7:0]             detect_frame_1;
  logic [2:0]             detect_lane_1;
  logic [METRIC_BITS-1:0] detect_metric_1;
  logic [STAT_BITS-1:0]   stat_i_1;
  logic [STAT_BITS-1:0]   stat_q_1;
  logic                   detect_consider;
  logic                   detect_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid_1 <= 1'b0;
    end else begin
      detect_valid_1 <= detect_valid;
    end
  end

  always_ff @(posedge clk) begin
    detect_carrier_1 <= detect_carrier;
    detect_frame_1   <= detect_frame;
    detect_lane_1    <= detect_lane;
    detect_metric_1  <= detect_metric;
    stat_i_1         <= stat_i;
    stat_q_1         <= stat_q;
  end

  // A carrier whose bursts a configuration change cancelled takes no new
  // burst until they are gone, so that old and new generations never share
  // its waiting list.
  assign detect_consider     = detect_valid_1
                               && map_enable[detect_carrier_1]
                               && !hold[detect_carrier_1]
                               && !(cancel[detect_carrier_1] && (count[detect_carrier_1] != 6'd0));
  assign detect_accept       = detect_consider && any_free;
  assign event_detect        = detect_accept;
  assign event_drop_record   = detect_consider && !any_free;
  assign allocate            = detect_accept;
  assign allocate_carrier    = detect_carrier_1;
  assign allocate_frame      = detect_frame_1;
  assign allocate_metric     = detect_metric_1;
  assign allocate_generation = map_generation[GEN_BITS*detect_carrier_1 +: GEN_BITS];

  // First replay frame and the end of the burst on air
  logic        detect_valid_2;
  logic        hold_valid_2;
  logic [4:0]  detect_carrier_2;
  logic [4:0]  detect_record_2;
  logic [1:0]  detect_size_2;
  logic [7:0]  detect_age_2;
  logic [12:0] detect_now_2;
  logic [11:0] detect_offset_2;
  logic [8:0]  history_span;
  logic [8:0]  first_frame;
  logic [12:0] end_step;
  logic [12:0] end_frame;
  logic [2:0]  end_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid_2 <= 1'b0;
      hold_valid_2   <= 1'b0;
    end else begin
      detect_valid_2 <= detect_accept;
      hold_valid_2   <= detect_consider;
    end
  end

  // The hold ends 2 * length + 47 samples after the peak, with the peak
  // lane in the offset. The UW of a burst sent right after this one peaks
  // on that sample at the earliest, which it does when this peak is the
  // later of the two samples around UW symbol 23 and that one the earlier.
  // A window ending there holds at most one data sample of this burst.
  always_ff @(posedge clk) begin
    detect_carrier_2 <= detect_carrier_1;
    detect_record_2  <= free_index;
    detect_size_2    <= map_size[2*detect_carrier_1 +: 2];
    detect_age_2     <= tick_frame[7:0] - detect_frame_1;
    detect_now_2     <= tick_frame;
    detect_offset_2  <= {1'b0, map_length[LEN_BITS*detect_carrier_1 +: LEN_BITS], 1'b0}
                        + 12'd47 + {9'd0, detect_lane_1};
  end

  always_comb begin
    case (detect_size_2)
      2'd0: begin
        history_span = 9'd48;
        end_step     = {1'b0, detect_offset_2};
        end_lane     = 3'd0;
      end
      2'd1: begin
        history_span = 9'd24;
        end_step     = {2'b0, detect_offset_2[11:1]};
        end_lane     = {2'd0, detect_offset_2[0]};
      end
      2'd2: begin
        history_span = 9'd12;
        end_step     = {3'b0, detect_offset_2[11:2]};
        end_lane     = {1'b0, detect_offset_2[1:0]};
      end
      default: begin
        history_span = 9'd6;
        end_step     = {4'b0, detect_offset_2[11:3]};
        end_lane     = detect_offset_2[2:0];
      end
    endcase
    first_frame = detect_now_2[8:0] - {1'b0, detect_age_2} - history_span;
    end_frame   = detect_now_2 - {5'd0, detect_age_2} + end_step;
  end

  // Normalized statistic joins the queue
  logic       detect_valid_3;
  logic       hold_valid_3;
  logic [4:0] detect_carrier_3;
  logic [4:0] detect_record_3;

  ingress_normalize u_normalize (
    .clk    (clk),
    .stat_i (stat_i_1),
    .stat_q (stat_q_1),
    .norm_i (stat_norm_i),
    .norm_q (stat_norm_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid_3 <= 1'b0;
      hold_valid_3   <= 1'b0;
    end else begin
      detect_valid_3 <= detect_valid_2;
      hold_valid_3   <= hold_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    detect_carrier_3 <= detect_carrier_2;
    detect_record_3  <= detect_record_2;
  end

  assign enqueue        = detect_valid_3;
  assign enqueue_record = detect_record_3;
  assign stat_write     = detect_valid_3;
  assign stat_index     = detect_record_3;

  // ==========================================================================
  // Hold-off release by the live samples
  // ==========================================================================

  logic        compare_valid;
  logic [4:0]  compare_carrier;
  logic [12:0] compare_frame;
  logic [2:0]  compare_lane;
  logic [12:0] compare_end_frame;
  logic [2:0]  compare_end_lane;
  logic [12:0] compare_distance;
  logic        compare_passed;
  logic        hold_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= live_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_carrier   <= live_carrier;
    compare_frame     <= tick_frame;
    compare_lane      <= live_lane;
    compare_end_frame <= hold_frame[live_carrier];
    compare_end_lane  <= hold_lane[live_carrier];
  end

  // The end read for a sample in the two cycles after a detection is the
  // previous burst's, so such a sample releases nothing.
  assign compare_distance = compare_frame - compare_end_frame;
  assign compare_passed   = ((compare_distance != 13'd0) && !compare_distance[12])
                            || ((compare_distance == 13'd0) && (compare_lane > compare_end_lane));
  assign hold_release     = compare_valid && compare_passed
                            && !(hold_valid_2 && (detect_carrier_2 == compare_carrier))
                            && !(hold_valid_3 && (detect_carrier_3 == compare_carrier));

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n || !map_enable[carrier]) begin
        hold[carrier] <= 1'b0;
      end else if (detect_consider && (detect_carrier_1 == carrier[4:0])) begin
        hold[carrier] <= 1'b1;
      end else if (hold_release && (compare_carrier == carrier[4:0])) begin
        hold[carrier] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (hold_valid_2 && (detect_carrier_2 == carrier[4:0])) begin
        hold_frame[carrier] <= end_frame;
        hold_lane[carrier]  <= end_lane;
      end
    end
  end

  // ==========================================================================
  // Job issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    issue_carrier <= oldest_carrier;
  end

  assign issue_size = burst_size[issue_record];
  assign issue_lane = burst_lane[issue_record];

  // ==========================================================================
  // Estimate arrival
  // ==========================================================================

  logic                   est_valid_1;
  logic [4:0]             est_record_1;
  logic [FREQ_BITS-1:0]   est_freq_1;
  logic [PHASE_BITS-1:0]  est_phase_1;
  logic [TIMING_BITS-1:0] est_timing_1;
  logic                   est_valid_2;
  logic [4:0]             est_record_2;
  logic [4:0]             est_carrier_2;
  logic                   est_match;
  logic                   est_drop;
  logic                   est_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid_1 <= 1'b0;
      est_valid_2 <= 1'b0;
    end else begin
      est_valid_1 <= est_valid;
      est_valid_2 <= est_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    est_record_1    <= est_record;
    est_freq_1      <= est_freq;
    est_phase_1     <= est_phase;
    est_timing_1    <= est_timing;
    est_record_2    <= est_record_1;
    est_carrier_2   <= owner_index_carrier;
    estimate_freq   <= est_freq_1;
    estimate_phase  <= est_phase_1;
    estimate_timing <= est_timing_1;
  end

  assign owner_index = est_record_1;

  assign est_match      = est_valid_2 && estimating[est_record_2];
  assign est_drop       = est_match && cancel[est_carrier_2];
  assign est_keep       = est_match && !cancel[est_carrier_2];
  assign estimate_write = est_keep;
  assign estimate_index = est_record_2;

  // ==========================================================================
  // Removal of cancelled bursts, one every second cycle
  // ==========================================================================

  // Queued bursts are taken by record and waiting ones from the head of
  // their list. No removal lands in the two cycles before a job start, so
  // the record picked for the job stays queued until it leaves. The queued
  // candidates are registered to keep the carrier lookup of every record
  // out of the selection path, and the removal checks them again. A record
  // that leaves the queue at an edge, by its removal or its job, is no
  // candidate after that edge, so that the next selection does not take it
  // again and waste a removal.
  logic [RECORDS-1:0]  removal_queued;
  logic [CARRIERS-1:0] removal_waiting;
  logic                removal_found;
  logic                removal_found_kind;
  logic [4:0]          removal_found_index;
  logic                removal_held;
  logic                removal_kind;
  logic [4:0]          removal_index;
  logic [4:0]          removal_record;
  logic [4:0]          removal_carrier;
  logic                removal_still;
  logic                removal_freeze;
  logic                removal_blocked;
  logic                removal_act;
  logic                pop_decide;

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (!rst_n) begin
        removal_queued[record] <= 1'b0;
      end else begin
        removal_queued[record] <= queued[record]
                                  && cancel[record_carrier[5*record +: 5]]
                                  && !(remove && (remove_record == record[4:0]))
                                  && !(issue && (issue_record == record[4:0]));
      end
    end
  end

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      removal_waiting[carrier] = ready[carrier] && cancel[carrier];
    end

    removal_found       = 1'b0;
    removal_found_kind  = 1'b0;
    removal_found_index = 5'd0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (removal_waiting[carrier]) begin
        removal_found       = 1'b1;
        removal_found_kind  = 1'b1;
        removal_found_index = carrier[4:0];
      end
    end
    for (int record = RECORDS - 1; record >= 0; record--) begin
      if (removal_queued[record]) begin
        removal_found       = 1'b1;
        removal_found_kind  = 1'b0;
        removal_found_index = record[4:0];
      end
    end
  end

  always_comb begin
    if (removal_kind) begin
      removal_record = head[removal_carrier];
      removal_still  = ready[removal_carrier] && cancel[removal_carrier];
    end else begin
      removal_record = removal_index;
      removal_still  = queued[removal_index] && cancel[removal_carrier];
    end
  end

  // A waiting head also waits for a cycle in which the replay decision
  // leaves the waiting lists alone
  assign removal_freeze  = (job_counter >= 8'(JOB_PERIOD - 2));
  assign removal_blocked = removal_freeze || (removal_kind && pop_decide);
  assign removal_act     = removal_held && !removal_blocked && removal_still;
  assign remove          = removal_act && !removal_kind;
  assign remove_record   = removal_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removal_held <= 1'b0;
    end else if (!removal_held) begin
      removal_held <= removal_found;
    end else if (!removal_blocked) begin
      removal_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!removal_held) begin
      removal_kind  <= removal_found_kind;
      removal_index <= removal_found_index;
      if (removal_found_kind) begin
        removal_carrier <= removal_found_index;
      end else begin
        removal_carrier <= record_carrier[5*removal_found_index +: 5];
      end
    end
  end

  // ==========================================================================
  // Replay lookup, tick stage
  // ==========================================================================

  logic                read_own;
  logic [4:0]          read_carrier;
  logic [4:0]          read_slot;
  logic [2:0]          read_lane;
  logic [8:0]          read_frame;
  logic [8:0]          read_history;
  logic                read_active;
  logic                read_ready;
  logic [4:0]          read_playing;
  logic [7:0]          read_lag;
  logic [1:0]          read_played_size;
  logic [4:0]          read_head;
  logic [8:0]          read_where;
  logic [2:0]          read_start_lane;
  logic [1:0]          read_size;
  logic [11:0]         read_remaining;
  logic [LEN_BITS-1:0] read_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_own <= 1'b0;
    end else begin
      read_own <= tick && owner_valid && !tick_jump;
    end
  end

  always_ff @(posedge clk) begin
    read_carrier     <= owner_carrier;
    read_slot        <= tick_slot;
    read_lane        <= owner_lane;
    read_frame       <= tick_frame[8:0];
    read_history     <= tick_history;
    read_active      <= active[owner_carrier];
    read_ready       <= ready[owner_carrier];
    read_playing     <= playing[owner_carrier];
    read_lag         <= lag[owner_carrier];
    read_played_size <= played_size[owner_carrier];
    read_head        <= head[owner_carrier];
    read_where       <= where[owner_carrier];
    read_start_lane  <= lane[owner_carrier];
    read_size        <= size[owner_carrier];
    read_remaining   <= remaining[owner_carrier];
    read_length      <= map_length[LEN_BITS*owner_carrier +: LEN_BITS];
  end

  // ==========================================================================
  // Buffer read, one cycle after the tick
  // ==========================================================================

  logic       lane_match;
  logic       start_try;
  logic [8:0] start_age;

  assign lane_match  = (read_lane == read_start_lane);
  assign start_try   = read_own && !read_active && read_ready && lane_match;
  assign replay_read = (read_own && read_active) || start_try;
  assign start_age   = read_frame - read_where;

  always_comb begin
    if (read_active) begin
      replay_read_address = read_frame[7:0] - read_lag;
    end else begin
      replay_read_address = read_where[7:0];
    end
  end

  logic                decide_start;
  logic                decide_replay;
  logic [4:0]          decide_carrier;
  logic [4:0]          decide_slot;
  logic [8:0]          decide_age;
  logic [8:0]          decide_history;
  logic [4:0]          decide_record;
  logic [11:0]         decide_remaining;
  logic [11:0]         decide_samples;
  logic [1:0]          decide_size;
  logic [LEN_BITS-1:0] decide_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_start  <= 1'b0;
      decide_replay <= 1'b0;
    end else begin
      decide_start  <= start_try;
      decide_replay <= read_own && read_active;
    end
  end

  always_ff @(posedge clk) begin
    decide_carrier   <= read_carrier;
    decide_slot      <= read_slot;
    decide_age       <= start_age;
    decide_history   <= read_history;
    decide_remaining <= read_remaining;
    decide_samples   <= {1'b0, read_length, 1'b0} + REPLAY_EXTRA;
    decide_length    <= read_length;
    if (read_active) begin
      decide_record <= read_playing;
      decide_size   <= read_played_size;
    end else begin
      decide_record <= read_head;
      decide_size   <= read_size;
    end
  end

  // ==========================================================================
  // Replay decision, two cycles after the tick
  // ==========================================================================

  // The carrier is read again here because the tick-stage copy can miss a
  // change made by an earlier decision, a removal or a slot jump.
  logic jump_delayed;
  logic start_allowed;
  logic start_legal;
  logic replay_start;
  logic replay_drop;
  logic replay_deliver;
  logic replay_finish;
  logic deliver_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_delayed <= 1'b0;
    end else begin
      jump_delayed <= tick_jump;
    end
  end

  assign start_allowed  = decide_start
                          && ready[decide_carrier]
                          && (head[decide_carrier] == decide_record)
                          && !active[decide_carrier]
                          && !cancel[decide_carrier]
                          && !tick_jump
                          && !jump_delayed;
  assign start_legal    = (decide_age != 9'd0) && (decide_age < decide_history);
  assign replay_start   = start_allowed && start_legal;
  assign replay_drop    = start_allowed && !start_legal;

  // The final sample of a replay takes no abort, so it ends the burst whole.
  // With negative timing an abort there would add an interpolant.
  assign replay_deliver = decide_replay && active[decide_carrier];
  assign deliver_abort  = replay_deliver && abort[decide_carrier] && (decide_remaining != 12'd0);
  assign replay_finish  = replay_deliver && ((decide_remaining == 12'd0) || abort[decide_carrier]);
  assign pop_decide     = replay_start || replay_drop;

  assign event_drop_age = replay_drop;

  // ==========================================================================
  // Replay output pipeline
  // ==========================================================================

  logic                   output_valid_3;
  logic                   output_first_3;
  logic                   output_last_3;
  logic                   output_abort_3;
  logic [4:0]             output_carrier_3;
  logic [4:0]             output_record_3;
  logic [1:0]             output_size_3;
  logic [4:0]             output_slot_3;
  logic                   output_valid_4;
  logic                   output_first_4;
  logic                   output_last_4;
  logic                   output_abort_4;
  logic [4:0]             output_carrier_4;
  logic [4:0]             output_record_4;
  logic [1:0]             output_size_4;
  logic [4:0]             output_slot_4;
  logic [TIMING_BITS-1:0] output_timing_4;
  logic [LEN_BITS-1:0]    output_length_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_3 <= 1'b0;
      output_valid_4 <= 1'b0;
      replay_valid   <= 1'b0;
    end else begin
      output_valid_3 <= replay_start || replay_deliver;
      output_valid_4 <= output_valid_3;
      replay_valid   <= output_valid_4;
    end
  end

  always_ff @(posedge clk) begin
    output_first_3   <= replay_start;
    output_last_3    <= replay_finish;
    output_abort_3   <= deliver_abort;
    output_carrier_3 <= decide_carrier;
    output_record_3  <= decide_record;
    output_size_3    <= decide_size;
    output_slot_3    <= decide_slot;
    output_first_4   <= output_first_3;
    output_last_4    <= output_last_3;
    output_abort_4   <= output_abort_3;
    output_carrier_4 <= output_carrier_3;
    output_record_4  <= output_record_3;
    output_size_4    <= output_size_3;
    output_slot_4    <= output_slot_3;
    output_timing_4  <= timing;
    output_length_4  <= played_length[output_carrier_3];
  end

  assign timing_index       = output_record_3;
  assign replay_select      = output_valid_4;
  assign replay_select_slot = output_slot_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_carrier <= 5'd0;
      replay_size    <= 2'd0;
      replay_record  <= 5'd0;
      replay_first   <= 1'b0;
      replay_last    <= 1'b0;
      replay_abort   <= 1'b0;
      replay_timing  <= '0;
      replay_length  <= '0;
    end else if (output_valid_4) begin
      replay_carrier <= output_carrier_4;
      replay_size    <= output_size_4;
      replay_record  <= output_record_4;
      replay_first   <= output_first_4;
      replay_last    <= output_last_4;
      replay_abort   <= output_abort_4;
      replay_timing  <= output_timing_4;
      replay_length  <= output_length_4;
    end else begin
      replay_first   <= 1'b0;
      replay_last    <= 1'b0;
      replay_abort   <= 1'b0;
    end
  end

  // ==========================================================================
  // Waiting lists
  // ==========================================================================

  // An estimate joins the tail of its carrier's list. A start, an age drop
  // or a removal takes the head, and the next head's fields are copied one
  // cycle later, so the carrier is not ready in between.
  logic       push;
  logic [4:0] push_carrier;
  logic [4:0] push_record;
  logic       pop;
  logic [4:0] pop_carrier;
  logic [4:0] pop_record;
  logic       pop_single;
  logic [4:0] pop_next;
  logic       refill;
  logic [4:0] refill_carrier;
  logic [4:0] refill_record;

  assign push         = est_keep;
  assign push_carrier = est_carrier_2;
  assign push_record  = est_record_2;
  assign pop          = pop_decide || (removal_act && removal_kind);
  assign pop_carrier  = pop_decide ? decide_carrier : removal_carrier;
  assign pop_record   = pop_decide ? decide_record : removal_record;
  assign pop_single   = (tail[pop_carrier] == pop_record);
  assign pop_next     = burst_next[pop_record];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= 1'b0;
    end else begin
      refill <= pop && !pop_single;
    end
  end

  always_ff @(posedge clk) begin
    refill_carrier <= pop_carrier;
    refill_record  <= pop_next;
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n) begin
        listed[carrier] <= 1'b0;
        ready[carrier]  <= 1'b0;
      end else if (pop && (pop_carrier == carrier[4:0])) begin
        if (!pop_single) begin
          ready[carrier] <= 1'b0;
        end else if (push && (push_carrier == carrier[4:0])) begin
          ready[carrier] <= 1'b1;
        end else begin
          listed[carrier] <= 1'b0;
          ready[carrier]  <= 1'b0;
        end
      end else if (push && (push_carrier == carrier[4:0]) && !listed[carrier]) begin
        listed[carrier] <= 1'b1;
        ready[carrier]  <= 1'b1;
      end else if (refill && (refill_carrier == carrier[4:0])) begin
        ready[carrier] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (push && (push_carrier == carrier[4:0])
          && (!listed[carrier] || (pop && (pop_carrier == carrier[4:0]) && pop_single))) begin
        head[carrier]  <= push_record;
        tail[carrier]  <= push_record;
        where[carrier] <= burst_first[push_record];
        lane[carrier]  <= burst_lane[push_record];
        size[carrier]  <= burst_size[push_record];
      end else begin
        if (push && (push_carrier == carrier[4:0])) begin
          tail[carrier] <= push_record;
        end
        if (pop && (pop_carrier == carrier[4:0])) begin
          head[carrier] <= pop_next;
        end
        if (refill && (refill_carrier == carrier[4:0])) begin
          where[carrier] <= burst_first[refill_record];
          lane[carrier]  <= burst_lane[refill_record];
          size[carrier]  <= burst_size[refill_record];
        end
      end
    end
  end

  // ==========================================================================
  // Burst fields by record
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (!rst_n) begin
        estimating[record] <= 1'b0;
      end else if (issue && (issue_record == record[4:0])) begin
        estimating[record] <= 1'b1;
      end else if (est_match && (est_record_2 == record[4:0])) begin
        estimating[record] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (detect_accept && (free_index == record[4:0])) begin
        burst_lane[record] <= detect_lane_1;
        burst_size[record] <= map_size[2*detect_carrier_1 +: 2];
      end
      if (detect_valid_2 && (detect_record_2 == record[4:0])) begin
        burst_first[record] <= first_frame;
      end
      if (push && listed[push_carrier] && (tail[push_carrier] == record[4:0])) begin
        burst_next[record] <= push_record;
      end
    end
  end

  // ==========================================================================
  // Record release and drop counts
  // ==========================================================================

  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      release_mask[index] = (removal_act && (removal_record == index[4:0]))
                            || (est_drop && (est_record_2 == index[4:0]))
                            || (replay_drop && (decide_record == index[4:0]));
    end
  end

  assign event_drop_config = {1'b0, removal_act} + {1'b0, est_drop};

  // ==========================================================================
  // Burst counts and generation
  // ==========================================================================

  logic [1:0] count_taken [CARRIERS];

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      count_taken[carrier] = {1'b0, pop_decide && (decide_carrier == carrier[4:0])}
                             + {1'b0, removal_act && (removal_carrier == carrier[4:0])}
                             + {1'b0, est_drop && (est_carrier_2 == carrier[4:0])};
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n) begin
        count[carrier] <= 6'd0;
      end else begin
        count[carrier] <= count[carrier]
                          + {5'd0, detect_accept && (detect_carrier_1 == carrier[4:0])}
                          - {4'd0, count_taken[carrier]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (detect_accept && (detect_carrier_1 == carrier[4:0])) begin
        gen[carrier] <= map_generation[GEN_BITS*carrier +: GEN_BITS];
      end
    end
  end

  // ==========================================================================
  // Running replays
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n) begin
        active[carrier] <= 1'b0;
        abort[carrier]  <= 1'b0;
      end else begin
        if (replay_start && (decide_carrier == carrier[4:0])) begin
          active[carrier] <= 1'b1;
        end else if (replay_finish && (decide_carrier == carrier[4:0])) begin
          active[carrier] <= 1'b0;
        end

        // Aborts end a replay at its next sample
        if (replay_start && (decide_carrier == carrier[4:0])) begin
          abort[carrier] <= 1'b0;
        end else if (active[carrier] && (cancel[carrier] || tick_jump)) begin
          abort[carrier] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (replay_start && (decide_carrier == carrier[4:0])) begin
        playing[carrier]       <= decide_record;
        lag[carrier]           <= decide_age[7:0];
        remaining[carrier]     <= decide_samples;
        played_size[carrier]   <= decide_size;
        played_length[carrier] <= decide_length;
      end else if (replay_deliver && (decide_carrier == carrier[4:0])) begin
        remaining[carrier] <= decide_remaining - 12'd1;
      end
    end
  end

endmodule
