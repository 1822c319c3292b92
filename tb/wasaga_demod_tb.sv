// ============================================================================
// wasaga_demod_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module wasaga_demod_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int MAX_EDGES   = 65536;
  localparam int MAX_EVENTS  = 1024;
  localparam int MAX_OUTPUTS = 32768;
  localparam int MAX_HEADERS = 2048;
  localparam int MAX_STATUS  = 128;
  localparam int EVENT_WORDS = 8;
  localparam int OUTPUT_WORDS = 6;

  localparam logic [31:0] FILE_MAGIC = 32'h5744_CA5E;

  // Edge 0 of the stimulus is cycle START of clk_core, a clk_cfg edge
  localparam int START = 16;

  // Reset timing in edges of the domain's clock. A port is open at edge k
  // only if the pin was high at edges k - RELEASE_EDGES + 1 to k - HOLD_EDGES,
  // and the logic is in reset at edge k if the pin was low at k - RELEASE_EDGES + 1.
  localparam int RELEASE_EDGES = 4;
  localparam int HOLD_EDGES    = 2;

  // Receiver capture, as the output budget before each rising edge
  localparam realtime CFG_BUDGET_NS = 0.900;
  localparam realtime DEC_BUDGET_NS = 0.450;
  localparam realtime FAB_BUDGET_NS = 0.500;

  localparam int ERROR_PRINT_LIMIT = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core;
  logic         clk_cfg;
  logic         clk_fab;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_fab_n;

  logic         chn_valid;
  logic [7:0]   chn_i;
  logic [7:0]   chn_q;
  logic [4:0]   chn_slot;

  logic         dec_valid;
  logic [4:0]   dec_carrier;
  logic [5:0]   dec_soft_i;
  logic [5:0]   dec_soft_q;
  logic         dec_first;
  logic         dec_last;
  logic [63:0]  dec_hdr;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         fab_in_valid;
  logic [255:0] fab_in_data;
  logic         fab_out_valid;
  logic [255:0] fab_out_data;

  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wasaga_demod dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_fab_n     (rst_fab_n),
    .chn_valid     (chn_valid),
    .chn_i         (chn_i),
    .chn_q         (chn_q),
    .chn_slot      (chn_slot),
    .dec_valid     (dec_valid),
    .dec_carrier   (dec_carrier),
    .dec_soft_i    (dec_soft_i),
    .dec_soft_q    (dec_soft_q),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_hdr       (dec_hdr),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .fab_in_valid  (fab_in_valid),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run data
  // ==========================================================================

  string test_name;
  bit    trace;
  real   period_ns;
  real   fab_period_ns;

  logic [31:0] run_words [0:7];
  logic [31:0] stimulus  [0:MAX_EDGES+1];
  logic [31:0] events    [0:MAX_EVENTS*EVENT_WORDS+1];
  logic [31:0] expected  [0:MAX_OUTPUTS*OUTPUT_WORDS+1];
  logic [63:0] headers   [0:MAX_HEADERS*2+1];
  logic [31:0] status    [0:MAX_STATUS*2+1];

  int stimulus_count;
  int event_count;
  int output_count;
  int header_count;
  int status_count;

  logic [31:0] full_load_mask;
  int          estimate_carrier;
  int          estimate_first;
  int          estimate_second;
  int          estimate_jobs;
  int          drain_cycles;

  // Per-carrier queues of expected symbols and headers
  int output_next [0:MAX_OUTPUTS-1];
  int output_head [0:31];
  int output_tail [0:31];
  int header_next [0:MAX_HEADERS-1];
  int header_head [0:31];
  int header_tail [0:31];

  // Per-carrier queues of expected burst lengths, and the burst on the output
  int burst_length [0:MAX_HEADERS-1];
  int burst_next [0:MAX_HEADERS-1];
  int burst_head [0:31];
  int burst_tail [0:31];
  int burst_count;
  int burst_expected [0:31];
  int burst_symbols [0:31];

  int  error_count;
  int  cycle;
  bit  loaded;
  bit  finished;
  int  watchdog_limit;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d edge %0d: %s", cycle, cycle - START, message);
  endfunction

  function automatic int file_count(input string name, input logic [31:0] magic,
                                    input logic [31:0] count, input int limit);
    if (magic !== FILE_MAGIC) begin
      fail($sformatf("%s: missing or unreadable", name));
      return 0;
    end
    if (count > limit) begin
      fail($sformatf("%s: %0d entries, the bench holds %0d", name, count, limit));
      return 0;
    end
    return int'(count);
  endfunction

  task automatic load_run();
    string cases;
    string folder;

    // A patched copy of the project passes the folder of its own cases
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/";
    end
    folder = {cases, test_name, "/"};
    run_words[0] = '0;
    stimulus[0]  = '0;
    events[0]    = '0;
    expected[0]  = '0;
    headers[0]   = '0;
    status[0]    = '0;

    $readmemh({folder, "run.hex"}, run_words);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "headers.hex"}, headers);
    $readmemh({folder, "status.hex"}, status);

    void'(file_count("run.hex", run_words[0], run_words[1], 6));
    stimulus_count = file_count("stimulus.hex", stimulus[0], stimulus[1], MAX_EDGES);
    event_count    = file_count("events.hex", events[0], events[1], MAX_EVENTS);
    output_count   = file_count("expected.hex", expected[0], expected[1], MAX_OUTPUTS);
    header_count   = file_count("headers.hex", headers[0][31:0], headers[1][31:0], MAX_HEADERS);
    status_count   = file_count("status.hex", status[0], status[1], MAX_STATUS);

    full_load_mask   = run_words[2];
    estimate_carrier = (run_words[3] == 32'hFFFF_FFFF) ? -1 : int'(run_words[3]);
    estimate_first   = int'(run_words[4]);
    estimate_second  = int'(run_words[5]);
    estimate_jobs    = int'(run_words[6]);
    drain_cycles     = int'(run_words[7]);

    if (stimulus_count == 0)
      fail("no stimulus");

    // Chain each carrier's expected symbols and headers in order
    for (int c = 0; c < 32; c++) begin
      output_head[c] = -1;
      output_tail[c] = -1;
      header_head[c] = -1;
      header_tail[c] = -1;
    end
    for (int n = 0; n < output_count; n++) begin
      int c;
      c = int'(expected[2 + n*OUTPUT_WORDS + 1][4:0]);
      output_next[n] = -1;
      if (output_head[c] < 0)
        output_head[c] = n;
      else
        output_next[output_tail[c]] = n;
      output_tail[c] = n;
    end
    // Each expected burst runs from its dec_first to the symbol before the
    // carrier's next dec_first
    burst_count = 0;
    for (int c = 0; c < 32; c++) begin
      burst_head[c] = -1;
      burst_tail[c] = -1;
      for (int n = output_head[c]; n >= 0; n = output_next[n]) begin
        if (expected[2 + n*OUTPUT_WORDS + 4][0] && burst_count == MAX_HEADERS)
          fail($sformatf("expected.hex: more than %0d bursts", MAX_HEADERS));
        if (expected[2 + n*OUTPUT_WORDS + 4][0] && burst_count < MAX_HEADERS) begin
          burst_length[burst_count] = 0;
          burst_next[burst_count] = -1;
          if (burst_head[c] < 0)
            burst_head[c] = burst_count;
          else
            burst_next[burst_tail[c]] = burst_count;
          burst_tail[c] = burst_count;
          burst_count++;
        end
        if (burst_tail[c] >= 0)
          burst_length[burst_tail[c]]++;
      end
    end
    for (int n = 0; n < header_count; n++) begin
      int c;
      c = int'(headers[2 + n*2][4:0]);
      header_next[n] = -1;
      if (header_head[c] < 0)
        header_head[c] = n;
      else
        header_next[header_tail[c]] = n;
      header_tail[c] = n;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg is set in the same step as clk_core so that both rising edges
  // fall in one time slot, as the generated clock does in the chip.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    cycle    = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      cycle    = cycle + 1;
      clk_core = 1'b1;
      clk_cfg  = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // The high phase is rounded down to a whole picosecond and the low phase
  // takes the rest, so that the period stays at 1.111 ns.
  initial begin
    real fab_high_ns;

    clk_fab = 1'b0;
    #(0.3);
    fab_period_ns = 1.111 * period_ns;
    fab_high_ns   = $floor(fab_period_ns * 500.0) / 1000.0;
    forever begin
      #(fab_high_ns);
      clk_fab = 1'b1;
      #(fab_period_ns - fab_high_ns);
      clk_fab = 1'b0;
    end
  end

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Channelizer stimulus
  // ==========================================================================

  task automatic drive_stimulus();
    wait_cycle(START - 1);
    @(negedge clk_core);
    for (int e = 0; e < stimulus_count; e++) begin
      logic [31:0] word;
      word      = stimulus[2 + e];
      chn_valid = word[24];
      chn_slot  = word[20:16];
      chn_i     = word[15:8];
      chn_q     = word[7:0];
      @(negedge clk_core);
    end
    chn_valid = 1'b0;
    chn_slot  = '0;
    chn_i     = '0;
    chn_q     = '0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drive_resets();
    for (int n = 0; n < event_count; n++) begin
      int   base;
      int   kind;
      int   target;
      int   length;
      real  phase;

      base   = 2 + n*EVENT_WORDS;
      kind   = int'(events[base + 1]);
      target = START + int'(events[base]);
      length = int'(events[base + 5]);
      phase  = period_ns * real'(events[base + 6]) / 256.0;
      if (kind < 3)
        continue;

      if (cycle >= target - 1)
        fail($sformatf("reset event %0d at edge %0d comes too late", n, target - START));
      wait_cycle(target - 1);
      #(phase);
      case (kind)
        3: rst_core_n = 1'b0;
        4: rst_cfg_n  = 1'b0;
        default: rst_fab_n = 1'b0;
      endcase

      wait_cycle(target + length - 1);
      #(phase);
      case (kind)
        3: rst_core_n = 1'b1;
        4: rst_cfg_n  = 1'b1;
        default: rst_fab_n = 1'b1;
      endcase
    end
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  // Carrier map as written, for the full-load slot check
  logic [31:0] carrier_enabled;
  logic [1:0]  carrier_size [0:31];

  // A write with order 1 (address) or 2 (data) offers that channel after
  // edge target - lead and the other one after edge target - 2
  task automatic axi_write(input int target, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int lead, input logic [1:0] response,
                           input int ready_delay, input bit exact, input logic [1:0] order);
    bit address_done;
    bit data_done;
    int address_cycle;
    int data_cycle;
    int accept_cycle;
    int deadline;

    if (exact)
      wait_cycle(target - lead);
    deadline = (exact ? target : cycle) + 64;
    @(negedge clk_core);
    cfg_awvalid = (order != 2'd2);
    cfg_awaddr  = address;
    cfg_wvalid  = (order != 2'd1);
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_bready  = (ready_delay == 0);

    // Address and data
    address_done  = 1'b0;
    data_done     = 1'b0;
    address_cycle = -1;
    data_cycle    = -1;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (address_done && cfg_awready)
        fail($sformatf("write %03h: cfg_awready high while the address is held", address));
      if (data_done && cfg_wready)
        fail($sformatf("write %03h: cfg_wready high while the data is held", address));
      if (cfg_awvalid && cfg_awready) begin
        address_done  = 1'b1;
        address_cycle = cycle;
      end
      if (cfg_wvalid && cfg_wready) begin
        data_done  = 1'b1;
        data_cycle = cycle;
      end
      @(negedge clk_core);
      if (address_done)
        cfg_awvalid = 1'b0;
      if (data_done)
        cfg_wvalid = 1'b0;
      if (order != 2'd0 && cycle >= target - 2) begin
        cfg_awvalid = !address_done;
        cfg_wvalid  = !data_done;
      end
      if (cycle > deadline && !(address_done && data_done)) begin
        fail($sformatf("write %03h for edge %0d never accepted", address, target - START));
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        return;
      end
    end
    accept_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
    if (order == 2'd0 && address_cycle != data_cycle)
      fail($sformatf("write %03h: address and data accepted at different edges", address));
    if ((order == 2'd1 && address_cycle >= data_cycle) || (order == 2'd2 && data_cycle >= address_cycle))
      fail($sformatf("write %03h: channel offered first was not accepted first", address));
    if (exact && accept_cycle != target)
      fail($sformatf("write %03h accepted at edge %0d, due at edge %0d",
                     address, accept_cycle - START, target - START));

    wait_response(1'b1, address, accept_cycle, response, '0, '0, ready_delay);

    if (address >= 12'h100 && address < 12'h180 && strobe[0]) begin
      carrier_enabled[address[6:2]] = data[0];
      carrier_size[address[6:2]]    = data[2:1];
    end
  endtask

  task automatic axi_read(input int target, input logic [11:0] address, input logic [31:0] value,
                          input logic [31:0] mask, input int lead, input logic [1:0] response,
                          input int ready_delay, input bit exact);
    int accept_cycle;
    int deadline;

    if (exact)
      wait_cycle(target - lead);
    deadline = (exact ? target : cycle) + 64;
    @(negedge clk_core);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_rready  = (ready_delay == 0);

    // Address
    accept_cycle = -1;
    while (accept_cycle < 0) begin
      @(posedge clk_cfg);
      if (cfg_arvalid && cfg_arready)
        accept_cycle = cycle;
      @(negedge clk_core);
      if (accept_cycle >= 0)
        cfg_arvalid = 1'b0;
      if (accept_cycle < 0 && cycle > deadline) begin
        fail($sformatf("read %03h for edge %0d never accepted", address, target - START));
        cfg_arvalid = 1'b0;
        return;
      end
    end
    if (exact && accept_cycle != target)
      fail($sformatf("read %03h accepted at edge %0d, due at edge %0d",
                     address, accept_cycle - START, target - START));

    wait_response(1'b0, address, accept_cycle, response, value, mask, ready_delay);
  endtask

  // Response one clk_cfg cycle after acceptance, held until ready
  task automatic wait_response(input bit write, input logic [11:0] address, input int accept_cycle,
                               input logic [1:0] response, input logic [31:0] value,
                               input logic [31:0] mask, input int ready_delay);
    string what;
    int    seen_cycle;
    int    held;
    logic  valid;
    logic  ready;
    logic [1:0] code;

    what = write ? "write" : "read";
    seen_cycle = -1;
    held = 0;
    for (int edges = 0; edges < 32 + ready_delay; edges++) begin
      @(posedge clk_cfg);
      valid = write ? cfg_bvalid : cfg_rvalid;
      ready = write ? cfg_bready : cfg_rready;
      code  = write ? cfg_bresp : cfg_rresp;
      if (valid && seen_cycle < 0) begin
        seen_cycle = cycle;
        if (cycle != accept_cycle + 2)
          fail($sformatf("%s %03h: response %0d cycles after acceptance", what, address, cycle - accept_cycle));
      end else if (seen_cycle >= 0 && !valid) begin
        fail($sformatf("%s %03h: response valid fell before ready", what, address));
      end
      if (valid && ready) begin
        if (code !== response)
          fail($sformatf("%s %03h: response code %0d, expected %0d", what, address, code, response));
        if (!write && (cfg_rdata & mask) !== (value & mask))
          fail($sformatf("read %03h: %08h, expected %08h under mask %08h", address, cfg_rdata, value, mask));
        break;
      end
      if (valid)
        held++;
      @(negedge clk_core);
      if (held >= ready_delay) begin
        cfg_bready = 1'b1;
        cfg_rready = 1'b1;
      end
    end
    if (seen_cycle < 0)
      fail($sformatf("%s %03h: no response", what, address));
    @(negedge clk_core);
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
  endtask

  task automatic drive_configuration();
    for (int n = 0; n < event_count; n++) begin
      int base;
      int kind;
      int target;
      int lead;

      base   = 2 + n*EVENT_WORDS;
      kind   = int'(events[base + 1]);
      target = START + int'(events[base]);
      lead   = int'(events[base + 5]);
      if (kind > 2)
        continue;
      if (cycle >= target - lead)
        fail($sformatf("event %0d at edge %0d overlaps the transfer before it", n, target - START));
      if (kind == 1)
        axi_write(target, events[base + 2][11:0], events[base + 3], events[base + 4][3:0], lead,
                  events[base + 6][1:0], int'(events[base + 7]), 1'b1, events[base + 4][5:4]);
      else
        axi_read(target, events[base + 2][11:0], events[base + 3], events[base + 4], lead,
                 events[base + 6][1:0], int'(events[base + 7]), 1'b1);
    end
  endtask

  // No transfer while the port is closed by reset
  logic [RELEASE_EDGES-1:0] cfg_pins;
  bit                       cfg_port_open;

  always @(posedge clk_cfg) begin
    cfg_pins      = {cfg_pins[RELEASE_EDGES-2:0], rst_cfg_n};
    cfg_port_open = &cfg_pins[RELEASE_EDGES-1:HOLD_EDGES];
    if (!cfg_port_open && monitor_on) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)
        fail("AXI handshake output high while the clk_cfg port is closed by reset");
    end
  end

  // ==========================================================================
  // Soft output
  // ==========================================================================

  logic [RELEASE_EDGES-1:0] core_pins;
  bit                       core_port_open;
  bit  monitor_on;
  int  matched_count;
  int  edge_offset_min;
  int  edge_offset_max;

  // Full-load window and estimate spacing
  logic [31:0] in_data;
  bit          window_open;
  int          window_cycles;
  int          window_symbols;
  int          window_kept_cycles;
  int          window_kept_symbols;
  longint      total_window_cycles;
  longint      total_window_symbols;
  int          estimate_bursts_seen;
  int          estimate_first_edge;
  int          estimate_second_edge;

  property single_cycle_output;
    @(posedge clk_core) disable iff (!monitor_on) dec_valid |=> !dec_valid;
  endproperty

  assert property (single_cycle_output)
    else $error("dec_valid high in two consecutive cycles");

  function automatic void check_symbol();
    int c;
    int n;
    int base;
    int h;

    c = int'(dec_carrier);
    n = output_head[c];
    if (n < 0) begin
      fail($sformatf("unexpected symbol on carrier %0d", c));
      return;
    end
    output_head[c] = output_next[n];
    base = 2 + n*OUTPUT_WORDS;

    if (dec_soft_i !== expected[base + 2][5:0] || dec_soft_q !== expected[base + 3][5:0]
        || dec_first !== expected[base + 4][0] || dec_last !== expected[base + 5][0])
      fail($sformatf("carrier %0d symbol %0d: soft %0d %0d first %0b last %0b, expected %0d %0d %0b %0b",
                     c, n, $signed(dec_soft_i), $signed(dec_soft_q), dec_first, dec_last,
                     $signed(expected[base + 2][5:0]), $signed(expected[base + 3][5:0]),
                     expected[base + 4][0], expected[base + 5][0]));

    if (dec_first) begin
      h = header_head[c];
      if (h < 0)
        fail($sformatf("carrier %0d: header with no expected burst", c));
      else begin
        header_head[c] = header_next[h];
        if (dec_hdr !== headers[2 + h*2 + 1])
          fail($sformatf("carrier %0d: header %016h, expected %016h", c, dec_hdr, headers[2 + h*2 + 1]));
      end
    end else if (dec_hdr !== '0) begin
      fail($sformatf("carrier %0d: dec_hdr %016h without dec_first", c, dec_hdr));
    end

    // Burst length, counted from dec_first to dec_last
    if (dec_first) begin
      burst_symbols[c] = 0;
      burst_expected[c] = -1;
      if (burst_head[c] >= 0) begin
        burst_expected[c] = burst_length[burst_head[c]];
        burst_head[c] = burst_next[burst_head[c]];
      end
    end
    burst_symbols[c]++;
    if (dec_last && burst_symbols[c] != burst_expected[c])
      fail($sformatf("carrier %0d: burst of %0d symbols, expected %0d", c, burst_symbols[c],
                     burst_expected[c]));

    if (int'(expected[base]) - (cycle - START) < edge_offset_min)
      edge_offset_min = int'(expected[base]) - (cycle - START);
    if (int'(expected[base]) - (cycle - START) > edge_offset_max)
      edge_offset_max = int'(expected[base]) - (cycle - START);
    matched_count++;
  endfunction

  always @(posedge clk_core) begin
    core_pins      = {core_pins[RELEASE_EDGES-2:0], rst_core_n};
    core_port_open = &core_pins[RELEASE_EDGES-1:HOLD_EDGES];

    if (monitor_on) begin
      if (dec_valid && !core_port_open)
        fail("dec_valid high while the clk_core port is closed by reset");

      if (dec_valid && trace)
        $display("TRACE edge %0d carrier %0d soft %0d %0d first %0b last %0b header %016h",
                 cycle - START, dec_carrier, $signed(dec_soft_i), $signed(dec_soft_q),
                 dec_first, dec_last, dec_hdr);
      if (dec_valid && loaded)
        check_symbol();

      // Full-load window, counted in whole 64-cycle release periods
      if (window_open) begin
        window_cycles++;
        if (dec_valid)
          window_symbols++;
        if (window_cycles % 64 == 0) begin
          window_kept_cycles  = window_cycles;
          window_kept_symbols = window_symbols;
        end
      end
      // Burst framing: dec_first opens a burst and dec_last closes it
      if (!core_port_open)
        in_data = '0;
      if (dec_valid && dec_first && in_data[dec_carrier])
        fail($sformatf("carrier %0d: dec_first before the last burst ended", dec_carrier));
      if (dec_valid && !dec_first && !in_data[dec_carrier])
        fail($sformatf("carrier %0d: symbol outside a burst", dec_carrier));
      if (dec_valid && dec_first)
        in_data[dec_carrier] = 1'b1;
      if (dec_valid && dec_last)
        in_data[dec_carrier] = 1'b0;
      if (window_open && dec_valid && dec_last && full_load_mask[dec_carrier]) begin
        window_open = 1'b0;
        total_window_cycles  += window_kept_cycles;
        total_window_symbols += window_kept_symbols;
      end else if (!window_open && full_load_mask != 0 && (in_data & full_load_mask) == full_load_mask) begin
        window_open    = 1'b1;
        window_cycles  = 0;
        window_symbols = 0;
        window_kept_cycles  = 0;
        window_kept_symbols = 0;
      end

      // Estimate spacing from two bursts of one carrier
      if (dec_valid && dec_first && int'(dec_carrier) == estimate_carrier) begin
        if (estimate_bursts_seen == estimate_first)
          estimate_first_edge = cycle - START;
        if (estimate_bursts_seen == estimate_second)
          estimate_second_edge = cycle - START;
        estimate_bursts_seen++;
      end
    end

    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Fabric pass-through
  // ==========================================================================

  logic [63:0]              fab_state;
  logic [RELEASE_EDGES-1:0] fab_pins;
  bit                       fab_port_open;
  int                       fab_high_edges;
  logic                     fab_first_valid;
  logic                     fab_second_valid;
  logic [255:0]             fab_first_data;
  logic [255:0]             fab_second_data;
  int                       fab_checked;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // Valid is held high around a reset so that the first accepted edge
  // carries data.
  always @(negedge clk_fab) begin
    for (int word = 0; word < 4; word++) begin
      fab_state = xorshift(fab_state);
      fab_in_data[word*64 +: 64] = fab_state;
    end
    fab_state = xorshift(fab_state);
    fab_in_valid = (fab_state[2:0] != 3'd0) || !rst_fab_n || fab_high_edges < 8;
  end

  // The two stages are followed edge by edge, with the logic reset and the
  // port taken from the pin as sampled at earlier edges. The bench starts
  // in reset, so the data is checked at every edge.
  always @(posedge clk_fab) begin
    logic expect_valid;

    fab_pins       = {fab_pins[RELEASE_EDGES-2:0], rst_fab_n};
    fab_port_open  = &fab_pins[RELEASE_EDGES-1:HOLD_EDGES];
    fab_high_edges = rst_fab_n ? fab_high_edges + 1 : 0;
    expect_valid   = fab_second_valid && fab_port_open;
    if (monitor_on) begin
      if (fab_out_valid !== expect_valid)
        fail($sformatf("fab_out_valid %b, expected %b", fab_out_valid, expect_valid));
      else if (expect_valid && fab_out_data !== fab_second_data)
        fail("fab_out_data differs from the word that went in two clk_fab edges before");
      else if (!expect_valid && fab_out_data !== fab_second_data)
        fail("fab_out_data changed without fab_out_valid");
      if (expect_valid)
        fab_checked++;
    end

    if (!fab_pins[RELEASE_EDGES-1]) begin
      fab_first_valid  = 1'b0;
      fab_second_valid = 1'b0;
      fab_first_data   = '0;
      fab_second_data  = '0;
    end else begin
      fab_second_valid = fab_first_valid;
      if (fab_first_valid)
        fab_second_data = fab_first_data;
      fab_first_valid = fab_in_valid;
      if (fab_in_valid)
        fab_first_data = fab_in_data;
    end
  end

  // ==========================================================================
  // Handshake output stability
  // ==========================================================================

  // A handshake output may change at a rising edge of its clock but never
  // inside the output budget before one, where the receiver may already be
  // capturing it. A reset pin falling there must not move it.
  realtime cfg_changed [0:4];
  realtime dec_changed;
  realtime fab_changed;

  function automatic void check_stable(input string name, input realtime changed,
                                       input realtime budget_ns);
    if (changed < $realtime && changed > $realtime - budget_ns)
      fail($sformatf("%s changed %0.0f ps before a rising edge of its clock, inside the %0.0f ps output budget",
                     name, 1000.0 * ($realtime - changed), 1000.0 * budget_ns));
  endfunction

  // Edge events, because a plain event list is taken as combinational logic
  // by the simulator and would not keep the time of the change.
  always @(posedge cfg_awready or negedge cfg_awready)     cfg_changed[0] = $realtime;
  always @(posedge cfg_wready or negedge cfg_wready)       cfg_changed[1] = $realtime;
  always @(posedge cfg_arready or negedge cfg_arready)     cfg_changed[2] = $realtime;
  always @(posedge cfg_bvalid or negedge cfg_bvalid)       cfg_changed[3] = $realtime;
  always @(posedge cfg_rvalid or negedge cfg_rvalid)       cfg_changed[4] = $realtime;
  always @(posedge dec_valid or negedge dec_valid)         dec_changed    = $realtime;
  always @(posedge fab_out_valid or negedge fab_out_valid) fab_changed    = $realtime;

  always @(posedge clk_cfg) begin
    if (monitor_on) begin
      check_stable("cfg_awready", cfg_changed[0], CFG_BUDGET_NS);
      check_stable("cfg_wready", cfg_changed[1], CFG_BUDGET_NS);
      check_stable("cfg_arready", cfg_changed[2], CFG_BUDGET_NS);
      check_stable("cfg_bvalid", cfg_changed[3], CFG_BUDGET_NS);
      check_stable("cfg_rvalid", cfg_changed[4], CFG_BUDGET_NS);
    end
  end

  always @(posedge clk_core) begin
    if (monitor_on)
      check_stable("dec_valid", dec_changed, DEC_BUDGET_NS);
  end

  always @(posedge clk_fab) begin
    if (monitor_on)
      check_stable("fab_out_valid", fab_changed, FAB_BUDGET_NS);
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // The drivers are started by an event rather than forked, because a long
  // process holding a fork does not compile once it is split into a file of
  // its own.
  event run_start;
  bit   stimulus_done;
  bit   resets_done;
  bit   configuration_done;

  initial begin
    @(run_start);
    drive_stimulus();
    stimulus_done = 1'b1;
  end

  initial begin
    @(run_start);
    drive_resets();
    resets_done = 1'b1;
  end

  initial begin
    @(run_start);
    drive_configuration();
    configuration_done = 1'b1;
  end

  initial begin
    logic [11:0] idle_address;

    // Bench state, set before any use because a random start fills it
    error_count          = 0;
    trace                = 1'b0;
    loaded               = 1'b0;
    finished             = 1'b0;
    monitor_on           = 1'b0;
    watchdog_limit       = START + 1000;
    matched_count        = 0;
    edge_offset_min      = 0;
    edge_offset_max      = 0;
    in_data              = '0;
    window_open          = 1'b0;
    window_cycles        = 0;
    window_symbols       = 0;
    window_kept_cycles   = 0;
    window_kept_symbols  = 0;
    total_window_cycles  = 0;
    total_window_symbols = 0;
    estimate_bursts_seen = 0;
    estimate_first_edge  = -1;
    estimate_second_edge = -1;
    carrier_enabled      = '0;
    core_pins            = '0;
    cfg_pins             = '0;
    fab_pins             = '0;
    core_port_open       = 1'b0;
    cfg_port_open        = 1'b0;
    fab_port_open        = 1'b0;
    fab_high_edges       = 0;
    fab_checked          = 0;
    fab_state            = 64'h9E37_79B9_7F4A_7C15;
    fab_first_valid      = 1'b0;
    fab_second_valid     = 1'b0;
    fab_first_data       = '0;
    fab_second_data      = '0;
    for (int n = 0; n < 5; n++)
      cfg_changed[n] = -1.0;
    dec_changed          = -1.0;
    fab_changed          = -1.0;
    for (int c = 0; c < 32; c++) begin
      carrier_size[c]   = '0;
      burst_symbols[c]  = 0;
      burst_expected[c] = -1;
    end

    // Ports
    rst_core_n   = 1'b1;
    rst_cfg_n    = 1'b1;
    rst_fab_n    = 1'b1;
    chn_valid    = 1'b0;
    chn_i        = '0;
    chn_q        = '0;
    chn_slot     = '0;
    cfg_awvalid  = 1'b0;
    cfg_awaddr   = '0;
    cfg_wvalid   = 1'b0;
    cfg_wdata    = '0;
    cfg_wstrb    = '0;
    cfg_bready   = 1'b1;
    cfg_arvalid  = 1'b0;
    cfg_araddr   = '0;
    cfg_rready   = 1'b1;
    fab_in_valid = 1'b0;
    fab_in_data  = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;

    // Power-on reset, asserted before the first edge
    #(0.1);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_fab_n  = 1'b0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      test_name = "none";
    end
    load_run();
    loaded = 1'b1;

    // Checks start once every synchronizer has sampled the pins low
    wait_cycle(2 * RELEASE_EDGES);
    monitor_on = 1'b1;
    watchdog_limit = START + stimulus_count + drain_cycles + 16*status_count + 2000;
    $display("RUN %s: %0d edges, %0d events, %0d symbols, %0d headers, %0d status registers, period %0.3f ns",
             test_name, stimulus_count, event_count, output_count, header_count, status_count, period_ns);

    // Releases put edge 0 in the first cycle out of reset in every domain
    wait_cycle(START - 2 * RELEASE_EDGES + 1);
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_cycle(START - RELEASE_EDGES);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    stimulus_done      = 1'b0;
    resets_done        = 1'b0;
    configuration_done = 1'b0;
    -> run_start;
    wait (stimulus_done && resets_done && configuration_done);

    // Drain, then the end-of-run registers
    wait_cycle(START + stimulus_count + drain_cycles);
    for (int n = 0; n < status_count; n++)
      axi_read(0, status[2 + n*2][11:0], status[2 + n*2 + 1], 32'hFFFF_FFFF, 0, 2'b00, 0, 1'b0);

    // Unmapped read after the run
    idle_address = 12'hFFC;
    axi_read(0, idle_address, 32'h0, 32'hFFFF_FFFF, 0, 2'b10, 0, 1'b0);

    if (window_open) begin
      total_window_cycles  += window_kept_cycles;
      total_window_symbols += window_kept_symbols;
    end

    // Leftover expectations
    for (int c = 0; c < 32; c++) begin
      int missing;
      missing = 0;
      for (int n = output_head[c]; n >= 0; n = output_next[n])
        missing++;
      if (missing > 0)
        fail($sformatf("carrier %0d: %0d expected symbols never came", c, missing));
      if (header_head[c] >= 0)
        fail($sformatf("carrier %0d: expected headers never came", c));
    end
    if (matched_count != output_count)
      fail($sformatf("%0d symbols matched of %0d expected", matched_count, output_count));

    // Figures
    if (full_load_mask != 0) begin
      logic [31:0] covered;
      covered = '0;
      for (int c = 0; c < 32; c++)
        if (full_load_mask[c])
          for (int lane = 0; lane < (1 << carrier_size[c]); lane++)
            covered[c + lane * (32 >> carrier_size[c])] = 1'b1;
      if (covered != 32'hFFFF_FFFF || (full_load_mask & ~carrier_enabled) != 0)
        fail($sformatf("full-load carriers cover slots %08h, enabled carriers %08h, mask %08h",
                       covered, carrier_enabled, full_load_mask));
      if (total_window_cycles < 512)
        fail($sformatf("full-load window of %0d cycles, at least 512 needed", total_window_cycles));
      else
        $display("FIGURE cycles_per_symbol %0.3f",
                 real'(total_window_cycles) / real'(total_window_symbols));
      $display("INFO full-load window of %0d cycles with %0d symbols", total_window_cycles, total_window_symbols);
    end
    if (estimate_carrier >= 0) begin
      if (estimate_first_edge < 0 || estimate_second_edge < 0 || estimate_jobs <= 0)
        fail("estimate spacing: bursts not seen");
      else
        $display("FIGURE cycles_per_estimate %0.2f",
                 real'(estimate_second_edge - estimate_first_edge) / real'(estimate_jobs));
    end

    $display("SUMMARY %0d symbols matched, %0d fabric words checked, output edge minus model edge %0d to %0d",
             matched_count, fab_checked, -edge_offset_max, -edge_offset_min);
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
