// ============================================================================
// dfu_lane_driver.sv : sixteen addresser lanes with descriptor backpressure
// ============================================================================

module dfu_lane_driver (
  input  logic         clk,
  output logic [15:0]  req_valid,
  input  logic [15:0]  req_ready,
  output logic [511:0] req_handle,
  output logic [15:0]  req_sampler,
  output logic [15:0]  desc_ready
);
  import dfu_ref_model::*;

  // --------------------------------------------------------------------------
  // Knobs set by the test
  // --------------------------------------------------------------------------

  traffic_t    traffic;
  logic [15:0] lane_enable;
  int unsigned valid_percent;
  int unsigned withdraw_percent;
  int unsigned ready_percent [16];

  // Merged traffic: one line per bank and the number of lanes on each line
  request_t    merged_line  [4];
  int unsigned merged_split [4];

  // Own-line traffic: each lane cycles through its own list
  request_t    own_lines    [16][$];
  int unsigned own_next     [16];

  // Random traffic draws from this pool
  request_t    pool [$];

  // Directed requests go ahead of any traffic
  request_t    directed [16][$];

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------

  logic [15:0] taken;
  logic [15:0] from_directed;
  longint      taken_total;

  initial begin
    traffic          = TRAFFIC_IDLE;
    lane_enable      = 16'hFFFF;
    valid_percent    = 50;
    withdraw_percent = 0;
    for (int lane = 0; lane < 16; lane++) begin
      ready_percent[lane] = 100;
      own_next[lane]      = 0;
    end
    for (int line = 0; line < 4; line++) begin
      merged_line[line]  = '0;
      merged_split[line] = 4;
    end
    req_valid     = '0;
    req_handle    = '0;
    req_sampler   = '0;
    desc_ready    = '0;
    taken         = '0;
    from_directed = '0;
    taken_total   = 0;
  end

  function automatic void push(int lane, logic [31:0] handle, bit sampler);
    request_t request;
    request.handle  = handle;
    request.sampler = sampler;
    directed[lane].push_back(request);
  endfunction

  function automatic int directed_left();
    int count;
    count = 0;
    for (int lane = 0; lane < 16; lane++)
      count += directed[lane].size();
    return count;
  endfunction

  function automatic void set_ready(int unsigned percent);
    for (int lane = 0; lane < 16; lane++)
      ready_percent[lane] = percent;
  endfunction

  function automatic void clear_own_lines();
    for (int lane = 0; lane < 16; lane++) begin
      own_lines[lane].delete();
      own_next[lane] = 0;
    end
  endfunction

  // Each cycle the enabled lanes are dealt to the four lines in a random order.
  function automatic void deal_merged(output int line_of_lane [16]);
    int order [16];
    int line_order [4];
    int position;
    int enabled;
    enabled = 0;
    for (int index = 0; index < 16; index++) begin
      line_of_lane[index] = 0;
      if (lane_enable[index]) begin
        order[enabled] = index;
        enabled++;
      end
    end
    for (int index = enabled - 1; index > 0; index--) begin
      int other;
      int swap;
      other        = int'(random_below(index + 1));
      swap         = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 4; index++)
      line_order[index] = index;
    for (int index = 3; index > 0; index--) begin
      int other;
      int swap;
      other             = int'(random_below(index + 1));
      swap              = line_order[index];
      line_order[index] = line_order[other];
      line_order[other] = swap;
    end
    position = 0;
    for (int group = 0; group < 4; group++)
      for (int count = 0; count < int'(merged_split[group]); count++) begin
        if (position < enabled)
          line_of_lane[order[position]] = line_order[group];
        position++;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Handshakes at the clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    taken <= req_valid & req_ready;
    for (int lane = 0; lane < 16; lane++)
      if (req_valid[lane] && req_ready[lane]) begin
        taken_total++;
        if (from_directed[lane]) begin
          void'(directed[lane].pop_front());
          from_directed[lane] = 0;
        end
      end
  end

  // --------------------------------------------------------------------------
  // New requests between edges
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    int line_of_lane [16];
    if (traffic == TRAFFIC_MERGED)
      deal_merged(line_of_lane);

    for (int lane = 0; lane < 16; lane++) begin
      request_t next;
      bit       offer;
      bit       keep;

      keep = req_valid[lane] && !taken[lane];
      if (keep && !from_directed[lane] && withdraw_percent != 0 && chance(withdraw_percent))
        keep = 0;
      if (keep && !from_directed[lane] && traffic == TRAFFIC_IDLE)
        keep = 0;

      offer = 0;
      next  = '0;
      if (keep) begin
        offer = 1;
        next  = {req_sampler[lane], req_handle[32*lane +: 32]};
      end else begin
        from_directed[lane] = 0;
        if (directed[lane].size() != 0) begin
          offer               = 1;
          next                = directed[lane][0];
          from_directed[lane] = 1;
        end else if (lane_enable[lane]) begin
          case (traffic)
            TRAFFIC_MERGED: begin
              offer = 1;
              next  = merged_line[line_of_lane[lane]];
            end
            TRAFFIC_OWN_LINES: begin
              if (own_lines[lane].size() != 0) begin
                offer = 1;
                next  = own_lines[lane][own_next[lane] % own_lines[lane].size()];
                own_next[lane]++;
              end
            end
            TRAFFIC_RANDOM: begin
              if (pool.size() != 0 && chance(valid_percent)) begin
                offer = 1;
                next  = pool[random_below(pool.size())];
              end
            end
            default: ;
          endcase
        end
      end

      req_valid[lane]             = offer;
      req_handle[32*lane +: 32]   = offer ? next.handle : 32'(random64());
      req_sampler[lane]           = offer ? next.sampler : random64() % 2 == 1;
      desc_ready[lane]            = (ready_percent[lane] >= 100) ? 1'b1 : chance(ready_percent[lane]);
    end
  end

endmodule
