// ============================================================================
// dfu_slice_monitor.sv : white-box reset checks of slice ready outputs
// ============================================================================

module dfu_slice_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] slice_index,
  input logic       fill_ready,
  input logic [3:0] lane_req_ready
);
  import dfu_ref_model::*;

  initial slice_monitor_present = 1;

  // The slice registers its rst_n once more, so its logic is in reset in
  // every cycle after an edge that samples rst_n low.
  logic in_reset;
  logic in_reset_before;
  logic fill_ready_before;

  initial begin
    in_reset          = 1'b0;
    in_reset_before   = 1'b0;
    fill_ready_before = 1'b0;
  end

  always @(posedge clk) begin
    if (in_reset) begin
      if (fill_ready !== 1'b0)
        fail($sformatf("%m: slice %0d fill_ready high in cycle %0d after rst_n was sampled low at edge %0d%s",
                       slice_index, cycle, cycle - 1,
                       in_reset_before ? string'("") : string'(" (first reset cycle)")));
      if (lane_req_ready !== 4'd0)
        fail($sformatf("%m: slice %0d lane_req_ready %04b high in cycle %0d after rst_n was sampled low at edge %0d",
                       slice_index, lane_req_ready, cycle, cycle - 1));

      // First reset cycles checked with fill_ready high before
      if (!in_reset_before && fill_ready_before === 1'b1)
        slice_reset_entries[slice_index]++;
    end

    in_reset_before   <= in_reset;
    in_reset          <= rst_n === 1'b0;
    fill_ready_before <= fill_ready;
  end

endmodule

bind dfu_slice dfu_slice_monitor u_slice_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .slice_index    (slice_index),
  .fill_ready     (fill_ready),
  .lane_req_ready (lane_req_ready)
);
