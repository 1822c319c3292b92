// ============================================================================
// ingress_input.sv
// Channelizer input register, slot sequence and carrier map
// ============================================================================

module ingress_input
  import wasaga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Channelizer
  input  logic                   chn_valid,
  input  logic [7:0]             chn_i,
  input  logic [7:0]             chn_q,
  input  logic [4:0]             chn_slot,

  // Carrier map and running replays
  input  logic [CARRIERS-1:0]    map_enable,
  input  logic [CARRIERS*2-1:0]  map_size,
  input  logic [CARRIERS-1:0]    replay_active,
  input  logic [CARRIERS*2-1:0]  replay_size,

  // Tick
  output logic                   tick,
  output logic [4:0]             tick_slot,
  output logic [12:0]            tick_frame,
  output logic [15:0]            tick_sample,
  output logic                   tick_jump,
  output logic [8:0]             tick_history,

  // Live sample
  output logic                   live_valid,
  output logic [4:0]             live_carrier,
  output logic [1:0]             live_size,
  output logic [2:0]             live_lane,
  output logic                   live_phase,
  output logic                   live_first,

  // Slot owner for the replay scheduler
  output logic                   owner_valid,
  output logic [4:0]             owner_carrier,
  output logic [2:0]             owner_lane
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic       input_valid;
  logic [7:0] input_i;
  logic [7:0] input_q;
  logic [4:0] input_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chn_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i    <= chn_i;
    input_q    <= chn_q;
    input_slot <= chn_slot;
  end

  // ==========================================================================
  // Slot sequence and frame counter
  // ==========================================================================

  logic        aligned;
  logic [4:0]  expected_slot;
  logic        slot_jump;
  logic        slot_wrap;
  logic [12:0] frame_next;
  logic [8:0]  history_next;

  always_comb begin
    expected_slot = tick_slot + 5'd1;
    slot_jump     = aligned && (input_slot != expected_slot);
    slot_wrap     = aligned && (input_slot <= tick_slot);
    frame_next    = tick_frame + {12'd0, slot_wrap};

    // Frames since the last reset or jump, held at 256
    if (slot_jump) begin
      history_next = 9'd0;
    end else if (slot_wrap && !tick_history[8]) begin
      history_next = tick_history + 9'd1;
    end else begin
      history_next = tick_history;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned      <= 1'b0;
      tick         <= 1'b0;
      tick_jump    <= 1'b0;
      tick_slot    <= 5'd0;
      tick_frame   <= 13'd0;
      tick_history <= 9'd0;
    end else begin
      tick      <= input_valid;
      tick_jump <= input_valid && slot_jump;
      if (input_valid) begin
        aligned      <= 1'b1;
        tick_slot    <= input_slot;
        tick_frame   <= frame_next;
        tick_history <= history_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    tick_sample <= {input_i, input_q};
  end

  // ==========================================================================
  // Carrier map
  // ==========================================================================

  // Slot s can only belong to carrier s mod 32/k for size k
  logic [4:0] candidate    [4];
  logic [2:0] lane         [4];
  logic [3:0] map_hit;
  logic [3:0] replay_hit;

  always_comb begin
    candidate[0] = input_slot;
    candidate[1] = {1'b0, input_slot[3:0]};
    candidate[2] = {2'b0, input_slot[2:0]};
    candidate[3] = {3'b0, input_slot[1:0]};
    lane[0]      = 3'd0;
    lane[1]      = {2'b0, input_slot[4]};
    lane[2]      = {1'b0, input_slot[4:3]};
    lane[3]      = input_slot[4:2];
    for (int size = 0; size < 4; size++) begin
      map_hit[size]    = map_enable[candidate[size]]
                         && (map_size[2*candidate[size] +: 2] == size[1:0]);
      replay_hit[size] = replay_active[candidate[size]]
                         && (replay_size[2*candidate[size] +: 2] == size[1:0]);
    end
  end

  // Map lookup
  logic       map_found;
  logic [1:0] map_found_size;
  logic       replay_found;
  logic [1:0] replay_found_size;
  logic [4:0] map_carrier;
  logic       phase_next;

  always_comb begin
    map_found         = 1'b0;
    map_found_size    = 2'd0;
    replay_found      = 1'b0;
    replay_found_size = 2'd0;
    for (int size = 3; size >= 0; size--) begin
      if (map_hit[size]) begin
        map_found      = 1'b1;
        map_found_size = size[1:0];
      end
      if (replay_hit[size]) begin
        replay_found      = 1'b1;
        replay_found_size = size[1:0];
      end
    end
    map_carrier = candidate[map_found_size];
    if (map_found_size == 2'd0) begin
      phase_next = frame_next[0];
    end else begin
      phase_next = lane[map_found_size][0];
    end
  end

  // ==========================================================================
  // Live and owner registers
  // ==========================================================================

  logic [CARRIERS-1:0] seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid  <= 1'b0;
      owner_valid <= 1'b0;
    end else begin
      live_valid  <= input_valid && map_found;
      owner_valid <= input_valid && (map_found || replay_found);
    end
  end

  always_ff @(posedge clk) begin
    live_carrier <= map_carrier;
    live_size    <= map_found_size;
    live_lane    <= lane[map_found_size];
    live_phase   <= phase_next;
    live_first   <= !seen[map_carrier];
    if (replay_found) begin
      owner_carrier <= candidate[replay_found_size];
      owner_lane    <= lane[replay_found_size];
    end else begin
      owner_carrier <= map_carrier;
      owner_lane    <= lane[map_found_size];
    end
  end

  // First sample since enable or reset
  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (!rst_n || !map_enable[carrier]) begin
        seen[carrier] <= 1'b0;
      end else if (input_valid && map_found && (map_carrier == carrier[4:0])) begin
        seen[carrier] <= 1'b1;
      end
    end
  end

endmodule
