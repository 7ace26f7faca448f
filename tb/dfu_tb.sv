// ============================================================================
// dfu_tb.sv : self-checking top-level testbench of dfu_top
// ============================================================================

`timescale 1ns/1ps

module dfu_tb;
  import dfu_ref_model::*;

  localparam int HIT_LATENCY   = 8;
  localparam int WINDOW_DEPTH  = 24;
  localparam int READY_RISE    = 259;
  localparam int INVALIDATE_READY_RISE = 258;
  localparam int WINDOW_CYCLES = 1000;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic axi_clock;
  logic cfg_clken;

  // The SoC's AXI clock runs at half the core clock and rises with it. Both
  // come from one process because Verilator can lose an edge when two
  // delays end at the same instant.
  initial begin
    period_ns = 0.94;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk       = 0;
    axi_clock = 0;
    forever begin
      #(period_ns / 2.0);
      clk       = 1;
      axi_clock = !axi_clock;
      #(period_ns / 2.0);
      clk       = 0;
    end
  end

  // cfg_clken is high in the core cycle that ends at an AXI clock rising edge.
  initial cfg_clken = 0;
  always @(negedge clk)
    cfg_clken = !axi_clock;

  always @(negedge clk)
    cycle = cycle + 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic           rst_n;
  logic           cfg_rst_n;
  logic           l2_rst_n;
  logic [15:0]    lane_req_valid;
  logic [15:0]    lane_req_ready;
  logic [511:0]   lane_req_handle;
  logic [15:0]    lane_req_sampler;
  logic [15:0]    lane_desc_valid;
  logic [15:0]    lane_desc_ready;
  logic [2559:0]  lane_desc_data;
  logic           texel_in_valid;
  logic [511:0]   texel_in_data;
  logic           texel_out_valid;
  logic [511:0]   texel_out_data;
  logic           l2_req_valid;
  logic           l2_req_ready;
  logic [39:0]    l2_req_addr;
  logic [7:0]     l2_req_id;
  logic           l2_fill_valid;
  logic           l2_fill_ready;
  logic [7:0]     l2_fill_id;
  logic [127:0]   l2_fill_data;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [11:0]    axi_awaddr;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [11:0]    axi_araddr;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;
  logic           scan_en;
  logic [37:0]    scan_in;
  logic [37:0]    scan_out;

  dfu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_clken        (cfg_clken),
    .l2_rst_n         (l2_rst_n),
    .lane_req_valid   (lane_req_valid),
    .lane_req_ready   (lane_req_ready),
    .lane_req_handle  (lane_req_handle),
    .lane_req_sampler (lane_req_sampler),
    .lane_desc_valid  (lane_desc_valid),
    .lane_desc_ready  (lane_desc_ready),
    .lane_desc_data   (lane_desc_data),
    .texel_in_valid   (texel_in_valid),
    .texel_in_data    (texel_in_data),
    .texel_out_valid  (texel_out_valid),
    .texel_out_data   (texel_out_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    scan_en = 0;
    scan_in = '0;
  end

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------

  // Bit k is set when a reset was sampled k+1 edges before the current one.
  // Every reset rule is timed from those edges. The L2 path reset flushes the
  // core as the other two do.
  logic          checking;
  logic [511:0]  reset_history;

  initial begin
    checking      = 0;
    reset_history = '1;
    rst_n         = 0;
    cfg_rst_n     = 0;
    l2_rst_n      = 0;
  end

  longint        last_reset_edge;
  initial last_reset_edge = 0;

  always @(posedge clk) begin
    if (!(rst_n && cfg_rst_n && l2_rst_n))
      last_reset_edge <= cycle;
    reset_history <= {reset_history[510:0], !(rst_n && cfg_rst_n && l2_rst_n)};
  end

  // Lane readiness through resets, invalidations and their tag sweeps
  always @(posedge clk) begin
    longint since_invalidate;
    if (checking) begin
      if (|reset_history[READY_RISE-2:1] && lane_req_ready != 16'd0)
        fail($sformatf("lane_req_ready %04h high during a reset or its tag sweep", lane_req_ready));
      if (reset_history[READY_RISE-1] && reset_history[READY_RISE-2:0] == '0
          && lane_req_ready != 16'hFFFF)
        fail($sformatf("lane_req_ready %04h not high in cycle u+%0d after a reset", lane_req_ready,
                       READY_RISE));
      since_invalidate = cycle - axi.invalidate_start;
      if (since_invalidate >= 2 && since_invalidate < INVALIDATE_READY_RISE && lane_req_ready != 16'd0)
        fail($sformatf("lane_req_ready %04h high during the invalidation sweep", lane_req_ready));
      if (since_invalidate == INVALIDATE_READY_RISE && lane_req_ready != 16'hFFFF)
        fail($sformatf("lane_req_ready %04h not high in cycle p+%0d after an invalidation",
                       lane_req_ready, INVALIDATE_READY_RISE));
    end
  end

  // --------------------------------------------------------------------------
  // Configuration clock phase (R12)
  // --------------------------------------------------------------------------

  realtime last_clk_rise;
  realtime last_axi_rise;
  logic    previous_clken;
  logic    clken_at_edge;
  longint  phase_checks;

  initial begin
    last_clk_rise  = -1.0;
    last_axi_rise  = -2.0;
    previous_clken = 0;
    clken_at_edge  = 0;
    phase_checks   = 0;
  end

  always @(posedge axi_clock)
    last_axi_rise = $realtime;

  always @(posedge clk) begin
    last_clk_rise  = $realtime;
    previous_clken = clken_at_edge;
    clken_at_edge  = cfg_clken;
  end

  always @(negedge clk) begin
    if (cycle > 4) begin
      if (clken_at_edge == previous_clken)
        fail("cfg_clken did not alternate");
      if (clken_at_edge && last_axi_rise != last_clk_rise)
        fail("a cfg_clk rising edge is not an AXI clock rising edge");
      if (!clken_at_edge && last_axi_rise == last_clk_rise)
        fail("an AXI clock rising edge passed without a cfg_clk edge");
      phase_checks++;
    end
  end

  // --------------------------------------------------------------------------
  // Agents and scoreboard
  // --------------------------------------------------------------------------

  heap_config_t heap_config;

  dfu_lane_driver lanes (
    .clk         (clk),
    .req_valid   (lane_req_valid),
    .req_ready   (lane_req_ready),
    .req_handle  (lane_req_handle),
    .req_sampler (lane_req_sampler),
    .desc_ready  (lane_desc_ready)
  );

  dfu_scoreboard scoreboard (
    .clk           (clk),
    .checking      (checking),
    .reset_history (reset_history),
    .heap_config   (heap_config),
    .req_valid     (lane_req_valid),
    .req_ready     (lane_req_ready),
    .req_handle    (lane_req_handle),
    .req_sampler   (lane_req_sampler),
    .desc_valid    (lane_desc_valid),
    .desc_ready    (lane_desc_ready),
    .desc_data     (lane_desc_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id)
  );

  dfu_l2_model l2 (
    .clk                (clk),
    .checking           (checking),
    .reset_history      (reset_history),
    .l2_rst_n           (l2_rst_n),
    .req_valid          (l2_req_valid),
    .req_ready          (l2_req_ready),
    .req_addr           (l2_req_addr),
    .req_id             (l2_req_id),
    .fill_valid         (l2_fill_valid),
    .fill_ready         (l2_fill_ready),
    .fill_id            (l2_fill_id),
    .fill_data          (l2_fill_data)
  );

  dfu_axi_master axi (
    .clk         (clk),
    .checking    (checking),
    .cfg_clken   (cfg_clken),
    .cfg_rst_n   (cfg_rst_n),
    .reset_busy  (|reset_history[READY_RISE-2:0]),
    .heap_config (heap_config),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .araddr      (axi_araddr),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp)
  );

  dfu_texel_agent texel (
    .clk       (clk),
    .in_valid  (texel_in_valid),
    .in_data   (texel_in_data),
    .out_valid (texel_out_valid),
    .out_data  (texel_out_data)
  );

  // ==========================================================================
  // Test steps
  // ==========================================================================

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // Tests act a quarter period after a rising edge, away from both edges.
  task automatic step(int count = 1);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // True when the coming clk edge is a cfg_clk edge
  function automatic bit next_edge_is_cfg();
    return !clken_at_edge;
  endfunction

  task automatic align_to_cfg_phase(bit cfg_edge_next);
    while (next_edge_is_cfg() != cfg_edge_next)
      step();
  endtask

  // Drive a reset for a number of clk edges, starting at the coming edge.
  task automatic apply_reset(bit core, bit configuration, int edges, bit l2_path = 0);
    if (core)
      rst_n = 0;
    if (configuration)
      cfg_rst_n = 0;
    if (l2_path)
      l2_rst_n = 0;
    step(edges);
    rst_n     = 1;
    cfg_rst_n = 1;
    l2_rst_n  = 1;
  endtask

  task automatic wait_lanes_ready();
    int waited;
    waited = 0;
    while (lane_req_ready != 16'hFFFF) begin
      step();
      waited++;
      if (waited > READY_RISE + 16)
        fail($sformatf("lane_req_ready %04h never rose after a reset", lane_req_ready));
    end
  endtask

  // Each lane offers a request through the sweep. The first request taken
  // after the reset must be taken in the first cycle in which lane_req_ready
  // is high, and every request is answered normally.
  task automatic offer_through_sweep(logic [31:0] handles [$], bit samplers [$]);
    step(2);
    scoreboard.mark_first_taken();
    for (int lane = 0; lane < 16; lane++)
      lanes.push(lane, handles[lane % handles.size()], samplers[lane % samplers.size()]);
    wait_lanes_ready();
    step(2);
    for (int lane = 0; lane < 16; lane++)
      if (scoreboard.first_taken_cycle[lane] != last_reset_edge + READY_RISE)
        fail($sformatf("lane %0d: first request after the reset taken in cycle %0d, not u+%0d = %0d",
                       lane, scoreboard.first_taken_cycle[lane], READY_RISE,
                       last_reset_edge + READY_RISE));
  endtask

  // A configuration reset over two cfg_clk edges with a read offered at the
  // first cfg_clk edge that samples cfg_rst_n high. The ready outputs rise at
  // that edge, so the address must be taken at the next one.
  task automatic configuration_reset_with_access(bit core);
    longint first_high_edge;
    align_to_cfg_phase(1);
    cfg_rst_n = 0;
    if (core)
      rst_n = 0;
    step(3);
    axi.rready_percent = 100;
    axi.read(REG_IMAGE_COUNT);
    step(1);
    cfg_rst_n = 1;
    rst_n     = 1;
    first_high_edge = cycle + 1;
    wait_axi();
    if (axi.results[$].address_cycle != first_high_edge + 2)
      fail($sformatf("read offered at the cfg_clk edge of cycle %0d after a configuration reset taken at %0d, not %0d",
                     first_high_edge, axi.results[$].address_cycle, first_high_edge + 2));
  endtask

  task automatic wait_axi(int limit = 4000);
    int waited;
    waited = 0;
    while (!axi.idle()) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("AXI4-Lite transfer not answered in %0d cycles", limit));
    end
  endtask

  function automatic bit lanes_quiet();
    return lanes.directed_left() == 0 && lane_req_valid == 16'd0;
  endfunction

  // Every request answered and every fill delivered
  task automatic drain(int limit = 3000);
    int waited;
    waited = 0;
    while (!(lanes_quiet() && scoreboard.outstanding() == 0 && l2.owed_count() == 0)) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("%0d requests never answered, %0d fills owed, %0d directed requests not taken:%s",
                       scoreboard.outstanding(), l2.owed_count(), lanes.directed_left(),
                       scoreboard.describe_oldest()));
    end
  endtask

  task automatic stop_traffic();
    lanes.traffic = TRAFFIC_IDLE;
    lanes.withdraw_percent = 0;
    lanes.set_ready(100);
    step(2);
  endtask

  task automatic quiet_l2();
    l2.request_ready_percent = 100;
    l2.fill_valid_percent    = 100;
    l2.latency_min           = 4;
    l2.latency_max           = 12;
    l2.hold                  = 0;
    l2.release_all();
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    axi.read(address, READ_COLLECT);
    wait_axi();
    data = axi.results[$].data;
  endtask

  task automatic invalidate();
    logic [31:0] value;
    int          polls;
    axi.write(REG_CTRL, 32'h1);
    wait_axi();
    axi.read(REG_CTRL, READ_EXPECT, 32'h1, 32'hFFFF_FFFF);
    axi.read(REG_STATUS, READ_EXPECT, 32'h1, 32'h1);
    wait_axi();
    polls = 0;
    do begin
      read_word(REG_CTRL, value);
      polls++;
      if (polls > 200)
        fail("CTRL.INVALIDATE never cleared");
    end while (value != 32'h0);
    axi.read(REG_STATUS, READ_EXPECT, 32'h0, 32'h1);
    wait_axi();
  endtask

  task automatic program_heap(heap_config_t value);
    axi.write(REG_IMAGE_BASE_LO,   value.image_base[31:0]);
    axi.write(REG_IMAGE_BASE_HI,   {24'd0, value.image_base[39:32]});
    axi.write(REG_IMAGE_COUNT,     value.image_count);
    axi.write(REG_SAMPLER_BASE_LO, value.sampler_base[31:0]);
    axi.write(REG_SAMPLER_BASE_HI, {24'd0, value.sampler_base[39:32]});
    axi.write(REG_SAMPLER_COUNT,   value.sampler_count);
    wait_axi();
    invalidate();
    step(2);
  endtask

  task automatic check_config_registers();
    axi.read(REG_IMAGE_BASE_LO);
    axi.read(REG_IMAGE_BASE_HI);
    axi.read(REG_IMAGE_COUNT);
    axi.read(REG_SAMPLER_BASE_LO);
    axi.read(REG_SAMPLER_BASE_HI);
    axi.read(REG_SAMPLER_COUNT);
    axi.read(REG_CTRL);
    wait_axi();
  endtask

  // L2_OUTSTANDING against the L2 model's owed count, at any time
  task automatic check_outstanding();
    longint      address_cycle;
    logic [31:0] value;
    axi.read(REG_L2_OUTSTANDING, READ_COLLECT);
    wait_axi();
    address_cycle = axi.results[$].address_cycle;
    value         = axi.results[$].data;
    if (!l2.outstanding_matches(address_cycle, value))
      fail($sformatf("L2_OUTSTANDING read %0d at cycle %0d, L2 owes %0d", value, address_cycle,
                     l2.owed_count()));
  endtask

  // Status counters against the L2 model, with no traffic
  task automatic check_status_counters();
    axi.read(REG_L2_REQUEST_COUNT, READ_EXPECT, 32'(l2.requests_since_reset));
    axi.read(REG_L2_FILL_COUNT,    READ_EXPECT, 32'(l2.live_fills_since_reset));
    axi.read(REG_L2_OUTSTANDING,   READ_EXPECT, 32'(l2.owed_count()));
    axi.read(REG_STATUS, READ_EXPECT, {30'd0, l2.owed_count() != 0, 1'b0});
    wait_axi();
  endtask

  function automatic heap_config_t default_config();
    heap_config_t value;
    value.image_base    = 40'h01_2345_6780;
    value.image_count   = 32'h0100_0000;
    value.sampler_base  = 40'h80_0000_1238;
    value.sampler_count = 32'h0080_0000;
    return value;
  endfunction

  // Power-up: both resets, the tag sweep, then the heap
  task automatic bring_up(heap_config_t value);
    step(6);
    checking = 1;
    step(6);
    rst_n     = 1;
    cfg_rst_n = 1;
    l2_rst_n  = 1;
    wait_lanes_ready();
    program_heap(value);
  endtask

  // Tags never used before, so each such line misses
  int unsigned next_fresh_tag;
  initial next_fresh_tag = 22'h100;

  function automatic logic [31:0] fresh_handle(int bank, int set = -1);
    logic [7:0] line_set;
    line_set = (set < 0) ? 8'(random_below(256)) : 8'(set);
    next_fresh_tag++;
    return make_handle(22'(next_fresh_tag), line_set, 2'(bank));
  endfunction

  function automatic logic [39:0] address_of(logic [31:0] handle, bit sampler);
    return line_address(handle, sampler, heap_config);
  endfunction

  // Request each line once and wait for the answers.
  task automatic make_resident(logic [31:0] handles [$], bit samplers [$]);
    foreach (handles[index])
      lanes.push(index % 16, handles[index], samplers[index]);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Streaming and credit check
  // --------------------------------------------------------------------------

  // Each lane in turn sends CREDITS+1 back-to-back requests to a resident
  // line of every bank, four lanes at once in four different banks. Every
  // request must be taken in consecutive cycles and answered HIT_LATENCY
  // cycles later, which fails if a lane has lost a credit of that bank.
  logic [31:0] credit_line [4];

  task automatic prepare_credit_lines();
    logic [31:0] handles [$];
    bit          samplers [$];
    for (int bank = 0; bank < 4; bank++) begin
      credit_line[bank] = make_handle(22'h3, 8'(200 + bank), 2'(bank));
      handles.push_back(credit_line[bank]);
      samplers.push_back(0);
    end
    make_resident(handles, samplers);
  endtask

  task automatic check_credits(string label);
    prepare_credit_lines();
    for (int group = 0; group < 4; group++)
      for (int rotation = 0; rotation < 4; rotation++) begin
        longint first_taken [16];
        drain();
        step(4);
        for (int index = 0; index < 4; index++) begin
          int lane;
          lane = group + 4 * index;
          for (int request = 0; request <= CREDITS; request++)
            lanes.push(lane, credit_line[(index + rotation) % 4], 0);
          first_taken[lane] = -1;
        end
        for (int wait_cycle = 0; wait_cycle < 2 * HIT_LATENCY + 2 * CREDITS; wait_cycle++) begin
          step();
          for (int index = 0; index < 4; index++) begin
            int lane;
            lane = group + 4 * index;
            if (first_taken[lane] < 0 && scoreboard.taken_count[lane] != 0)
              first_taken[lane] = scoreboard.last_taken_cycle[lane];
          end
        end
        drain();
        for (int index = 0; index < 4; index++) begin
          int lane;
          lane = group + 4 * index;
          if (scoreboard.history[lane].size() < CREDITS + 1)
            fail($sformatf("%s: lane %0d answered %0d of %0d streamed requests", label, lane,
                           scoreboard.history[lane].size(), CREDITS + 1));
          for (int request = 0; request <= CREDITS; request++) begin
            record_t record;
            record = scoreboard.history[lane][scoreboard.history[lane].size() - 1 - CREDITS + request];
            if (request > 0 && record.taken_cycle
                != scoreboard.history[lane][scoreboard.history[lane].size() - 1 - CREDITS].taken_cycle + request)
              fail($sformatf("%s: lane %0d request %0d to bank %0d not taken in its cycle (credit lost?)",
                             label, lane, request, (index + rotation) % 4));
            if (record.delivered_cycle - record.taken_cycle != HIT_LATENCY)
              fail($sformatf("%s: lane %0d request %0d to bank %0d answered after %0d cycles, not %0d",
                             label, lane, request, (index + rotation) % 4,
                             record.delivered_cycle - record.taken_cycle, HIT_LATENCY));
          end
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    stop_traffic();
    quiet_l2();
    drain();
    wait_axi();
    step(4);
    if (scoreboard.outstanding() != 0 || l2.owed_count() != 0)
      fail("requests left at the end of the run");
    $display("checks %0d, requests %0d, descriptors %0d, L2 requests %0d, fills %0d (%0d stale), texel beats %0d, AXI reads %0d, writes %0d, cfg_clk phase checks %0d",
             checks, lanes.taken_total, scoreboard.delivered_total, l2.requests_total,
             l2.fills_total, l2.stale_fills, texel.beats_checked, axi.reads_done, axi.writes_done,
             phase_checks);
    $display("FIGURE cycles %0d", cycle);
    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic measure(string label, output real per_cycle);
    longint start_delivered;
    longint start_requests;
    step(100);
    start_delivered = scoreboard.delivered_total;
    start_requests  = l2.requests_total;
    step(WINDOW_CYCLES);
    per_cycle = real'(scoreboard.delivered_total - start_delivered) / real'(WINDOW_CYCLES);
    if (l2.requests_total != start_requests)
      fail($sformatf("%s: %0d L2 requests during a workload of resident lines", label,
                     l2.requests_total - start_requests));
  endtask

  task automatic test_workload();
    logic [31:0] handles [$];
    bit          samplers [$];
    real         merged_even;
    real         merged_13;
    real         merged_7;
    real         distinct;
    realtime     traffic_start;

    bring_up(default_config());
    texel.mode = BEATS_RANDOM;

    // Four merged lines, one per bank, and sixteen distinct lines
    for (int bank = 0; bank < 4; bank++) begin
      lanes.merged_line[bank] = {bank % 2 == 1, make_handle(22'h11 + 22'(bank), 8'(8 + bank), 2'(bank))};
      handles.push_back(lanes.merged_line[bank].handle);
      samplers.push_back(lanes.merged_line[bank].sampler);
    end
    lanes.clear_own_lines();
    for (int lane = 0; lane < 16; lane++) begin
      logic [32:0] line;
      line = {lane % 3 == 0, make_handle(22'h40 + 22'(lane), 8'(16 + lane), 2'(lane % 4))};
      lanes.own_lines[lane].push_back(line);
      handles.push_back(line[31:0]);
      samplers.push_back(line[32]);
    end
    make_resident(handles, samplers);

    traffic_start = $realtime;
    lanes.set_ready(100);
    lanes.traffic = TRAFFIC_MERGED;

    lanes.merged_split = '{4, 4, 4, 4};
    measure("merged 4/4/4/4", merged_even);
    lanes.merged_split = '{13, 1, 1, 1};
    measure("merged 13/1/1/1", merged_13);
    lanes.merged_split = '{7, 3, 3, 3};
    measure("merged 7/3/3/3", merged_7);

    lanes.traffic = TRAFFIC_OWN_LINES;
    measure("distinct", distinct);

    $display("FIGURE merged_handles_per_cycle %0.3f", merged_even);
    $display("FIGURE merged_13_1_1_1_handles_per_cycle %0.3f", merged_13);
    $display("FIGURE merged_7_3_3_3_handles_per_cycle %0.3f", merged_7);
    $display("FIGURE distinct_handles_per_cycle %0.3f", distinct);
    $display("FIGURE workload_start_ns %0.1f", traffic_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    if (merged_even < 16.0 || merged_13 < 16.0 || merged_7 < 16.0)
      fail($sformatf("merged throughput %0.3f, %0.3f, %0.3f handles per cycle, below 16",
                     merged_even, merged_13, merged_7));
    if (distinct < 4.0)
      fail($sformatf("distinct throughput %0.3f handles per cycle, below 4", distinct));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    logic [31:0] handles [$];
    bit          samplers [$];
    longint      worst;
    int          lanes_tried [4];

    bring_up(default_config());
    for (int bank = 0; bank < 4; bank++) begin
      handles.push_back(make_handle(22'h21, 8'(40 + bank), 2'(bank)));
      samplers.push_back(0);
      handles.push_back(make_handle(22'h22, 8'(40 + bank), 2'(bank)));
      samplers.push_back(1);
    end
    make_resident(handles, samplers);

    // Uncontended hits from lanes of every slice to every bank
    worst = 0;
    lanes_tried = '{0, 6, 9, 15};
    foreach (lanes_tried[index])
      for (int line = 0; line < 8; line++) begin
        int lane;
        lane = lanes_tried[index];
        step(12);
        lanes.push(lane, handles[line], samplers[line]);
        drain();
        if (scoreboard.last_latency[lane] != HIT_LATENCY)
          fail($sformatf("lane %0d hit on %08h answered after %0d cycles, not %0d", lane,
                         handles[line], scoreboard.last_latency[lane], HIT_LATENCY));
        if (scoreboard.last_latency[lane] > worst)
          worst = scoreboard.last_latency[lane];
      end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // One lane streaming to the resident lines of one bank (R9)
    for (int trial = 0; trial < 6; trial++) begin
      int     lane;
      int     bank;
      longint start_taken;
      longint start_delivered;
      lane = (trial * 5) % 16;
      bank = trial % 4;
      lanes.clear_own_lines();
      lanes.own_lines[lane].push_back({1'b0, handles[2 * bank]});
      lanes.own_lines[lane].push_back({1'b1, handles[2 * bank + 1]});
      lanes.lane_enable = 16'd1 << lane;
      lanes.traffic     = TRAFFIC_OWN_LINES;
      step(HIT_LATENCY + 12);
      start_taken     = scoreboard.taken_count[lane];
      start_delivered = scoreboard.delivered_count[lane];
      step(200);
      if (scoreboard.taken_count[lane] - start_taken != 200
          || scoreboard.delivered_count[lane] - start_delivered != 200)
        fail($sformatf("lane %0d streaming to bank %0d: %0d requests taken and %0d answered in 200 cycles",
                       lane, bank, scoreboard.taken_count[lane] - start_taken,
                       scoreboard.delivered_count[lane] - start_delivered));
      stop_traffic();
      lanes.lane_enable = 16'hFFFF;
      drain();
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  heap_config_t random_heap;

  function automatic heap_config_t random_config();
    heap_config_t value;
    value.image_base    = {random64()} & 40'hFF_FFFF_FFF0;
    value.sampler_base  = (value.image_base + 40'h80_0000_0000 + (40'(random_below(16)) << 3))
                          & 40'hFF_FFFF_FFF8;
    value.image_count   = 32'h1000 + random_below(32'h800);
    value.sampler_count = 32'h1000 + random_below(32'h800);
    return value;
  endfunction

  // A few sets with many tags each, so lines are evicted, plus the handles
  // around each count and a few far out of bounds
  task automatic fill_random_pool(heap_config_t value);
    int sets [4];
    lanes.pool.delete();
    foreach (sets[index])
      sets[index] = random_below(256);
    for (int bank = 0; bank < 4; bank++)
      foreach (sets[index])
        for (int tag = 0; tag < 6; tag++) begin
          lanes.pool.push_back({1'b0, make_handle(22'(tag), 8'(sets[index]), 2'(bank))});
          if (tag < 4)
            lanes.pool.push_back({1'b1, make_handle(22'(tag), 8'(sets[index]), 2'(bank))});
        end
    lanes.pool.push_back({1'b0, value.image_count - 32'd1});
    lanes.pool.push_back({1'b0, value.image_count});
    lanes.pool.push_back({1'b0, value.image_count + 32'd1});
    lanes.pool.push_back({1'b1, value.sampler_count - 32'd1});
    lanes.pool.push_back({1'b1, value.sampler_count});
    lanes.pool.push_back({1'b1, value.sampler_count + 32'd1});
    lanes.pool.push_back({1'b0, 32'hFFFF_FFFF});
    lanes.pool.push_back({1'b1, 32'hFFFF_FFFC});
    lanes.pool.push_back({1'b0, make_handle(22'h3FF, 8'(sets[0]), 2'd1)});
  endtask

  // A few lines per bank and slow fills keep the windows full of entries
  // for the same lines.
  task automatic hot_line_traffic(int cycles);
    request_t saved [$];
    saved = lanes.pool;
    lanes.pool.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 6; index++)
        lanes.pool.push_back({index % 3 == 2, fresh_handle(bank, 33 + 2 * (index % 2))});
    lanes.traffic       = TRAFFIC_RANDOM;
    lanes.valid_percent = 90;
    lanes.set_ready(90);
    l2.latency_min           = 30;
    l2.latency_max           = 120;
    l2.request_ready_percent = 100;
    l2.fill_valid_percent    = 60;
    l2.hold                  = 0;
    step(cycles);
    lanes.pool = saved;
  endtask

  task automatic random_traffic(int cycles);
    lanes.traffic = TRAFFIC_RANDOM;
    for (int phase = 0; phase < cycles / 200; phase++) begin
      lanes.valid_percent    = 20 + random_below(81);
      lanes.withdraw_percent = chance(30) ? 10 : 0;
      for (int lane = 0; lane < 16; lane++)
        lanes.ready_percent[lane] = chance(20) ? random_below(30) : 50 + random_below(51);
      l2.request_ready_percent = 30 + random_below(71);
      l2.fill_valid_percent    = 30 + random_below(71);
      l2.latency_min           = 2 + random_below(10);
      l2.latency_max           = l2.latency_min + random_below(80);
      l2.hold                  = chance(15);
      if (!l2.hold)
        l2.release_all();
      axi.bready_percent = 30 + random_below(71);
      axi.rready_percent = 30 + random_below(71);
      if (chance(40))
        axi.read(REG_STATUS, READ_COLLECT);
      if (chance(40))
        axi.read(12'(REG_IMAGE_COUNT + 16 * random_below(2)));
      step(200);
    end
    l2.hold = 0;
    l2.release_all();
  endtask

  task automatic test_random(int seed);
    random_heap = random_config();
    if (seed % 2 == 0)
      random_heap.image_base = 40'hFF_FFFF_F000 - (40'(random_below(64)) << 4);
    bring_up(random_heap);
    texel.mode = BEATS_RANDOM;
    prepare_credit_lines();
    fill_random_pool(random_heap);
    random_traffic(2000);
    hot_line_traffic(1000);
    random_traffic(1600);
    stop_traffic();
    quiet_l2();
    drain();
    wait_axi();
    check_status_counters();
    lanes.set_ready(100);
    check_credits("random");
    program_heap(default_config());
    check_window_capacity("random");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Traffic that keeps misses outstanding
  task automatic start_miss_traffic();
    lanes.pool.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int count = 0; count < 12; count++) begin
        logic [31:0] handle;
        handle = fresh_handle(bank);
        lanes.pool.push_back({count % 3 == 0, handle});
      end
    lanes.valid_percent = 60;
    lanes.set_ready(80);
    l2.latency_min = 20;
    l2.latency_max = 60;
    l2.request_ready_percent = 100;
    lanes.traffic = TRAFFIC_RANDOM;
  endtask

  // Let held fills through one at a time, reading L2_OUTSTANDING after each
  task automatic release_slowly(int count);
    for (int released = 0; released < count; released++) begin
      bit found;
      found = 0;
      foreach (l2.owed[index])
        if (!found && !l2.owed[index].released) begin
          void'(l2.release_one(l2.owed[index].address, cycle));
          found = 1;
        end
      if (!found)
        fail("release_slowly: no held fill left");
      step(8);
      check_outstanding();
    end
  endtask

  // Twenty fills are owed while rst_n is low for ten edges and cfg_rst_n for
  // the last two of them. The L2 is not reset, so it returns every fill,
  // slowly and partly after new misses wait in the windows. The new requests
  // repeat the owed lines, so a stale fill taken for one of them shows.
  task automatic case_overlapping_resets();
    logic [31:0] owed_handles [$];
    bit          owed_samplers [$];
    longint      mark;
    int          waited;
    note("overlapping resets with twenty fills owed");
    stop_traffic();
    quiet_l2();
    drain();
    wait_axi();
    l2.hold = 1;
    for (int index = 0; index < 20; index++) begin
      owed_handles.push_back(fresh_handle(index % 4));
      owed_samplers.push_back(index % 3 == 0);
      lanes.push(index % 16, owed_handles[index], owed_samplers[index]);
    end
    waited = 0;
    while (l2.owed_count() != 20) begin
      step();
      waited++;
      if (waited > 200)
        fail($sformatf("overlapping_resets: %0d of 20 misses reached L2", l2.owed_count()));
    end
    check_outstanding();

    rst_n = 0;
    step(8);
    cfg_rst_n = 0;
    step(2);
    rst_n     = 1;
    cfg_rst_n = 1;
    if (l2.stale_count() != 20)
      fail($sformatf("overlapping_resets: %0d of 20 fills owed after the resets", l2.stale_count()));
    check_outstanding();
    wait_lanes_ready();

    // The heap is written again while only stale fills are owed.
    program_heap(default_config());
    release_slowly(8);
    mark = cycle;
    foreach (owed_handles[index])
      lanes.push((index + 5) % 16, owed_handles[index], owed_samplers[index]);
    for (int lane = 0; lane < 16; lane++)
      lanes.push(lane, fresh_handle(lane % 4), lane % 2);
    step(40);
    release_slowly(11);
    if (l2.requests_since(mark) != 0)
      fail($sformatf("overlapping_resets: %0d misses issued while stale fills were owed",
                     l2.requests_since(mark)));
    release_slowly(1);
    l2.hold = 0;
    drain();
    check_outstanding();
    check_status_counters();
    foreach (owed_handles[index])
      if (l2.requests_for_bank(address_of(owed_handles[index], owed_samplers[index]),
                               handle_bank(owed_handles[index]), mark) != 1)
        fail($sformatf("overlapping_resets: line of %08h fetched %0d times after the resets",
                       owed_handles[index],
                       l2.requests_for_bank(address_of(owed_handles[index], owed_samplers[index]),
                                            handle_bank(owed_handles[index]), mark)));
  endtask

  // A read offered at the cfg_clk edge before edge t, at which a reset is
  // first sampled low, has its address taken at edge t+1. The top is in
  // reset in cycle t+1, so STATUS.INIT_BUSY and CTRL bit 0 must read 1 there,
  // and in every later read whose address is taken before edge u+259.
  task automatic case_busy_from_first_reset_cycle();
    logic [11:0] address;
    string       reset_name;
    string       register_name;
    longint      first_edge;
    logic [31:0] value;

    note("INIT_BUSY from the first cycle of each reset");
    stop_traffic();
    quiet_l2();
    drain();
    wait_axi();
    axi.rready_percent = 100;
    for (int l2_path = 0; l2_path < 2; l2_path++)
      for (int status = 0; status < 2; status++)
        for (int edges = 1; edges <= 3; edges++) begin
          address       = status ? REG_STATUS : REG_CTRL;
          register_name = status ? "STATUS" : "CTRL";
          reset_name    = l2_path ? "l2_rst_n" : "rst_n";

          // Idle, swept and reading 0 before the reset
          read_word(address, value);
          if (value != 32'h0)
            fail($sformatf("resets: %s read %08h before the %s reset", register_name, value, reset_name));
          step(4);
          align_to_cfg_phase(0);
          first_edge = cycle + 1;
          axi.read(address, READ_COLLECT);
          apply_reset(!l2_path, 0, edges, l2_path);
          wait_axi();
          if (axi.results[$].address_cycle != first_edge + 1)
            fail($sformatf("resets: %s read address taken at edge %0d, not t+1 = %0d",
                           register_name, axi.results[$].address_cycle, first_edge + 1));
          if (axi.results[$].data != 32'h1)
            fail($sformatf("resets: %s read taken at edge t+1 of a %0d-cycle %s reset returned %08h, INIT_BUSY expected 1",
                           register_name, edges, reset_name, axi.results[$].data));

          // Later reads until the sweep ends
          do begin
            longint address_edge;
            read_word(address, value);
            address_edge = axi.results[$].address_cycle;
            if (value != 32'(address_edge < last_reset_edge + READY_RISE))
              fail($sformatf("resets: %s read taken at edge u+%0d of a %s reset returned %08h, expected %0d",
                             register_name, address_edge - last_reset_edge, reset_name, value,
                             address_edge < last_reset_edge + READY_RISE));
          end while (value != 32'h0);
        end
    check_status_counters();
  endtask

  task automatic test_resets();
    logic [31:0] handles [$];
    bit          samplers [$];
    heap_config_t second_heap;

    bring_up(default_config());
    case_busy_from_first_reset_cycle();
    texel.mode = BEATS_BURST;
    prepare_credit_lines();

    // Core reset alone in mid-traffic, with fills owed across it
    note("core reset in mid-traffic");
    start_miss_traffic();
    step(60);
    l2.hold = 1;
    step(20);
    if (l2.owed_count() == 0)
      fail("resets: no fill owed before the core reset");
    apply_reset(1, 0, 3);
    step(30);
    l2.hold = 0;
    l2.release_all();
    wait_lanes_ready();
    step(200);
    stop_traffic();
    quiet_l2();
    drain();
    handles.push_back(credit_line[0]);
    samplers.push_back(0);
    apply_reset(1, 0, 2);
    offer_through_sweep(handles, samplers);
    handles.delete();
    samplers.delete();
    stop_traffic();
    quiet_l2();
    drain();
    check_config_registers();
    check_status_counters();
    if (l2.stale_fills == 0)
      fail("resets: no stale fill was offered after the core reset");

    // Core reset with every descriptor held back (R2)
    note("core reset with lane_desc_ready low");
    for (int bank = 0; bank < 4; bank++) begin
      handles.push_back(make_handle(22'h31, 8'(50 + bank), 2'(bank)));
      samplers.push_back(bank == 2);
    end
    make_resident(handles, samplers);
    lanes.set_ready(0);
    for (int lane = 0; lane < 16; lane++)
      for (int count = 0; count < 3; count++)
        lanes.push(lane, handles[(lane + count) % 4], samplers[(lane + count) % 4]);
    step(40);
    if (lane_desc_valid != 16'hFFFF)
      fail($sformatf("resets: descriptors %04h not all waiting before the reset", lane_desc_valid));
    align_to_cfg_phase(0);
    apply_reset(1, 0, 2);
    step(40);
    lanes.set_ready(100);
    wait_lanes_ready();
    lanes.set_ready(0);
    for (int lane = 0; lane < 16; lane++)
      lanes.push(lane, handles[lane % 4], samplers[lane % 4]);
    step(30);
    lanes.set_ready(100);
    drain();

    // Configuration reset alone with misses outstanding (R4)
    note("configuration reset with misses outstanding");
    start_miss_traffic();
    step(60);
    l2.hold = 1;
    step(30);
    stop_traffic();
    axi.rready_percent = 0;
    axi.read(REG_IMAGE_BASE_LO);
    step(12);
    configuration_reset_with_access(0);
    if (axi.abandoned == 0)
      fail("resets: the read in progress was not abandoned by the configuration reset");
    check_config_registers();

    // Every handle is out of bounds until the counts are written again.
    offer_through_sweep(handles, samplers);
    step(40);
    l2.hold = 0;
    l2.release_all();
    drain();
    second_heap = default_config();
    second_heap.image_base   = 40'h33_0000_0100;
    second_heap.sampler_base = 40'hC4_0000_0040;
    program_heap(second_heap);
    for (int lane = 0; lane < 16; lane++)
      lanes.push(lane, handles[lane % 4], samplers[lane % 4]);
    drain();
    check_status_counters();

    // Back-to-back core resets with the fills held back (R5)
    note("back-to-back core resets with fills held back");
    for (int gap = 0; gap < 2; gap++) begin
      start_miss_traffic();
      step(50);
      l2.hold = 1;
      step(30);
      apply_reset(1, 0, 2);
      step(gap == 0 ? 2 : 60);
      apply_reset(1, 0, 1);
      wait_lanes_ready();
      step(150);
      if (l2.stale_count() == 0)
        fail("resets: no fill still owed after the back-to-back resets");
      l2.hold = 0;
      l2.release_all();
      step(100);
      stop_traffic();
      quiet_l2();
      drain();
      check_status_counters();
    end

    // One-cycle rst_n on each cfg_clk phase (R5)
    note("one-cycle rst_n on each cfg_clk phase");
    for (int phase = 0; phase < 2; phase++) begin
      start_miss_traffic();
      step(80);
      align_to_cfg_phase(phase);
      apply_reset(1, 0, 1);
      wait_lanes_ready();
      step(100);
      stop_traffic();
      quiet_l2();
      drain();
      align_to_cfg_phase(phase);
      apply_reset(1, 0, 1);
      offer_through_sweep(handles, samplers);
      stop_traffic();
      quiet_l2();
      drain();
      check_config_registers();
      check_status_counters();
    end

    // Both resets together leave the L2 owing its fills, so the count holds.
    note("both resets together");
    start_miss_traffic();
    step(60);
    l2.hold = 1;
    step(20);
    configuration_reset_with_access(1);
    if (l2.stale_count() == 0)
      fail("resets: no fill owed across both resets");
    check_outstanding();
    check_config_registers();
    offer_through_sweep(handles, samplers);
    check_outstanding();
    stop_traffic();
    quiet_l2();
    drain();
    check_status_counters();
    program_heap(default_config());

    // L2 path reset alone, with fills held and with fills arriving
    for (int held = 1; held >= 0; held--) begin
      if (held)
        note("L2 path reset in mid-traffic, fills held");
      else
        note("L2 path reset in mid-traffic, fills arriving");
      start_miss_traffic();
      step(60);
      l2.hold = held;
      step(20);
      if (l2.owed_count() == 0)
        fail("resets: no fill owed before the L2 path reset");
      align_to_cfg_phase(held);
      apply_reset(0, 0, held ? 1 : 3, 1);
      if (l2.owed_count() != 0)
        fail("resets: the L2 model still owes fills after its reset");
      check_outstanding();
      l2.hold = 0;
      offer_through_sweep(handles, samplers);
      check_outstanding();
      stop_traffic();
      quiet_l2();
      drain();
      check_config_registers();
      check_status_counters();
    end

    case_overlapping_resets();

    program_heap(default_config());
    check_credits("resets");
    check_window_capacity("resets");

    // The slice monitor must have seen fill_ready high just before a reset.
    if (slice_monitor_present)
      for (int slice = 0; slice < 4; slice++) begin
        note($sformatf("resets: slice %0d entered reset %0d times with fill_ready high",
                       slice, slice_reset_entries[slice]));
        if (slice_reset_entries[slice] == 0)
          fail($sformatf("resets: slice %0d never entered reset with fill_ready high", slice));
      end
  endtask

  // ==========================================================================
  // Test: texel bus and AXI4-Lite
  // ==========================================================================

  task automatic test_texel_axi();
    logic [31:0] handles [$];
    bit          samplers [$];
    logic [31:0] value;
    logic [11:0] unmapped [10];
    logic [11:0] writable [6];
    logic [11:0] read_only [5];
    longint      mark;

    texel.mode = BEATS_SINGLE;
    step(6);
    checking = 1;
    step(6);
    rst_n     = 1;
    cfg_rst_n = 1;
    l2_rst_n  = 1;

    // Reset values, with the tag sweep still running
    axi.read(REG_STATUS, READ_EXPECT, 32'h1, 32'h1);
    axi.read(REG_CTRL, READ_EXPECT, 32'h1);
    wait_axi();
    wait_lanes_ready();
    texel.mode = BEATS_BURST;
    unmapped  = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h054, 12'h100, 12'hFFC};
    writable  = '{REG_IMAGE_BASE_LO, REG_IMAGE_BASE_HI, REG_IMAGE_COUNT,
                  REG_SAMPLER_BASE_LO, REG_SAMPLER_BASE_HI, REG_SAMPLER_COUNT};
    read_only = '{REG_STATUS, REG_L2_REQUEST_COUNT, REG_L2_FILL_COUNT, REG_L2_OUTSTANDING,
                  REG_STAGING_OVERFLOW};
    check_config_registers();
    foreach (read_only[index])
      axi.read(read_only[index], READ_EXPECT, 32'h0);
    foreach (unmapped[index])
      axi.read(unmapped[index], READ_EXPECT, 32'h0);
    wait_axi();

    // Write and read back with strobes, orders and low address bits
    for (int round = 0; round < 4; round++)
      foreach (writable[index]) begin
        axi.write(writable[index] | 12'(random_below(4)), 32'(random64()), 4'(random64()),
                  order_t'(random_below(3)), random_below(2));
        axi.read(writable[index] | 12'(random_below(4)));
        wait_axi();
      end

    // Read-only, reserved and unmapped words ignore writes.
    foreach (read_only[index])
      axi.write(read_only[index], 32'hFFFF_FFFF);
    foreach (unmapped[index])
      axi.write(unmapped[index], 32'(random64()), 4'hF, order_t'(random_below(3)));
    axi.write(REG_CTRL, 32'hFFFF_FFFE);
    wait_axi();
    foreach (read_only[index])
      axi.read(read_only[index], READ_EXPECT, 32'h0);
    foreach (unmapped[index])
      axi.read(unmapped[index], READ_EXPECT, 32'h0);
    axi.read(REG_CTRL, READ_EXPECT, 32'h0);
    wait_axi();

    // Back-to-back transfers with and without response backpressure
    for (int pass = 0; pass < 2; pass++) begin
      axi.bready_percent = pass == 0 ? 100 : 40;
      axi.rready_percent = pass == 0 ? 100 : 40;
      for (int count = 0; count < 12; count++) begin
        axi.write(writable[count % 6], 32'(random64()), 4'(random64() | 1),
                  order_t'(count % 3));
        axi.read(writable[(count + 3) % 6]);
      end
      wait_axi();
      foreach (writable[index])
        axi.read(writable[index]);
      wait_axi();
    end
    axi.bready_percent = 100;
    axi.rready_percent = 100;

    // A write and a read of one register in the same cycle
    for (int count = 0; count < 4; count++) begin
      logic [31:0] previous;
      logic [31:0] written;
      previous = axi.model_value(REG_IMAGE_COUNT);
      written = 32'(random64());
      axi.write(REG_IMAGE_COUNT, written);
      axi.read(REG_IMAGE_COUNT, READ_COLLECT);
      wait_axi();
      value = axi.results[$].data;
      if (value !== previous && value !== written)
        fail($sformatf("AXI read during a write returned %08h, neither %08h nor %08h",
                       value, previous, written));
      axi.read(REG_IMAGE_COUNT);
      wait_axi();
    end

    // Heap, resident lines, then invalidate and see every line fetched again
    program_heap(default_config());
    for (int line = 0; line < 8; line++) begin
      handles.push_back(make_handle(22'h51, 8'(60 + line), 2'(line % 4)));
      samplers.push_back(line % 3 == 1);
    end
    make_resident(handles, samplers);
    mark = cycle;
    make_resident(handles, samplers);
    if (l2.requests_since(mark) != 0)
      fail("resident lines missed before the invalidation");
    check_status_counters();
    invalidate();
    mark = cycle;
    make_resident(handles, samplers);
    foreach (handles[index])
      if (l2.requests_for(address_of(handles[index], samplers[index]), mark) != 1)
        fail($sformatf("line of handle %08h not fetched exactly once after the invalidation",
                       handles[index]));
    check_status_counters();

    // Outstanding count and L2_PENDING while fills are held
    l2.hold = 1;
    for (int lane = 0; lane < 8; lane++)
      lanes.push(lane, fresh_handle(lane % 4), 0);
    step(40);
    if (l2.owed_count() != 8)
      fail($sformatf("%0d fills owed for 8 misses", l2.owed_count()));
    check_status_counters();
    l2.hold = 0;
    l2.release_all();
    drain();
    check_status_counters();

    // Fills wait in a full staging while every bank has a pick in every cycle.
    note("staging full");
    prepare_credit_lines();
    l2.hold = 1;
    for (int lane = 0; lane < 8; lane++)
      for (int count = 0; count < RETURN_SLOTS; count++)
        lanes.push(lane, fresh_handle((lane + count) % 4), count % 2);
    for (int line = 0; line < 4; line++) begin
      lanes.merged_line[line]  = {1'b0, credit_line[line]};
      lanes.merged_split[line] = 2;
    end
    lanes.lane_enable = 16'hFF00;
    lanes.traffic     = TRAFFIC_MERGED;
    step(200);
    if (l2.owed_count() != 8 * RETURN_SLOTS)
      fail($sformatf("staging full: %0d of %0d misses reached L2", l2.owed_count(), 8 * RETURN_SLOTS));
    l2.hold = 0;
    l2.release_all();
    mark = l2.fill_ready_low_cycles;
    step(150);
    if (l2.fill_ready_low_cycles - mark < 20 || l2_fill_ready)
      fail("staging full: l2_fill_ready did not fall with every bank busy");
    axi.read(REG_STATUS, READ_EXPECT, 32'h4, 32'h4);
    wait_axi();
    stop_traffic();
    lanes.lane_enable = 16'hFFFF;
    drain();
    check_status_counters();

    // Texel beats across a core reset; configuration registers are kept.
    texel.mode = BEATS_ALWAYS;
    step(10);
    apply_reset(1, 0, 3);
    texel.mode = BEATS_SINGLE;
    wait_lanes_ready();
    texel.mode = BEATS_RANDOM;
    check_config_registers();
    check_status_counters();
    make_resident(handles, samplers);
    texel.mode = BEATS_OFF;
    step(20);
    texel.mode = BEATS_BURST;
    step(100);
  endtask

  // ==========================================================================
  // Test: directed cases
  // ==========================================================================

  // With the fills held and more distinct lines than window entries, every
  // entry of every bank must wait for its own miss, so exactly WINDOW_DEPTH
  // misses per bank reach L2. An entry lost earlier in the run shows here.
  task automatic fill_windows(string label);
    l2.hold = 1;
    for (int lane = 0; lane < 16; lane++)
      for (int count = 0; count < 8; count++)
        lanes.push(lane, fresh_handle((lane + count) % 4), count / 4);
    step(200);
    if (l2.owed_count() != 4 * WINDOW_DEPTH)
      fail($sformatf("%s: %0d misses reached L2 from four full windows, not %0d", label,
                     l2.owed_count(), 4 * WINDOW_DEPTH));
    check_status_counters();
  endtask

  task automatic check_window_capacity(string label);
    quiet_l2();
    drain();
    fill_windows(label);
    quiet_l2();
    drain();
  endtask

  // Full windows with many landings per lane, drained in random order (R1)
  task automatic case_r1_window_full();
    note("directed case r1_window_full");
    fill_windows("r1_window_full");
    while (l2.owed_count() != 0 || lanes.directed_left() != 0) begin
      if (l2.owed.size() != 0)
        void'(l2.release_address(l2.owed[random_below(l2.owed.size())].address));
      step(1 + random_below(3));
    end
    l2.hold = 0;
    drain();
    check_credits("r1_window_full");
  endtask

  // Out-of-bounds handles between in-bounds handles of one bank (R3)
  task automatic case_r3_out_of_bounds();
    heap_config_t value;
    note("directed case r3_out_of_bounds");
    value = heap_config;
    lanes.push(0, fresh_handle(0), 0);
    lanes.push(0, make_handle(22'h3F_FFFF, 8'h12, 2'd0), 0);
    lanes.push(0, fresh_handle(0), 0);
    lanes.push(1, credit_line[1], 0);
    lanes.push(1, make_handle(22'h3F_FFFF, 8'h12, 2'd1), 1);
    lanes.push(1, credit_line[1], 0);
    lanes.push(2, make_handle(22'h3F_FFFF, 8'h13, 2'd2), 0);
    lanes.push(2, fresh_handle(2), 1);
    lanes.push(2, value.sampler_count, 1);
    lanes.push(3, value.image_count - 1, 0);
    lanes.push(3, value.image_count, 0);
    lanes.push(3, value.sampler_count - 1, 1);
    drain();
  endtask

  // A fill of the lane's next line lands just after its delivered miss (R10).
  task automatic case_r10_fill_after_miss();
    note("directed case r10_fill_after_miss");
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] first;
      logic [31:0] second;
      longint      taken;
      int          waited;
      first  = fresh_handle(0);
      second = fresh_handle(0);
      l2.hold = 1;
      lanes.push(1, second, 0);
      waited = 0;
      while (l2.requests_for(address_of(second, 0), 0) == 0) begin
        step();
        waited++;
        if (waited > 40)
          fail("r10_fill_after_miss: the first miss was never sent to L2");
      end
      lanes.push(0, first, 0);
      lanes.push(0, second, 0);
      taken = scoreboard.taken_count[0];
      while (scoreboard.taken_count[0] == taken)
        step();
      step(offset);
      void'(l2.release_address(address_of(second, 0)));
      step(30);
      l2.hold = 0;
      l2.release_all();
      drain();
    end
  endtask

  // A lookup of a line meets the fill of that line.
  task automatic case_lookup_meets_fill();
    note("directed case lookup_meets_fill");
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] handle;
      longint      mark;
      int          waited;
      handle = fresh_handle(1);
      mark   = cycle;
      l2.hold = 1;
      lanes.push(2, handle, offset % 2);
      waited = 0;
      while (l2.requests_for(address_of(handle, offset % 2), mark) == 0) begin
        step();
        waited++;
        if (waited > 40)
          fail("lookup_meets_fill: the miss was never sent to L2");
      end
      step(4);
      if (offset < 7) begin
        lanes.push(6, handle, offset % 2);
        step(7 - offset);
        void'(l2.release_address(address_of(handle, offset % 2)));
      end else begin
        void'(l2.release_address(address_of(handle, offset % 2)));
        step(offset - 7);
        lanes.push(6, handle, offset % 2);
      end
      l2.hold = 0;
      drain();
      if (l2.requests_for(address_of(handle, offset % 2), mark) != 1)
        fail($sformatf("lookup_meets_fill: line of %08h requested %0d times", handle,
                       l2.requests_for(address_of(handle, offset % 2), mark)));
    end
  endtask

  // Two misses to one line: in one cycle and while the first is owed
  task automatic case_two_misses();
    note("directed case two_misses");
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] handle;
      longint      mark;
      handle = fresh_handle(bank);
      mark   = cycle;
      l2.hold = 1;
      lanes.push(0, handle, bank % 2);
      lanes.push(5, handle, bank % 2);
      step(12);
      lanes.push(9, handle, bank % 2);
      lanes.push(14, handle, bank % 2);
      step(12);
      l2.hold = 0;
      l2.release_all();
      drain();
      if (l2.requests_for(address_of(handle, bank % 2), mark) != 1)
        fail($sformatf("two_misses: line of %08h requested %0d times", handle,
                       l2.requests_for(address_of(handle, bank % 2), mark)));
    end
  endtask

  // Sixteen lanes at once on four lines, with even and uneven splits (R11)
  task automatic case_r11_splits();
    int splits [4][4];
    note("directed case r11_splits");
    splits = '{'{16, 0, 0, 0}, '{13, 1, 1, 1}, '{7, 3, 3, 3}, '{4, 4, 4, 4}};
    foreach (splits[index]) begin
      int lane;
      drain();
      step(4);
      lane = 0;
      for (int line = 0; line < 4; line++)
        for (int count = 0; count < splits[index][line]; count++) begin
          lanes.push(lane, credit_line[(line + index) % 4], 0);
          lane++;
        end
      drain();
      for (int other = 0; other < 16; other++)
        if (scoreboard.last_latency[other] != HIT_LATENCY)
          fail($sformatf("r11 split %0d/%0d/%0d/%0d: lane %0d answered after %0d cycles, not %0d",
                         splits[index][0], splits[index][1], splits[index][2], splits[index][3],
                         other, scoreboard.last_latency[other], HIT_LATENCY));
    end
  endtask

  // Evictions: three image lines and two sampler lines on one set
  task automatic case_evictions();
    logic [31:0] image_lines [3];
    logic [31:0] sampler_lines [2];
    note("directed case evictions");
    for (int index = 0; index < 3; index++)
      image_lines[index] = fresh_handle(3, 77);
    for (int index = 0; index < 2; index++)
      sampler_lines[index] = fresh_handle(3, 77);
    l2.latency_min = 2;
    l2.latency_max = 30;
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < 10; lane++) begin
        if (lane % 2 == 0)
          lanes.push(lane, image_lines[(lane + round) % 3], 0);
        else
          lanes.push(lane, sampler_lines[(lane + round) % 2], 1);
      end
      step(3);
    end
    drain();
    quiet_l2();
  endtask

  // Replacement in every set of every bank, from a fresh invalidation so that
  // every set holds the same pattern: A and B fill the set, A hits, then a
  // single hit of B in one set and C fills every set. C must replace B, so A
  // still hits in every other set. A replacement bit that moves with a hit
  // in another set, or misses its own hit, makes C replace A.
  // One line per set of every bank. When the lines miss, each lane keeps at
  // most one request per bank in flight, so every fill reaches its lane at
  // once and no entry parks and hits later in another set.
  task automatic send_to_every_set(logic [21:0] tag, bit misses, int skip_set = -1);
    if (misses)
      for (int round = 0; round < 16; round++) begin
        for (int lane = 0; lane < 16; lane++)
          for (int bank = 0; bank < 4; bank++)
            lanes.push(lane, make_handle(tag, 8'(16 * round + lane), 2'(bank)), 0);
        drain();
      end
    else begin
      for (int lane = 0; lane < 16; lane++)
        for (int set = lane / 4; set < 256; set += 4)
          if (set != skip_set)
            lanes.push(lane, make_handle(tag, 8'(set), 2'(lane % 4)), 0);
      drain(4000);
    end
  endtask

  task automatic case_replacement();
    logic [21:0] tag_a;
    logic [21:0] tag_b;
    logic [21:0] tag_c;
    longint      mark;
    note("directed case replacement");
    tag_a = 22'(next_fresh_tag + 1);
    tag_b = 22'(next_fresh_tag + 2);
    tag_c = 22'(next_fresh_tag + 3);
    next_fresh_tag += 3;
    program_heap(heap_config);
    send_to_every_set(tag_a, 1);
    send_to_every_set(tag_b, 1);
    send_to_every_set(tag_a, 0);
    for (int bank = 0; bank < 4; bank++)
      lanes.push(bank, make_handle(tag_b, 8'd0, 2'(bank)), 0);
    drain();
    send_to_every_set(tag_c, 1);
    mark = cycle;
    send_to_every_set(tag_a, 0, 0);
    if (l2.requests_since(mark) != 0)
      fail($sformatf("replacement: %0d sets replaced their most recently used line",
                     l2.requests_since(mark)));
  endtask

  // Heap bounds with every count bit set in one pass and clear in the other,
  // checked from every lane with the handles on each side of the count
  task automatic case_bounds();
    logic [31:0] patterns [2];
    note("directed case bounds");
    patterns = '{32'h5555_5555, 32'hAAAA_AAAA};
    foreach (patterns[index]) begin
      heap_config_t value;
      value               = default_config();
      value.image_count   = patterns[index];
      value.sampler_count = ~patterns[index];
      program_heap(value);
      for (int lane = 0; lane < 16; lane++) begin
        lanes.push(lane, value.image_count - 32'd1, 0);
        lanes.push(lane, value.image_count, 0);
        lanes.push(lane, value.sampler_count - 32'd1, 1);
        lanes.push(lane, value.sampler_count, 1);
      end
      drain();
    end
    program_heap(default_config());
  endtask

  // Every lane holds four waiting entries in one bank, its full entry queue,
  // and the fills return in random order.
  task automatic case_full_lane_queues();
    note("directed case full_lane_queues");
    for (int rotation = 0; rotation < 4; rotation++) begin
      l2.hold = 1;
      for (int lane = 0; lane < 16; lane++)
        for (int count = 0; count < 4; count++)
          lanes.push(lane, fresh_handle((lane + rotation) % 4), count % 2);
      step(100);
      if (l2.owed_count() != 64)
        fail($sformatf("full_lane_queues: %0d of 64 misses reached L2", l2.owed_count()));
      while (l2.owed_count() != 0) begin
        if (l2.owed.size() != 0)
          void'(l2.release_address(l2.owed[random_below(l2.owed.size())].address));
        step(1 + random_below(2));
      end
      l2.hold = 0;
      drain();
    end
  endtask

  // Four banks answer one lane in one cycle.
  task automatic case_four_broadcasts();
    note("directed case four_broadcasts");
    for (int round = 0; round < 4; round++) begin
      l2.hold = 1;
      for (int bank = 0; bank < 4; bank++)
        lanes.push(4 + round, fresh_handle(bank), round % 2);
      step(30);
      l2.hold = 0;
      l2.release_all();
      drain();
    end
  endtask

  // Old lines fill both image ways and the sampler way of sets 0, 200 and 255
  // in every bank. New heap bases are written, then CTRL.INVALIDATE, and every
  // lane offers those handles from the cycle after the write response. No
  // request may be taken before the sweep ends, and each line must come from
  // the new heap.
  task automatic case_invalidate_races_requests();
    logic [31:0]  handles [$];
    bit           samplers [$];
    int           sets [3];
    heap_config_t value;
    longint       writes_before;
    longint       response_edge;
    longint       mark;
    note("directed case invalidate_races_requests");
    sets = '{0, 200, 255};
    foreach (sets[index])
      for (int bank = 0; bank < 4; bank++) begin
        handles.push_back(make_handle(22'h2A, 8'(sets[index]), 2'(bank)));
        samplers.push_back(0);
        handles.push_back(make_handle(22'h2C, 8'(sets[index]), 2'(bank)));
        samplers.push_back(0);
        handles.push_back(make_handle(22'h2A, 8'(sets[index]), 2'(bank)));
        samplers.push_back(1);
      end
    make_resident(handles, samplers);
    mark = cycle;
    make_resident(handles, samplers);
    if (l2.requests_since(mark) != 0)
      fail("invalidate_races_requests: old lines not resident before the invalidation");

    value              = heap_config;
    value.image_base   = 40'h45_6789_ABC0;
    value.sampler_base = 40'h9A_0000_5558;
    axi.bready_percent = 100;
    axi.write(REG_IMAGE_BASE_LO,   value.image_base[31:0]);
    axi.write(REG_IMAGE_BASE_HI,   {24'd0, value.image_base[39:32]});
    axi.write(REG_SAMPLER_BASE_LO, value.sampler_base[31:0]);
    axi.write(REG_SAMPLER_BASE_HI, {24'd0, value.sampler_base[39:32]});
    wait_axi();

    // Requests go out at the first negative edge after the response. The
    // sweep is timed from the edge after the write, where axi_bvalid is
    // first seen, and the response is taken one edge later.
    writes_before = axi.writes_done;
    axi.write(REG_CTRL, 32'h1);
    while (axi.writes_done == writes_before)
      step();
    response_edge = axi.invalidate_start + 1;
    mark          = cycle;
    scoreboard.mark_first_taken();
    for (int lane = 0; lane < 16; lane++)
      for (int count = 0; count < 3; count++)
        lanes.push(lane, handles[(3 * lane + 7 * count) % handles.size()],
                   samplers[(3 * lane + 7 * count) % handles.size()]);
    axi.read(REG_CTRL, READ_EXPECT, 32'h1, 32'hFFFF_FFFF);
    axi.read(REG_STATUS, READ_EXPECT, 32'h1, 32'h1);
    // A quarter period after edge k the ports show cycle k+1.
    while (cycle < response_edge + INVALIDATE_READY_RISE - 2) begin
      if (lane_req_ready != 16'd0)
        fail($sformatf("invalidate_races_requests: lane_req_ready %04h in cycle r+%0d of the sweep",
                       lane_req_ready, cycle + 1 - response_edge));
      step();
    end
    step(2);
    for (int lane = 0; lane < 16; lane++)
      if (scoreboard.first_taken_cycle[lane] != response_edge + INVALIDATE_READY_RISE - 1)
        fail($sformatf("invalidate_races_requests: lane %0d first taken at cycle r+%0d, not r+%0d",
                       lane, scoreboard.first_taken_cycle[lane] - response_edge,
                       INVALIDATE_READY_RISE - 1));
    axi.read(REG_CTRL, READ_EXPECT, 32'h0, 32'hFFFF_FFFF);
    axi.read(REG_STATUS, READ_EXPECT, 32'h0, 32'h1);
    drain();
    wait_axi();
    // Adjacent sampler handles share a line, one half in each bank.
    foreach (handles[index])
      if (l2.requests_for_bank(address_of(handles[index], samplers[index]), handle_bank(handles[index]),
                               mark) != 1)
        fail($sformatf("invalidate_races_requests: line of %08h fetched %0d times from the new heap",
                       handles[index],
                       l2.requests_for_bank(address_of(handles[index], samplers[index]),
                                            handle_bank(handles[index]), mark)));
    program_heap(default_config());
  endtask

  // Lane 0's oldest entry in bank 0 is picked and misses while every entry is
  // busy, other lanes' heads wait for an entry, and lane 0 has four entries
  // in the bank and a fifth request landed. Lanes 4 to 15 first leave entries
  // waiting for held fills. A few older requests of lanes 1 to 3 then delay
  // the pick of lane 0's first request until its next three are admitted,
  // and lanes 4 to 15 send again as that pick is made. The counts are swept
  // so that one pass meets the window exactly full.
  task automatic case_pick_miss_under_pressure();
    longint events_before;
    note("directed case pick_miss_under_pressure");
    events_before = window_pressure_events;
    for (int older = 2; older <= 4; older++)
      for (int waiting = 19 - older; waiting <= 21 - older; waiting++) begin
        int waited;
        l2.hold = 1;
        for (int index = 0; index < waiting; index++)
          lanes.push(4 + index % 12, fresh_handle(0), index % 2);
        waited = 0;
        while (l2.owed_count() != waiting) begin
          step();
          waited++;
          if (waited > 200)
            fail($sformatf("pick_miss_under_pressure: %0d of %0d misses reached L2",
                           l2.owed_count(), waiting));
        end
        for (int lane = 1; lane <= older; lane++)
          lanes.push(lane, fresh_handle(0), lane % 2);
        step();
        for (int count = 0; count < 6; count++)
          lanes.push(0, fresh_handle(0), count % 2);
        step(4);
        for (int lane = 4; lane < 16; lane++)
          lanes.push(lane, fresh_handle(0), lane % 2);
        step(60);
        while (l2.owed_count() != 0 || lanes.directed_left() != 0) begin
          if (l2.owed.size() != 0)
            void'(l2.release_address(l2.owed[random_below(l2.owed.size())].address));
          step(1 + random_below(4));
        end
        l2.hold = 0;
        drain();
      end
    if (window_monitor_present) begin
      note($sformatf("pick_miss_under_pressure: %0d misses met a full window and a full lane queue",
                     window_pressure_events - events_before));
      if (window_pressure_events == events_before)
        fail("pick_miss_under_pressure: no miss met a full window and a full lane queue");
    end
  endtask

  // A full window takes landing heads oldest first. Bank b's window is
  // filled with waiting misses, then every lane lands a new miss there, one
  // lane per cycle in rising or falling order of its lane number within the
  // bank. The fillers' fills then free one entry at a time, so the new misses
  // must reach L2 in the order in which they landed.
  task automatic case_landing_age_order();
    note("directed case landing_age_order");
    for (int bank = 0; bank < 4; bank++)
      for (int falling = 0; falling < 2; falling++) begin
        logic [31:0] filler [16][$];
        logic [39:0] expected [$];
        logic [39:0] seen [$];
        longint      mark;
        int          waited;
        string       order_name;

        l2.hold = 1;
        for (int index = 0; index < WINDOW_DEPTH; index++) begin
          logic [31:0] handle;
          handle = fresh_handle(bank, 100 + index);
          filler[index % 16].push_back(handle);
          lanes.push(index % 16, handle, 0);
        end
        waited = 0;
        while (l2.owed_count() != WINDOW_DEPTH) begin
          step();
          waited++;
          if (waited > 200)
            fail($sformatf("landing_age_order: %0d of %0d fillers reached L2", l2.owed_count(),
                           WINDOW_DEPTH));
        end

        step(2);
        mark       = cycle;
        order_name = "rising";
        if (falling)
          order_name = "falling";
        for (int order = 0; order < 16; order++) begin
          logic [31:0] handle;
          int          relative;
          relative = falling ? 15 - order : order;
          handle   = fresh_handle(bank, 150 + order);
          expected.push_back(address_of(handle, 0));
          lanes.push(relative ^ (4 * bank), handle, 0);
          step();
        end
        step(6);

        for (int lane = 0; lane < 16; lane++) begin
          void'(l2.release_address(address_of(filler[lane][0], 0)));
          step(12);
        end
        step(20);
        foreach (l2.request_log[index])
          if (l2.request_log[index].taken_cycle >= mark && l2.request_log[index].id[7:6] == bank)
            seen.push_back(l2.request_log[index].address);
        if (seen != expected)
          fail($sformatf("landing_age_order: bank %0d, lanes landing in %s order, misses reached L2 out of landing order",
                         bank, order_name));
        l2.hold = 0;
        l2.release_all();
        drain();
      end
  endtask

  // Two entries of one line share the one miss of that line. From an empty
  // window with one line admitted per edge, entries are allocated group by
  // group (0, 4, 8 ... 20, 1, 5 ... 23). Each pass sends 24 requests whose
  // lines repeat in neighbouring allocations, and the second pass moves the
  // pairs by one, so every such pair of entries holds one line in some pass.
  task automatic case_same_line_entries();
    note("directed case same_line_entries");
    for (int bank = 0; bank < 4; bank++)
      for (int shift = 0; shift < 2; shift++) begin
        logic [31:0] handle;
        bit          sampler;
        int          lines;
        longint      mark;
        mark    = cycle;
        lines   = 0;
        handle  = '0;
        sampler = 0;
        l2.hold = 1;
        for (int position = 0; position < WINDOW_DEPTH; position++) begin
          if (position == 0 || (position + shift) % 2 == 0) begin
            handle  = fresh_handle(bank, 60 + position);
            sampler = (position / 2) % 2;
            lines++;
          end
          lanes.push(position % 16, handle, sampler);
          step(2);
        end
        step(30);
        if (l2.requests_since(mark) != lines)
          fail($sformatf("same_line_entries: bank %0d sent %0d misses for %0d lines", bank,
                         l2.requests_since(mark), lines));
        while (l2.owed_count() != 0) begin
          if (l2.owed.size() != 0)
            void'(l2.release_address(l2.owed[random_below(l2.owed.size())].address));
          step(1 + random_below(3));
        end
        l2.hold = 0;
        drain();
      end
  endtask

  // A parked entry is picked as soon as a hit brings its lane to it. Lane a
  // holds a waiting miss W, then X and E, each admitted together with a lane
  // that is served at once, so X and E park for lane a. W's fill brings lane
  // a to X, X hits, and with the bank otherwise idle E is eligible from the
  // next cycle, so its descriptor follows X's two cycles later. Fillers from
  // an empty window place E on every entry from the third allocation on,
  // with lane a rotating among the lanes.
  task automatic case_parked_after_hit();
    logic [31:0] line_x [4];
    logic [31:0] line_e [4];
    logic [31:0] handles [$];
    bit          samplers [$];
    note("directed case parked_after_hit");
    for (int bank = 0; bank < 4; bank++) begin
      line_x[bank] = make_handle(22'h7A, 8'd220, 2'(bank));
      line_e[bank] = make_handle(22'h7B, 8'd221, 2'(bank));
      handles.push_back(line_x[bank]);
      handles.push_back(line_e[bank]);
      samplers.push_back(0);
      samplers.push_back(0);
    end
    make_resident(handles, samplers);

    for (int bank = 0; bank < 4; bank++)
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        int          position;
        int          lane_a;
        int          lane_c;
        int          lane_d;
        int          fillers [$];
        logic [31:0] miss;
        record_t     served_x;
        record_t     served_e;
        int          count;

        position = (entry % 4) * (WINDOW_DEPTH / 4) + entry / 4;
        if (position < 2)
          continue;
        lane_a = ((entry + 3) % 16) ^ (4 * bank);
        lane_c = ((entry + 8) % 16) ^ (4 * bank);
        lane_d = ((entry + 13) % 16) ^ (4 * bank);
        for (int lane = 0; lane < 16; lane++)
          if (lane != lane_a && lane != lane_c && lane != lane_d)
            fillers.push_back(lane);

        l2.hold = 1;
        for (int index = 0; index < position - 2; index++) begin
          lanes.push(fillers[index % fillers.size()], fresh_handle(bank, 100 + index), 0);
          step(2);
        end
        miss = fresh_handle(bank, 130);
        lanes.push(lane_a, miss, 0);
        step(2);
        lanes.push(lane_a, line_x[bank], 0);
        lanes.push(lane_c, line_x[bank], 0);
        step(2);
        lanes.push(lane_a, line_e[bank], 0);
        lanes.push(lane_d, line_e[bank], 0);
        step(12);
        void'(l2.release_address(address_of(miss, 0)));
        step(30);
        l2.hold = 0;
        l2.release_all();
        drain();

        count    = scoreboard.history[lane_a].size();
        served_x = scoreboard.history[lane_a][count - 2];
        served_e = scoreboard.history[lane_a][count - 1];
        if (served_e.delivered_cycle - served_x.delivered_cycle > 2)
          fail($sformatf("parked_after_hit: bank %0d entry %0d, lane %0d answered its parked request %0d cycles after the hit before it",
                         bank, entry, lane_a, served_e.delivered_cycle - served_x.delivered_cycle));
      end
  endtask

  // A parked entry behind a delivered one of its lane is picked two edges
  // after that pick, because the lane's queue slot is released only by the
  // hit. Lane 5 holds a waiting miss M in bank 2, then X and E, which hit and
  // park while M waits. With the bank otherwise idle, the fill of M is
  // written at edge f and releases its slot at once, so X is picked at f+1
  // and E at f+3, never at f+2. At the port M, X and E follow at 1 and 2
  // cycles with lane_desc_ready high.
  task automatic case_parked_entry_picked_two_edges_after();
    string       label;
    int          bank;
    int          lane;
    logic [31:0] handles [$];
    bit          samplers [$];
    logic [31:0] miss;
    longint      mark;
    int          waited;
    longint      fill_edge;
    logic [31:0] parked_at_fill;
    longint      pick_edges [$];
    logic [31:0] pick_entries [$];
    int          count;
    record_t     served_m;
    record_t     served_x;
    record_t     served_e;

    label = "parked_entry_picked_two_edges_after";
    note($sformatf("directed case %s", label));
    bank = 2;
    lane = 5;
    handles.push_back(make_handle(22'h7C, 8'd224, 2'(bank)));
    handles.push_back(make_handle(22'h7D, 8'd225, 2'(bank)));
    samplers.push_back(0);
    samplers.push_back(0);
    make_resident(handles, samplers);
    lanes.set_ready(100);

    // Miss M waits, then X and E park behind it
    l2.hold = 1;
    miss    = fresh_handle(bank, 226);
    mark    = cycle;
    lanes.push(lane, miss, 0);
    waited = 0;
    while (l2.requests_for(address_of(miss, 0), mark) == 0) begin
      step();
      waited++;
      if (waited > 40)
        fail($sformatf("%s: the miss was never sent to L2", label));
    end
    lanes.push(lane, handles[0], 0);
    lanes.push(lane, handles[1], 0);
    step(20);

    // Fill of M, then the two parked entries
    window_log.delete();
    window_log_enabled = 1;
    void'(l2.release_address(address_of(miss, 0)));
    step(30);
    window_log_enabled = 0;
    l2.hold = 0;
    drain();
    if (l2.requests_since(mark) != 1)
      fail($sformatf("%s: %0d misses for one missing line", label, l2.requests_since(mark)));

    // Window edges
    if (window_monitor_present) begin
      fill_edge      = -1;
      parked_at_fill = '0;
      foreach (window_log[index])
        if (window_log[index].bank == bank) begin
          if (window_log[index].served != '0) begin
            if (fill_edge >= 0 || $countones(window_log[index].served) != 1)
              fail($sformatf("%s: bank %0d served %08h at edge %0d, not the one entry of M once",
                             label, bank, window_log[index].served, window_log[index].clock_edge));
            fill_edge      = window_log[index].clock_edge;
            parked_at_fill = window_log[index].parked;
          end
          if (window_log[index].picked != '0) begin
            pick_edges.push_back(window_log[index].clock_edge);
            pick_entries.push_back(window_log[index].picked);
          end
        end
      if (fill_edge < 0)
        fail($sformatf("%s: no fill write seen in bank %0d", label, bank));
      if ($countones(parked_at_fill) != 2)
        fail($sformatf("%s: bank %0d held parked entries %08h at the fill write, not X and E",
                       label, bank, parked_at_fill));
      if (pick_edges.size() != 2)
        fail($sformatf("%s: bank %0d made %0d picks after the fill write, not 2", label, bank,
                       pick_edges.size()));
      for (int index = 0; index < 2; index++)
        if ($countones(pick_entries[index]) != 1 || (pick_entries[index] & ~parked_at_fill) != '0)
          fail($sformatf("%s: bank %0d picked entries %08h at edge %0d, not one parked entry",
                         label, bank, pick_entries[index], pick_edges[index]));
      if (pick_entries[0] == pick_entries[1])
        fail($sformatf("%s: bank %0d picked entries %08h twice", label, bank, pick_entries[0]));
      if (pick_edges[0] != fill_edge + 1)
        fail($sformatf("%s: bank %0d picked X at f+%0d after the fill write of M at edge f = %0d, not f+1",
                       label, bank, pick_edges[0] - fill_edge, fill_edge));
      if (pick_edges[1] != pick_edges[0] + 2)
        fail($sformatf("%s: bank %0d picked parked E at p+%0d after lane %0d's delivered pick of X at edge p = %0d, not p+2",
                       label, bank, pick_edges[1] - pick_edges[0], lane, pick_edges[0]));
      note($sformatf("%s: fill write at %0d, X picked at %0d, E at %0d", label, fill_edge,
                     pick_edges[0], pick_edges[1]));
    end

    // Port cycles, after the scoreboard has checked data and order
    count    = scoreboard.history[lane].size();
    served_m = scoreboard.history[lane][count - 3];
    served_x = scoreboard.history[lane][count - 2];
    served_e = scoreboard.history[lane][count - 1];
    if (served_x.delivered_cycle - served_m.delivered_cycle != 1
        || served_e.delivered_cycle - served_x.delivered_cycle != 2)
      fail($sformatf("%s: lane %0d took M, X and E at cycles %0d, %0d and %0d, not d, d+1 and d+3",
                     label, lane, served_m.delivered_cycle, served_x.delivered_cycle,
                     served_e.delivered_cycle));
  endtask

  // Two lines opened at one edge get no same-line relation, even when one of
  // the two entries last held the other's line. From an empty window, lines
  // admitted one per edge fill the entries in allocation order up to entry
  // f. The fills of entry e and of entry f (line A) are then let through, so
  // e and f are the first free entries of their groups. Line A and a new
  // line B then land in one cycle, A from the lower lane, so A opens in e
  // and B in f, which still holds A's line. A lookup of A must not serve B.
  task automatic case_reopened_line_pairs();
    int groups [2][2];
    note("directed case reopened_line_pairs");
    groups = '{'{1, 3}, '{0, 2}};
    for (int bank = 0; bank < 4; bank++)
      foreach (groups[pair])
        for (int depth = 0; depth < WINDOW_DEPTH / 4; depth++) begin
          int          entry_e;
          int          entry_f;
          int          position_e;
          int          position_f;
          int          lane_e;
          int          lane_f;
          logic [31:0] line_a;
          logic [31:0] line_c;

          entry_e    = 4 * depth + groups[pair][0];
          entry_f    = 4 * depth + groups[pair][1];
          position_e = groups[pair][0] * (WINDOW_DEPTH / 4) + depth;
          position_f = groups[pair][1] * (WINDOW_DEPTH / 4) + depth;
          lane_e     = 14 ^ (4 * bank);
          lane_f     = 15 ^ (4 * bank);
          line_a     = '0;
          line_c     = '0;

          l2.hold = 1;
          for (int position = 0; position <= position_f; position++) begin
            logic [31:0] handle;
            int          lane;
            handle = fresh_handle(bank, 100 + position);
            lane   = (position % 14) ^ (4 * bank);
            if (position == position_e) begin
              line_c = handle;
              lane   = lane_e;
            end
            if (position == position_f) begin
              line_a = handle;
              lane   = lane_f;
            end
            lanes.push(lane, handle, 0);
            step(2);
          end
          step(16);
          void'(l2.release_address(address_of(line_c, 0)));
          void'(l2.release_address(address_of(line_a, 0)));
          step(30);

          lanes.push(lane_e, line_a, 0);
          lanes.push(lane_f, fresh_handle(bank, 140), 0);
          step(30);
          l2.hold = 0;
          l2.release_all();
          drain();
        end
  endtask

  // A line reopened beside its own waiting entry must join that entry's
  // same-line group, whichever entry holds the line and whichever window
  // group the new entry takes, or the new entry sends a second miss. From an
  // empty window, lines opened one per edge fill the entries in allocation
  // order. The new entry comes from lane 15, whose head is always the fourth
  // slot of the admission. It takes the first entry of its group when the
  // lower groups are full, or else the one entry that a released fill of
  // lane 14 has freed in that group.
  task automatic case_reopened_line_every_group();
    int bank;
    bank = 0;
    note("directed case reopened_line_every_group");
    for (int group = 0; group < 4; group++)
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        int          position;
        int          freed;
        int          opened;
        logic [31:0] handles [$];
        longint      mark;

        position = (entry % 4) * (WINDOW_DEPTH / 4) + entry / 4;
        freed    = -1;
        opened   = (WINDOW_DEPTH / 4) * group;
        if (position >= opened) begin
          freed  = (position == opened) ? opened + 1 : opened;
          opened = (position > freed) ? position + 1 : freed + 1;
        end

        // Open the lines, each alone
        handles.delete();
        mark    = cycle;
        l2.hold = 1;
        for (int index = 0; index < opened; index++) begin
          handles.push_back(fresh_handle(bank));
          lanes.push(index == freed ? 14 : index % 14, handles[index], 0);
          step(2);
        end
        step(20);
        if (freed >= 0) begin
          void'(l2.release_address(address_of(handles[freed], 0)));
          step(30);
        end

        // Reopen the line of the entry
        lanes.push(15, handles[position], 0);
        step(30);
        if (l2.requests_for(address_of(handles[position], 0), mark) != 1)
          fail($sformatf("reopened_line_every_group: bank %0d line of entry %0d reopened in group %0d sent %0d misses",
                         bank, entry, group, l2.requests_for(address_of(handles[position], 0), mark)));
        l2.hold = 0;
        l2.release_all();
        drain();
      end
  endtask

  // A parked entry behind a hit and a fill write of its lane is picked as
  // soon as both have released their slots. Lane 12 holds a waiting miss M,
  // a parked hit X, a waiting miss Y and a parked hit E in bank 0, after one
  // filler. The fill of M lets X be picked, and the fill of Y, released one
  // to three cycles after M's, is written after X's hit is known, because
  // the staging offers a bank its next fill no sooner than three edges after
  // the last. The two slots are therefore never released at one edge in
  // this case, which two_slots_released_at_one_edge covers. E must be picked two edges
  // after X or one after Y's fill write, whichever is later. One request of
  // the lane ahead of each pass moves the lane queue's read pointer round
  // all four slots.
  task automatic case_parked_after_hit_and_fill();
    string       label;
    int          bank;
    int          lane;
    logic [31:0] hit_x;
    logic [31:0] hit_e;
    logic [31:0] handles [$];
    bit          samplers [$];

    label = "parked_after_hit_and_fill";
    note($sformatf("directed case %s", label));
    bank  = 0;
    lane  = 12;
    hit_x = make_handle(22'h7E, 8'd228, 2'(bank));
    hit_e = make_handle(22'h7F, 8'd229, 2'(bank));
    handles.push_back(hit_x);
    handles.push_back(hit_e);
    samplers.push_back(0);
    samplers.push_back(0);
    make_resident(handles, samplers);
    lanes.set_ready(100);

    for (int pass = 0; pass < 12; pass++) begin
      logic [31:0] miss_m;
      logic [31:0] miss_y;
      longint      served_edges [$];
      longint      pick_edges [$];
      longint      expected;

      served_edges.delete();
      pick_edges.delete();
      lanes.push(lane, hit_x, 0);
      step(20);

      // M, X, Y and E of one lane
      l2.hold = 1;
      miss_m  = fresh_handle(bank);
      miss_y  = fresh_handle(bank);
      lanes.push(0, fresh_handle(bank), 0);
      step(2);
      lanes.push(lane, miss_m, 0);
      step(2);
      lanes.push(lane, hit_x, 0);
      step(2);
      lanes.push(lane, miss_y, 0);
      step(2);
      lanes.push(lane, hit_e, 0);
      step(20);

      // Fills of M, then of Y
      window_log.delete();
      window_log_enabled = 1;
      void'(l2.release_address(address_of(miss_m, 0)));
      step(1 + pass / 4);
      void'(l2.release_address(address_of(miss_y, 0)));
      step(30);
      window_log_enabled = 0;
      l2.hold = 0;
      l2.release_all();
      drain();

      if (window_monitor_present) begin
        foreach (window_log[index])
          if (window_log[index].bank == bank) begin
            if (window_log[index].served != '0)
              served_edges.push_back(window_log[index].clock_edge);
            if (window_log[index].picked != '0)
              pick_edges.push_back(window_log[index].clock_edge);
          end
        if (served_edges.size() != 2 || pick_edges.size() != 2)
          fail($sformatf("%s: pass %0d saw %0d fill writes and %0d picks in bank %0d, not 2 and 2",
                         label, pass, served_edges.size(), pick_edges.size(), bank));
        expected = (pick_edges[0] + 2 > served_edges[1] + 1) ? pick_edges[0] + 2 : served_edges[1] + 1;
        if (pick_edges[1] != expected)
          fail($sformatf("%s: pass %0d picked E at edge %0d, X at %0d and Y's fill written at %0d, not at %0d",
                         label, pass, pick_edges[1], pick_edges[0], served_edges[1], expected));
      end
    end
  endtask

  // A fill write that delivers a lane at the edge where a lookup of other
  // lanes misses moves that lane to its next entry. Lane 7 holds a waiting
  // miss Y and then a parked hit E in bank 0. A burst of hits from six other
  // lanes, ending in a miss of lane 9, keeps the bank picking while Y's fill
  // is released at a sweep of offsets, so in some pass the fill register
  // waits through the burst and is written at the miss result. E is the
  // oldest eligible entry once Y's fill is written, so it is picked at the
  // next edge and its descriptor follows Y's by one cycle.
  task automatic case_fill_beside_missed_lookup();
    string       label;
    int          bank;
    int          lane;
    logic [31:0] hit_e;
    logic [31:0] burst [12];
    logic [31:0] handles [$];
    bit          samplers [$];

    label = "fill_beside_missed_lookup";
    note($sformatf("directed case %s", label));
    bank  = 0;
    lane  = 7;
    hit_e = make_handle(22'h80, 8'd230, 2'(bank));
    handles.push_back(hit_e);
    samplers.push_back(0);
    for (int index = 0; index < 12; index++) begin
      burst[index] = make_handle(22'h81 + 22'(index), 8'(231 + index), 2'(bank));
      handles.push_back(burst[index]);
      samplers.push_back(0);
    end
    make_resident(handles, samplers);
    lanes.set_ready(100);

    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] miss_y;
      longint      fill_edge;
      bit          picked_next;
      int          count;
      record_t     served_y;
      record_t     served_e;

      l2.hold = 1;
      miss_y  = fresh_handle(bank);
      for (int index = 0; index < 3; index++) begin
        lanes.push(index, fresh_handle(bank), 0);
        step(2);
      end
      lanes.push(lane, miss_y, 0);
      step(2);
      lanes.push(lane, hit_e, 0);
      step(20);

      // Burst, a closing miss, and Y's fill somewhere in between
      window_log.delete();
      window_log_enabled = 1;
      for (int index = 0; index < 12; index++)
        lanes.push(10 + index % 6, burst[index], 0);
      for (int cycles = 0; cycles < 14; cycles++) begin
        if (cycles == 3)
          lanes.push(9, fresh_handle(bank), 0);
        if (cycles == offset)
          void'(l2.release_address(address_of(miss_y, 0)));
        step();
      end
      step(30);
      window_log_enabled = 0;
      l2.hold = 0;
      l2.release_all();
      drain();

      if (window_monitor_present) begin
        fill_edge   = -1;
        picked_next = 0;
        foreach (window_log[index])
          if (window_log[index].bank == bank && window_log[index].served != '0 && fill_edge < 0)
            fill_edge = window_log[index].clock_edge;
        foreach (window_log[index])
          if (window_log[index].bank == bank && window_log[index].clock_edge == fill_edge + 1
              && window_log[index].picked[16])
            picked_next = 1;
        if (fill_edge < 0)
          fail($sformatf("%s: offset %0d saw no fill write in bank %0d", label, offset, bank));
        if (!picked_next)
          fail($sformatf("%s: offset %0d, bank %0d did not pick E (entry 16) at the edge after Y's fill write at %0d",
                         label, offset, bank, fill_edge));
      end

      // Port cycles, one apart as the fill broadcast and the pick's lookup
      count    = scoreboard.history[lane].size();
      served_y = scoreboard.history[lane][count - 2];
      served_e = scoreboard.history[lane][count - 1];
      if (served_e.delivered_cycle - served_y.delivered_cycle != 1)
        fail($sformatf("%s: offset %0d, lane %0d took Y and E at cycles %0d and %0d, not d and d+1",
                       label, offset, lane, served_y.delivered_cycle, served_e.delivered_cycle));
    end
  endtask

  // A hit and a fill write that release two slots of one lane at one edge
  // leave its third entry first, so that entry is picked at the next edge.
  // Lane a shares a waiting miss S with three partner lanes, whose parked
  // hits O follow, and then holds a parked hit H, a waiting miss Y and a
  // parked hit E. S's fill lets the three O entries and then H be picked,
  // one per edge, and Y's fill, released just after S's, waits in the fill
  // register meanwhile. Y's fill is therefore written at the edge where H's
  // hit is known, and E must be picked at the next. Every lane meets this
  // in each of the four slots of its queue.
  task automatic case_two_slots_released_at_one_edge();
    string       label;
    int          bank;
    logic [31:0] older [3];
    logic [31:0] hit_h;
    logic [31:0] hit_e;
    logic [31:0] handles [$];
    bit          samplers [$];

    label = "two_slots_released_at_one_edge";
    note($sformatf("directed case %s", label));
    bank = 0;
    for (int index = 0; index < 3; index++) begin
      older[index] = make_handle(22'h90 + 22'(index), 8'(244 + index), 2'(bank));
      handles.push_back(older[index]);
      samplers.push_back(0);
    end
    hit_h = make_handle(22'h93, 8'd247, 2'(bank));
    hit_e = make_handle(22'h94, 8'd248, 2'(bank));
    handles.push_back(hit_h);
    handles.push_back(hit_e);
    samplers.push_back(0);
    samplers.push_back(0);
    make_resident(handles, samplers);
    lanes.set_ready(100);

    for (int lane = 0; lane < 16; lane++)
      for (int slot = 0; slot < 4; slot++) begin
        int          partner [3];
        logic [31:0] shared;
        logic [31:0] miss_y;
        longint      served_edges [$];
        longint      pick_edges [$];
        int          count;
        record_t     served_h;
        record_t     served_y;
        record_t     served_e;

        for (int index = 0; index < 3; index++)
          partner[index] = (lane + 4 * index + 4) % 16;

        // One more request turns the lane's queue by a slot
        lanes.push(lane, hit_h, 0);
        step(20);

        // S, the O entries, then H, Y and E
        l2.hold = 1;
        shared  = fresh_handle(bank, 249);
        miss_y  = fresh_handle(bank, 250);
        lanes.push(lane, shared, 0);
        for (int index = 0; index < 3; index++)
          lanes.push(partner[index], shared, 0);
        step(2);
        for (int index = 0; index < 3; index++) begin
          lanes.push(partner[index], older[index], 0);
          step(2);
        end
        lanes.push(lane, hit_h, 0);
        step(2);
        lanes.push(lane, miss_y, 0);
        step(2);
        lanes.push(lane, hit_e, 0);
        step(20);

        // Fills of S and Y
        window_log.delete();
        window_log_enabled = 1;
        void'(l2.release_address(address_of(shared, 0)));
        step();
        void'(l2.release_address(address_of(miss_y, 0)));
        step(30);
        window_log_enabled = 0;
        l2.hold = 0;
        drain();

        // Window edges
        if (window_monitor_present) begin
          foreach (window_log[index])
            if (window_log[index].bank == bank) begin
              if (window_log[index].served != '0)
                served_edges.push_back(window_log[index].clock_edge);
              if (window_log[index].picked != '0)
                pick_edges.push_back(window_log[index].clock_edge);
            end
          if (served_edges.size() != 2 || pick_edges.size() != 5)
            fail($sformatf("%s: lane %0d, slot pass %0d saw %0d fill writes and %0d picks in bank %0d, not 2 and 5",
                           label, lane, slot, served_edges.size(), pick_edges.size(), bank));
          if (served_edges[1] != pick_edges[3] + 1)
            fail($sformatf("%s: lane %0d, slot pass %0d wrote Y's fill at edge %0d, not at the edge after H's pick at %0d",
                           label, lane, slot, served_edges[1], pick_edges[3]));
          if (pick_edges[4] != served_edges[1] + 1)
            fail($sformatf("%s: lane %0d, slot pass %0d picked E at edge %0d, not at the edge after H's hit and Y's fill write at %0d",
                           label, lane, slot, pick_edges[4], served_edges[1]));
        end

        // Port cycles
        count    = scoreboard.history[lane].size();
        served_h = scoreboard.history[lane][count - 3];
        served_y = scoreboard.history[lane][count - 2];
        served_e = scoreboard.history[lane][count - 1];
        if (served_y.delivered_cycle - served_h.delivered_cycle != 1
            || served_e.delivered_cycle - served_y.delivered_cycle != 1)
          fail($sformatf("%s: lane %0d, slot pass %0d took H, Y and E at cycles %0d, %0d and %0d, not d, d+1 and d+2",
                         label, lane, slot, served_h.delivered_cycle, served_y.delivered_cycle,
                         served_e.delivered_cycle));
      end
  endtask

  // A fill write that offers a lane in the cycle where a delivered lookup of
  // that lane misses is cancelled for it, and the served entry parks behind
  // the missed one without becoming eligible. Lane a shares a waiting
  // sampler miss S with three partner lanes, and then holds a parked hit G, a
  // parked sampler hit X in the set of S and a waiting miss Y. Two partners'
  // parked hits come before G and the third partner's after it. S's fill
  // evicts X's line, because the sampler store is direct mapped, and lets
  // the four parked hits be picked one per edge and then X, while Y's fill,
  // released just after S's, waits in the fill register. X misses at the
  // edge where Y's fill is written, so no entry may be picked after that
  // until X's line returns. Fillers waiting on held misses place Y on every
  // entry from the seventh allocation on, for every lane.
  task automatic case_fill_offer_to_missed_lane();
    string       label;
    int          bank;
    logic [31:0] older [2];
    logic [31:0] hit_g;
    logic [31:0] later;
    logic [31:0] hit_x;
    logic [31:0] handles [$];
    bit          samplers [$];

    label = "fill_offer_to_missed_lane";
    note($sformatf("directed case %s", label));
    bank = 0;
    for (int index = 0; index < 2; index++) begin
      older[index] = make_handle(22'h95 + 22'(index), 8'(244 + index), 2'(bank));
      handles.push_back(older[index]);
      samplers.push_back(0);
    end
    hit_g = make_handle(22'h97, 8'd246, 2'(bank));
    later = make_handle(22'h98, 8'd247, 2'(bank));
    hit_x = make_handle(22'h99, 8'd251, 2'(bank));
    handles.push_back(hit_g);
    handles.push_back(later);
    handles.push_back(hit_x);
    samplers.push_back(0);
    samplers.push_back(0);
    samplers.push_back(1);
    make_resident(handles, samplers);
    lanes.set_ready(100);

    for (int lane = 0; lane < 16; lane++)
      for (int fillers = 0; fillers <= WINDOW_DEPTH - 7; fillers++) begin
        int          partner [3];
        int          filler_lanes [$];
        logic [31:0] shared;
        logic [31:0] miss_y;
        longint      mark;
        longint      served_edges [$];
        longint      pick_edges [$];

        for (int index = 0; index < 3; index++)
          partner[index] = (lane + 4 * index + 4) % 16;
        for (int other = 0; other < 16; other++)
          if (other != lane && !(other inside {partner[0], partner[1], partner[2]}))
            filler_lanes.push_back(other);

        // Fillers, S, the parked hits, X and Y
        l2.hold = 1;
        mark    = cycle;
        for (int index = 0; index < fillers; index++) begin
          lanes.push(filler_lanes[index % filler_lanes.size()], fresh_handle(bank, 100 + index), 0);
          step();
        end
        shared = fresh_handle(bank, 251);
        miss_y = fresh_handle(bank, 252);
        lanes.push(lane, shared, 1);
        for (int index = 0; index < 3; index++)
          lanes.push(partner[index], shared, 1);
        step(2);
        for (int index = 0; index < 2; index++) begin
          lanes.push(partner[index], older[index], 0);
          step(2);
        end
        lanes.push(lane, hit_g, 0);
        step(2);
        lanes.push(partner[2], later, 0);
        step(2);
        lanes.push(lane, hit_x, 1);
        step(2);
        lanes.push(lane, miss_y, 0);
        step(20);

        // Fills of S and Y
        window_log.delete();
        window_log_enabled = 1;
        void'(l2.release_address(address_of(shared, 1)));
        step();
        void'(l2.release_address(address_of(miss_y, 0)));
        step(30);
        window_log_enabled = 0;
        if (l2.requests_for(address_of(hit_x, 1), mark) != 1)
          fail($sformatf("%s: lane %0d, %0d fillers, X's evicted line requested %0d times, not once",
                         label, lane, fillers, l2.requests_for(address_of(hit_x, 1), mark)));
        l2.hold = 0;
        l2.release_all();
        drain();

        // Window edges
        if (window_monitor_present) begin
          foreach (window_log[index])
            if (window_log[index].bank == bank) begin
              if (window_log[index].served != '0)
                served_edges.push_back(window_log[index].clock_edge);
              if (window_log[index].picked != '0)
                pick_edges.push_back(window_log[index].clock_edge);
            end
          if (served_edges.size() != 2 || pick_edges.size() != 5)
            fail($sformatf("%s: lane %0d, %0d fillers saw %0d fill writes and %0d picks in bank %0d while X's line was held, not 2 and 5",
                           label, lane, fillers, served_edges.size(), pick_edges.size(), bank));
          if (served_edges[1] != pick_edges[4] + 1)
            fail($sformatf("%s: lane %0d, %0d fillers wrote Y's fill at edge %0d, not at the edge after X's pick at %0d",
                           label, lane, fillers, served_edges[1], pick_edges[4]));
        end
      end
  endtask

  // A cancelled fill offer leaves the other parked entries as they were.
  // Lane a reaches the edge of fill_offer_to_missed_lane, where its lookup
  // of X misses while Y's fill is written and offered to it, with Y now a
  // sampler miss in the set of a resident sampler line Q. Eight other lanes
  // each hold a held miss and then a request for Q, which hits and parks
  // behind it. Y's fill evicts Q under these eight entries. None of them is
  // first in a lane queue, so none may be looked up, and L2 must see no
  // miss for Q while the misses ahead of them are held. The block of lane a
  // goes first or last, and one more held miss leads or trails the pairs,
  // which puts a Q entry on every window entry but entry 0 for every lane a.
  task automatic case_parked_lines_after_cancelled_offer();
    string       label;
    int          bank;
    logic [31:0] older [2];
    logic [31:0] hit_g;
    logic [31:0] later;
    logic [31:0] hit_x;
    logic [31:0] parked;
    logic [31:0] handles [$];
    bit          samplers [$];

    label = "parked_lines_after_cancelled_offer";
    note($sformatf("directed case %s", label));
    bank = 0;
    for (int index = 0; index < 2; index++) begin
      older[index] = make_handle(22'h9A + 22'(index), 8'(232 + index), 2'(bank));
      handles.push_back(older[index]);
      samplers.push_back(0);
    end
    hit_g  = make_handle(22'h9C, 8'd234, 2'(bank));
    later  = make_handle(22'h9D, 8'd235, 2'(bank));
    hit_x  = make_handle(22'h9E, 8'd236, 2'(bank));
    parked = make_handle(22'h9F, 8'd237, 2'(bank));
    handles.push_back(hit_g);
    handles.push_back(later);
    handles.push_back(hit_x);
    samplers.push_back(0);
    samplers.push_back(0);
    samplers.push_back(1);
    make_resident(handles, samplers);
    lanes.set_ready(100);

    for (int lane = 0; lane < 16; lane++)
      for (int layout = 0; layout < 4; layout++) begin
        int          pass;
        bit          block_first;
        bit          single_first;
        int          partner [3];
        int          other_lanes [$];
        logic [31:0] shared;
        logic [31:0] miss_y;
        longint      mark;
        longint      served_edges [$];
        longint      pick_edges [$];

        pass         = 4 * lane + layout;
        block_first  = layout[1];
        single_first = layout[0];
        for (int index = 0; index < 3; index++)
          partner[index] = (lane + 4 * index + 4) % 16;
        for (int other = 0; other < 16; other++)
          if (other != lane && !(other inside {partner[0], partner[1], partner[2]}))
            other_lanes.push_back(other);

        // Q back in its set, where the last pass may have left Y
        lanes.push(other_lanes[0], parked, 1);
        drain();

        // Lane a's block and the pairs, in either order. The case takes no
        // fresh tags, because the sampler bound is tag 2000h and the later
        // cases need fresh samplers below it. S and Y take sampler tags from
        // 1000h in sets used by no other sampler of this bank, and the held
        // misses take image tags from 2000h, above every fresh tag.
        l2.hold = 1;
        mark    = cycle;
        shared  = make_handle(22'h1000 + 22'(2 * pass), 8'd236, 2'(bank));
        miss_y  = make_handle(22'h1001 + 22'(2 * pass), 8'd237, 2'(bank));
        for (int part = 0; part < 2; part++)
          if ((part == 0) == block_first) begin
            lanes.push(lane, shared, 1);
            for (int index = 0; index < 3; index++)
              lanes.push(partner[index], shared, 1);
            step(2);
            for (int index = 0; index < 2; index++) begin
              lanes.push(partner[index], older[index], 0);
              step(2);
            end
            lanes.push(lane, hit_g, 0);
            step(2);
            lanes.push(partner[2], later, 0);
            step(2);
            lanes.push(lane, hit_x, 1);
            step(2);
            lanes.push(lane, miss_y, 1);
            step(2);
          end else begin
            if (single_first) begin
              lanes.push(other_lanes[8], make_handle(22'h2000 + 22'(9 * pass + 8), 8'd100, 2'(bank)), 0);
              step();
            end
            for (int index = 0; index < 8; index++) begin
              lanes.push(other_lanes[index], make_handle(22'h2000 + 22'(9 * pass + index), 8'(101 + index), 2'(bank)), 0);
              step();
              lanes.push(other_lanes[index], parked, 1);
              step();
            end
            if (!single_first) begin
              lanes.push(other_lanes[8], make_handle(22'h2000 + 22'(9 * pass + 8), 8'd100, 2'(bank)), 0);
              step();
            end
          end
        step(20);

        // Fills of S and Y
        window_log.delete();
        window_log_enabled = 1;
        void'(l2.release_address(address_of(shared, 1)));
        step();
        void'(l2.release_address(address_of(miss_y, 1)));
        step(30);
        window_log_enabled = 0;
        if (l2.requests_for(address_of(miss_y, 1), mark) != 1)
          fail($sformatf("%s: lane %0d, layout %0d, Y's line requested %0d times, not once",
                         label, lane, layout, l2.requests_for(address_of(miss_y, 1), mark)));
        if (l2.requests_for(address_of(hit_x, 1), mark) != 1)
          fail($sformatf("%s: lane %0d, layout %0d, X's evicted line requested %0d times, not once",
                         label, lane, layout, l2.requests_for(address_of(hit_x, 1), mark)));
        if (l2.requests_for(address_of(parked, 1), mark) != 0)
          fail($sformatf("%s: lane %0d, layout %0d, Q's line requested %0d times while every Q entry waited behind a held miss",
                         label, lane, layout, l2.requests_for(address_of(parked, 1), mark)));
        l2.hold = 0;
        l2.release_all();
        drain();

        // Window edges
        if (window_monitor_present) begin
          foreach (window_log[index])
            if (window_log[index].bank == bank) begin
              if (window_log[index].served != '0)
                served_edges.push_back(window_log[index].clock_edge);
              if (window_log[index].picked != '0)
                pick_edges.push_back(window_log[index].clock_edge);
            end
          if (served_edges.size() != 2 || pick_edges.size() != 5)
            fail($sformatf("%s: lane %0d, layout %0d saw %0d fill writes and %0d picks in bank %0d while X's line was held, not 2 and 5",
                           label, lane, layout, served_edges.size(), pick_edges.size(), bank));
          if (served_edges[1] != pick_edges[4] + 1)
            fail($sformatf("%s: lane %0d, layout %0d wrote Y's fill at edge %0d, not at the edge after X's pick at %0d",
                           label, lane, layout, served_edges[1], pick_edges[4]));
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // --------------------------------------------------------------------------

  localparam int FILL_PATH = 5;

  // Each event is cycle, kind, lane, handle and type. A request lands in its
  // bank two edges after the handshake, and a fill reaches the bank's fill
  // register FILL_PATH edges after L2 hands it over. The RTL's miss path is
  // longer than the model's, so the model's clock stops at each fill until
  // the miss of its line has reached L2. Every later event then keeps its
  // model distance to that fill. The fills are swept a few edges either way,
  // and each pass moves the case to unused sets.
  typedef struct {
    longint      at;
    bit          fill;
    int          lane;
    logic [31:0] handle;
    bit          sampler;
  } model_action_t;

  int unsigned model_set_offset;
  initial model_set_offset = 16;

  task automatic run_model_case(string path);
    logic [59:0]   events [256];
    int            count;
    heap_config_t  value;
    for (int index = 0; index < 256; index++)
      events[index] = '1;
    $readmemh(path, events);
    count = 0;
    while (count < 256 && events[count] !== '1)
      count++;
    if (count == 0)
      fail($sformatf("%s holds no events", path));
    note($sformatf("model case %s, %0d events", path, count));

    value = default_config();
    for (int index = 0; index < count; index++)
      if (events[index][43:40] == 4'h3) begin
        if (events[index][0])
          value.sampler_count = events[index][35:4];
        else
          value.image_count = events[index][35:4];
      end
    program_heap(value);

    for (int shift = -2; shift <= 2; shift++) begin
      model_action_t actions [$];
      logic [7:0]    set_flip;
      longint        model_now;
      longint        last_action;
      int            stalled;
      set_flip = 8'(model_set_offset);
      model_set_offset += 2;
      l2.hold                  = 1;
      l2.request_ready_percent = 100;
      l2.fill_valid_percent    = 100;

      last_action = -1000;
      model_now   = 1000;
      for (int index = 0; index < count; index++)
        if (events[index][43:40] inside {4'h1, 4'h2}) begin
          model_action_t action;
          action.fill    = events[index][43:40] == 4'h2;
          action.at      = longint'(events[index][59:44]) - (action.fill ? FILL_PATH - shift : 2);
          action.lane    = events[index][39:36];
          action.handle  = events[index][35:4] ^ {22'd0, set_flip, 2'd0};
          action.sampler = events[index][0];
          actions.push_back(action);
          if (action.at > last_action)
            last_action = action.at;
          if (action.at < model_now)
            model_now = action.at;
        end

      stalled = 0;
      while (model_now <= last_action) begin
        bit waiting;
        waiting = 0;
        for (int index = 0; index < actions.size(); index++)
          if (!waiting && actions[index].at == model_now) begin
            if (!actions[index].fill) begin
              lanes.push(actions[index].lane, actions[index].handle, actions[index].sampler);
              actions.delete(index);
              index--;
            end else if (l2.release_one(address_of(actions[index].handle, actions[index].sampler),
                                        cycle)) begin
              actions.delete(index);
              index--;
            end else if (stalled > 100) begin
              actions.delete(index);
              index--;
            end else
              waiting = 1;
          end
        step();
        if (waiting)
          stalled++;
        else begin
          stalled = 0;
          model_now++;
        end
      end
      l2.hold = 0;
      l2.release_all();
      drain(600);
    end
    program_heap(default_config());
  endtask

  task automatic test_directed();
    bring_up(default_config());
    texel.mode = BEATS_SINGLE;
    quiet_l2();
    case_replacement();
    run_model_case("tests/cases/bank_fill_after_cancelled_pick.hex");
    run_model_case("tests/cases/bank_lookup_races_fill.hex");
    run_model_case("tests/cases/lane_out_of_bounds_between.hex");
    prepare_credit_lines();
    case_r11_splits();
    case_r3_out_of_bounds();
    case_r10_fill_after_miss();
    case_lookup_meets_fill();
    case_two_misses();
    case_evictions();
    case_four_broadcasts();
    case_bounds();
    case_full_lane_queues();
    case_pick_miss_under_pressure();
    case_landing_age_order();
    case_same_line_entries();
    case_parked_after_hit();
    case_parked_entry_picked_two_edges_after();
    case_reopened_line_pairs();
    case_reopened_line_every_group();
    case_parked_after_hit_and_fill();
    case_fill_beside_missed_lookup();
    case_two_slots_released_at_one_edge();
    case_fill_offer_to_missed_lane();
    case_parked_lines_after_cancelled_offer();
    case_invalidate_races_requests();
    case_r1_window_full();
    check_window_capacity("directed");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  string  test_name;
  int     seed;
  longint watchdog_cycles;

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(longint'(seed) * 64'h1_0000_0001 + 64'd7);
    memory_seed = mix64(64'(seed) ^ 64'hD1F0_0000);
    watchdog_cycles = (test_name == "directed") ? 150000 : 60000;
  end

  always @(negedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));

  initial begin
    step(1);
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "random":    test_random(seed);
      "resets":    test_resets();
      "texel_axi": test_texel_axi();
      "directed":  test_directed();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
