// ============================================================================
// ingress_buffer.sv
// Burst buffer macros, write staging and read arbitration
// ============================================================================

module ingress_buffer
  import wasaga_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Tick stage
  input  logic        tick,
  input  logic [4:0]  tick_slot,
  input  logic [7:0]  tick_frame,
  input  logic [15:0] tick_sample,

  // Replay read, one cycle after the tick
  input  logic        replay_read,
  input  logic [7:0]  replay_read_address,

  // Replay sample select, four cycles after the tick
  input  logic        replay_select,
  input  logic [4:0]  replay_select_slot,
  output logic [15:0] replay_sample,

  // Estimator reads
  input  logic        est_read_request,
  input  logic [7:0]  est_read_frame,
  input  logic [4:0]  est_read_slot,
  output logic        est_read_grant,
  output logic        est_read_valid,
  output logic [7:0]  est_read_i,
  output logic [7:0]  est_read_q
);

  localparam int MACROS = 8;

  // ==========================================================================
  // Read stage copy of the tick
  // ==========================================================================

  logic        read_tick;
  logic [2:0]  read_macro;
  logic [15:0] read_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tick <= 1'b0;
    end else begin
      read_tick <= tick;
    end
  end

  always_ff @(posedge clk) begin
    read_macro  <= tick_slot[2:0];
    read_sample <= tick_sample;
  end

  // ==========================================================================
  // Write staging
  // ==========================================================================

  logic [15:0] stage        [MACROS][3];
  logic        staged       [MACROS];
  logic [7:0]  staged_frame [MACROS];
  logic        word_done;

  assign word_done = tick && (tick_slot[4:3] == 2'd3);

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (tick && (tick_slot == 5'(8 * lane + macro))) begin
          stage[macro][lane]  <= tick_sample;
          staged_frame[macro] <= tick_frame;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!rst_n) begin
        staged[macro] <= 1'b0;
      end else if (tick && (tick_slot[2:0] == macro[2:0])) begin
        staged[macro] <= !word_done;
      end
    end
  end

  // ==========================================================================
  // Macro port schedule
  // ==========================================================================

  // A tick reserves its macro in the read cycle whether or not a replay
  // uses it, so the estimator sees the same free cycles in every frame.
  logic [MACROS-1:0] read_claim;
  logic [MACROS-1:0] write_claim;
  logic [MACROS-1:0] replay_go;
  logic [MACROS-1:0] write_go;
  logic [MACROS-1:0] est_go;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_claim[macro]  = read_tick && (read_macro == macro[2:0]);
      write_claim[macro] = word_done && (tick_slot[2:0] == macro[2:0]);
    end
  end

  assign est_read_grant = rst_n && est_read_request
                          && !read_claim[est_read_slot[2:0]]
                          && !write_claim[est_read_slot[2:0]];

  // A slot jump can put a write on a read cycle of the same macro. The
  // read wins, and the lost word belongs to the jump frame, which no
  // replay uses.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      replay_go[macro] = replay_read && read_claim[macro];
      write_go[macro]  = write_claim[macro] && !read_claim[macro];
      est_go[macro]    = est_read_grant && (est_read_slot[2:0] == macro[2:0]);
    end
  end

  logic        macro_enable  [MACROS];
  logic        macro_write   [MACROS];
  logic [7:0]  macro_address [MACROS];
  logic [63:0] macro_data    [MACROS];
  logic [63:0] macro_read    [MACROS];
  logic [63:0] capture       [MACROS];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!rst_n) begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro]  <= 1'b0;
      end else begin
        macro_enable[macro] <= replay_go[macro] || write_go[macro] || est_go[macro];
        macro_write[macro]  <= write_go[macro];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (replay_go[macro]) begin
        macro_address[macro] <= replay_read_address;
      end else if (write_go[macro]) begin
        macro_address[macro] <= tick_frame;
      end else if (est_go[macro]) begin
        macro_address[macro] <= est_read_frame;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Lane 3 is the sample of the write's own tick, now in the read stage
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_data[macro] = {read_sample,
                                stage[macro][2],
                                stage[macro][1],
                                stage[macro][0]};

    sram_sp_256x64 u_buffer (
      .clk        (clk),
      .enable     (macro_enable[macro]),
      .write      (macro_write[macro]),
      .address    (macro_address[macro]),
      .write_data (macro_data[macro]),
      .read_data  (macro_read[macro])
    );
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      capture[macro] <= macro_read[macro];
    end
  end

  // ==========================================================================
  // Replay sample
  // ==========================================================================

  logic [63:0] replay_word;

  assign replay_word = capture[replay_select_slot[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_sample <= 16'd0;
    end else if (replay_select) begin
      replay_sample <= replay_word[16*replay_select_slot[4:3] +: 16];
    end
  end

  // ==========================================================================
  // Estimator read pipeline
  // ==========================================================================

  logic        est_read_valid_1;
  logic [7:0]  est_read_frame_1;
  logic [4:0]  est_read_slot_1;
  logic        est_read_valid_2;
  logic [4:0]  est_read_slot_2;
  logic        forward_2;
  logic [15:0] forward_sample_2;
  logic        est_read_valid_3;
  logic [4:0]  est_read_slot_3;
  logic        forward_3;
  logic [15:0] forward_sample_3;
  logic        forward_1;
  logic [2:0]  forward_macro;
  logic [15:0] forward_sample_1;
  logic [63:0] est_word;
  logic [15:0] est_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_read_valid_1 <= 1'b0;
      est_read_valid_2 <= 1'b0;
      est_read_valid_3 <= 1'b0;
    end else begin
      est_read_valid_1 <= est_read_grant;
      est_read_valid_2 <= est_read_valid_1;
      est_read_valid_3 <= est_read_valid_2;
    end
  end

  // A word not yet written is read from its staging register
  assign forward_macro = est_read_slot_1[2:0];
  assign forward_1     = staged[forward_macro]
                         && (staged_frame[forward_macro] == est_read_frame_1)
                         && (est_read_slot_1[4:3] != 2'd3);

  always_comb begin
    case (est_read_slot_1[4:3])
      2'd1:    forward_sample_1 = stage[forward_macro][1];
      2'd2:    forward_sample_1 = stage[forward_macro][2];
      default: forward_sample_1 = stage[forward_macro][0];
    endcase
  end

  always_ff @(posedge clk) begin
    est_read_frame_1 <= est_read_frame;
    est_read_slot_1  <= est_read_slot;
    est_read_slot_2  <= est_read_slot_1;
    forward_2        <= forward_1;
    forward_sample_2 <= forward_sample_1;
    est_read_slot_3  <= est_read_slot_2;
    forward_3        <= forward_2;
    forward_sample_3 <= forward_sample_2;
  end

  assign est_word = capture[est_read_slot_3[2:0]];

  always_comb begin
    if (forward_3) begin
      est_sample = forward_sample_3;
    end else begin
      est_sample = est_word[16*est_read_slot_3[4:3] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_read_valid <= 1'b0;
      est_read_i     <= 8'd0;
      est_read_q     <= 8'd0;
    end else begin
      est_read_valid <= est_read_valid_3;
      if (est_read_valid_3) begin
        est_read_i <= est_sample[15:8];
        est_read_q <= est_sample[7:0];
      end
    end
  end

endmodule
