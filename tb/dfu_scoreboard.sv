// ============================================================================
// dfu_scoreboard.sv : per-lane descriptor order, data and miss checks
// ============================================================================

module dfu_scoreboard (
  input  logic                        clk,
  input  logic                        checking,
  input  logic [511:0]                reset_history,
  input  dfu_ref_model::heap_config_t heap_config,

  input  logic [15:0]                 req_valid,
  input  logic [15:0]                 req_ready,
  input  logic [511:0]                req_handle,
  input  logic [15:0]                 req_sampler,
  input  logic [15:0]                 desc_valid,
  input  logic [15:0]                 desc_ready,
  input  logic [2559:0]               desc_data,

  input  logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  input  logic [39:0]                 l2_req_addr,
  input  logic [7:0]                  l2_req_id
);
  import dfu_ref_model::*;

  typedef struct {
    logic [159:0] descriptor;
    logic [31:0]  handle;
    bit           sampler;
    bit           in_bounds;
    logic [39:0]  line;
    bit           half;
    longint       taken_cycle;
  } expected_t;

  expected_t   pending [16][$];
  record_t     history [16][$];

  // Counters and the last latency of each lane, read by the tests
  longint      taken_count     [16];
  longint      delivered_count [16];
  longint      delivered_total;
  longint      last_taken_cycle     [16];
  longint      last_latency    [16];
  longint      first_taken_cycle    [16];
  longint      l2_request_total;
  longint      flushes;

  logic [15:0]   previous_valid;
  logic [15:0]   previous_ready;
  logic [2559:0] previous_data;
  bit            previous_checked;

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      taken_count[lane]          = 0;
      delivered_count[lane]      = 0;
      last_taken_cycle[lane]     = -1;
      last_latency[lane]         = -1;
      first_taken_cycle[lane]    = -1;
    end
    delivered_total  = 0;
    l2_request_total = 0;
    flushes          = 0;
    previous_valid   = '0;
    previous_ready   = '0;
    previous_data    = '0;
    previous_checked = 0;
  end

  function automatic void mark_first_taken();
    for (int lane = 0; lane < 16; lane++)
      first_taken_cycle[lane] = -1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < 16; lane++)
      count += pending[lane].size();
    return count;
  endfunction

  function automatic string describe(expected_t item);
    return $sformatf("handle %08h %s taken at cycle %0d", item.handle,
                     item.sampler ? "sampler" : "image", item.taken_cycle);
  endfunction

  function automatic string describe_oldest();
    string text;
    text = "";
    for (int lane = 0; lane < 16; lane++)
      if (pending[lane].size() != 0)
        text = {text, $sformatf(" lane %0d: %0d waiting, oldest %s;", lane, pending[lane].size(),
                                describe(pending[lane][0]))};
    return text;
  endfunction

  // A miss must name the line of a request still waiting in its bank.
  function automatic bit miss_wanted(logic [39:0] address, logic [7:0] id);
    for (int lane = 0; lane < 16; lane++)
      foreach (pending[lane][index]) begin
        expected_t item;
        item = pending[lane][index];
        if (item.in_bounds && item.line == address && handle_bank(item.handle) == id[7:6]
            && item.half == id[0])
          return 1;
      end
    return 0;
  endfunction

  always @(posedge clk) begin
    bit descriptors_dropped;
    bit valid_may_fall;

    descriptors_dropped = reset_history[2];
    valid_may_fall      = reset_history[2];

    if (checking) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [159:0] data;
        data = desc_data[160*lane +: 160];

        // Descriptor offered
        if (desc_valid[lane]) begin
          if (descriptors_dropped)
            fail($sformatf("lane %0d: lane_desc_valid high three cycles into a reset", lane));
          if (pending[lane].size() == 0)
            fail($sformatf("lane %0d: descriptor %040h offered with no request waiting",
                           lane, data));
          if (data !== pending[lane][0].descriptor)
            fail($sformatf("lane %0d: descriptor %040h, expected %040h for %s", lane, data,
                           pending[lane][0].descriptor, describe(pending[lane][0])));
          checks++;
          if (desc_ready[lane]) begin
            record_t record;
            record.taken_cycle     = pending[lane][0].taken_cycle;
            record.delivered_cycle = cycle;
            history[lane].push_back(record);
            if (history[lane].size() > 64)
              void'(history[lane].pop_front());
            last_latency[lane]         = cycle - pending[lane][0].taken_cycle;
            delivered_count[lane]++;
            delivered_total++;
            void'(pending[lane].pop_front());
          end
        end

        // Hold rules of the descriptor port
        if (previous_checked) begin
          if (previous_valid[lane] && !previous_ready[lane] && !valid_may_fall) begin
            if (!desc_valid[lane])
              fail($sformatf("lane %0d: lane_desc_valid fell before the descriptor was taken",
                             lane));
          end
          if (data !== previous_data[160*lane +: 160]) begin
            if (!desc_valid[lane])
              fail($sformatf("lane %0d: lane_desc_data changed while lane_desc_valid was low",
                             lane));
            if (previous_valid[lane] && !previous_ready[lane])
              fail($sformatf("lane %0d: lane_desc_data changed while waiting for lane_desc_ready",
                             lane));
          end
          checks++;
        end

        // Request taken
        if (req_valid[lane] && req_ready[lane]) begin
          expected_t item;
          item.handle      = req_handle[32*lane +: 32];
          item.sampler     = req_sampler[lane];
          item.in_bounds   = in_bounds(item.handle, item.sampler, heap_config);
          item.descriptor  = expected_descriptor(item.handle, item.sampler, heap_config);
          item.line        = line_address(item.handle, item.sampler, heap_config);
          item.half        = line_half(item.handle, item.sampler, heap_config);
          item.taken_cycle = cycle;
          pending[lane].push_back(item);
          taken_count[lane]++;
          last_taken_cycle[lane] = cycle;
          if (first_taken_cycle[lane] < 0)
            first_taken_cycle[lane] = cycle;
          if (pending[lane].size() > RETURN_SLOTS)
            fail($sformatf("lane %0d: %0d requests taken and unanswered, more than the %0d return slots",
                           lane, pending[lane].size(), RETURN_SLOTS));
        end
      end

      // Miss requests
      if (l2_req_valid && l2_req_ready) begin
        l2_request_total++;
        if (!miss_wanted(l2_req_addr, l2_req_id))
          fail($sformatf("L2 request %010h id %02h matches no waiting in-bounds request of bank %0d",
                         l2_req_addr, l2_req_id, l2_req_id[7:6]));
      end

      // Requests in flight are dropped by a reset.
      if (descriptors_dropped) begin
        if (outstanding() != 0)
          flushes++;
        for (int lane = 0; lane < 16; lane++)
          pending[lane].delete();
      end
    end

    previous_valid   = desc_valid;
    previous_ready   = desc_ready;
    previous_data    = desc_data;
    previous_checked = checking;
  end

endmodule
