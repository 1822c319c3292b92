// ============================================================================
// ingress_records.sv
// Burst record table and its read ports
// ============================================================================

module ingress_records
  import wasaga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Allocation at detection
  output logic                      any_free,
  output logic [4:0]                free_index,
  input  logic                      allocate,
  input  logic [4:0]                allocate_carrier,
  input  logic [7:0]                allocate_frame,
  input  logic [METRIC_BITS-1:0]    allocate_metric,
  input  logic [GEN_BITS-1:0]       allocate_generation,

  // Field writes
  input  logic                      stat_write,
  input  logic [4:0]                stat_index,
  input  logic [STAT_NORM_BITS-1:0] stat_i,
  input  logic [STAT_NORM_BITS-1:0] stat_q,
  input  logic                      estimate_write,
  input  logic [4:0]                estimate_index,
  input  logic [FREQ_BITS-1:0]      estimate_freq,
  input  logic [PHASE_BITS-1:0]     estimate_phase,
  input  logic [TIMING_BITS-1:0]    estimate_timing,

  // Release
  input  logic [RECORDS-1:0]        release_mask,
  input  logic                      record_free,
  input  logic [4:0]                record_free_index,

  // Header ports
  input  logic [4:0]                record_a_index,
  output logic [63:0]               record_a_data,
  input  logic [4:0]                record_b_index,
  output logic [63:0]               record_b_data,

  // Job fields of the selected record
  input  logic [RECORDS-1:0]        select,
  output logic [4:0]                select_index,
  output logic [7:0]                select_frame,
  output logic [STAT_NORM_BITS-1:0] select_stat_i,
  output logic [STAT_NORM_BITS-1:0] select_stat_q,

  // Carrier of the oldest queued record
  input  logic [RECORDS-1:0]        oldest,
  output logic [4:0]                oldest_carrier,

  // Carrier of every record
  output logic [RECORDS*5-1:0]      record_carrier,

  // Single fields by index
  input  logic [4:0]                owner_index,
  output logic [4:0]                owner_carrier,
  input  logic [4:0]                timing_index,
  output logic [TIMING_BITS-1:0]    timing
);

  logic [63:0]        header    [RECORDS];
  logic [4:0]         carrier   [RECORDS];
  logic [RECORDS-1:0] allocated;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  always_comb begin
    any_free   = 1'b0;
    free_index = 5'd0;
    for (int record = RECORDS - 1; record >= 0; record--) begin
      if (!allocated[record]) begin
        any_free   = 1'b1;
        free_index = record[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (!rst_n) begin
        allocated[record] <= 1'b0;
      end else if (allocate && any_free && (free_index == record[4:0])) begin
        allocated[record] <= 1'b1;
      end else if (release_mask[record]
                   || (record_free && (record_free_index == record[4:0]))) begin
        allocated[record] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Field writes
  // ==========================================================================

  // The statistic waits in the estimate bits until the estimate arrives
  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (allocate && any_free && (free_index == record[4:0])) begin
        header[record][63:HDR_METRIC_LSB] <= {allocate_frame,
                                              allocate_generation,
                                              allocate_metric};
        header[record][HDR_METRIC_LSB-1:0] <= '0;
        carrier[record] <= allocate_carrier;
      end else if (stat_write && (stat_index == record[4:0])) begin
        header[record][2*STAT_NORM_BITS-1:0] <= {stat_q, stat_i};
      end else if (estimate_write && (estimate_index == record[4:0])) begin
        header[record][HDR_METRIC_LSB-1:0] <= {estimate_timing,
                                               estimate_phase,
                                               estimate_freq};
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_ff @(posedge clk) begin
    record_a_data <= header[record_a_index];
    record_b_data <= header[record_b_index];
  end

  always_comb begin
    select_index   = 5'd0;
    select_frame   = 8'd0;
    select_stat_i  = '0;
    select_stat_q  = '0;
    for (int record = 0; record < RECORDS; record++) begin
      if (select[record]) begin
        select_index   = select_index | record[4:0];
        select_frame   = select_frame | header[record][63:HDR_FRAME_LSB];
        select_stat_i  = select_stat_i | header[record][STAT_NORM_BITS-1:0];
        select_stat_q  = select_stat_q | header[record][2*STAT_NORM_BITS-1:STAT_NORM_BITS];
      end
    end
  end

  always_comb begin
    oldest_carrier = 5'd0;
    for (int record = 0; record < RECORDS; record++) begin
      if (oldest[record]) begin
        oldest_carrier = oldest_carrier | carrier[record];
      end
    end
  end

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      record_carrier[5*record +: 5] = carrier[record];
    end
  end

  assign owner_carrier = carrier[owner_index];
  assign timing        = header[timing_index][HDR_METRIC_LSB-1:HDR_TIMING_LSB];

endmodule
