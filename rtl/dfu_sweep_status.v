// ============================================================================
// dfu_sweep_status.v : invalidate pulse and tag sweep busy flag
// ============================================================================

module dfu_sweep_status #(
  parameter SWEEP_CYCLES = 257
) (
  input  wire clk,
  input  wire rst_n,
  input  wire invalidate_request,
  output reg  invalidate,
  output wire init_busy
);

  // invalidate pulse
  // The request is high for one configuration cycle, two core cycles, so
  // only its first core cycle makes the pulse.
  reg  request_seen;
  wire request_start;

  assign request_start = invalidate_request && !request_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      invalidate   <= 1'b0;
    end else begin
      request_seen <= invalidate_request;
      invalidate   <= request_start;
    end
  end

  // sweep timer
  // The banks report no sweep state to the top, so the top times the same
  // sweep from the same reset and pulse. The count runs from the edge that
  // raises the pulse or releases the top's reset to the edge at which the
  // banks' tags_ready rises, 256 sets plus the pulse and the slice's reset
  // register.
  reg [8:0] remaining;

  always @(posedge clk) begin
    if (!rst_n || request_start) begin
      remaining <= SWEEP_CYCLES;
    end else if (remaining != 9'd0) begin
      remaining <= remaining - 9'd1;
    end
  end

  // Busy from the first cycle of a reset, before the reset loads the timer
  assign init_busy = !rst_n || remaining != 9'd0;

endmodule
