// ============================================================================
// ingress_queue.sv
// Estimate job queue in arrival order
// ============================================================================

module ingress_queue
  import wasaga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Queue changes
  input  logic                      enqueue,
  input  logic [4:0]                enqueue_record,
  input  logic                      remove,
  input  logic [4:0]                remove_record,

  // Job schedule
  output logic [7:0]                job_counter,
  output logic [RECORDS-1:0]        queued,
  output logic [RECORDS-1:0]        oldest,
  output logic [RECORDS-1:0]        select,
  output logic                      issue,

  // Job fields for the issue cycle
  input  logic [4:0]                issue_record,
  input  logic [4:0]                issue_carrier,
  input  logic [1:0]                issue_size,
  input  logic [7:0]                issue_frame,
  input  logic [2:0]                issue_lane,
  input  logic [STAT_NORM_BITS-1:0] issue_stat_i,
  input  logic [STAT_NORM_BITS-1:0] issue_stat_q,

  // Job port
  output logic                      job_valid,
  output logic [4:0]                job_record,
  output logic [4:0]                job_carrier,
  output logic [1:0]                job_size,
  output logic [7:0]                job_peak_frame,
  output logic [2:0]                job_peak_lane,
  output logic [STAT_NORM_BITS-1:0] job_stat_i,
  output logic [STAT_NORM_BITS-1:0] job_stat_q
);

  // ==========================================================================
  // Job counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_counter <= 8'd0;
    end else begin
      job_counter <= job_counter + 8'd1;
    end
  end

  logic select_valid;

  // ==========================================================================
  // Queued records and their order
  // ==========================================================================

  // older[a][b] for a < b is set when a was queued before b. A removal
  // only clears the queued bit, so a job can leave from anywhere.
  logic               older [RECORDS][RECORDS];
  logic [RECORDS-1:0] issue_mask;

  assign issue_mask = issue ? select : '0;

  always_ff @(posedge clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (!rst_n) begin
        queued[record] <= 1'b0;
      end else if (enqueue && (enqueue_record == record[4:0])) begin
        queued[record] <= 1'b1;
      end else if (issue_mask[record]
                   || (remove && (remove_record == record[4:0]))) begin
        queued[record] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int first = 0; first < RECORDS; first++) begin
      for (int second = first + 1; second < RECORDS; second++) begin
        if (enqueue && (enqueue_record == second[4:0])) begin
          older[first][second] <= 1'b1;
        end else if (enqueue && (enqueue_record == first[4:0])) begin
          older[first][second] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      oldest[record] = queued[record];
      for (int other = 0; other < RECORDS; other++) begin
        if (other < record) begin
          if (queued[other] && older[other][record]) begin
            oldest[record] = 1'b0;
          end
        end else if (other > record) begin
          if (queued[other] && !older[record][other]) begin
            oldest[record] = 1'b0;
          end
        end
      end
    end
  end

  // Taken every cycle and used in the cycle before counter 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select       <= '0;
    end else begin
      select_valid <= |queued;
      select       <= oldest;
    end
  end

  // ==========================================================================
  // Job port
  // ==========================================================================

  assign issue = (job_counter == 8'(JOB_PERIOD - 1)) && select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      job_record     <= issue_record;
      job_carrier    <= issue_carrier;
      job_size       <= issue_size;
      job_peak_frame <= issue_frame;
      job_peak_lane  <= issue_lane;
      job_stat_i     <= issue_stat_i;
      job_stat_q     <= issue_stat_q;
    end
  end

endmodule
