// ============================================================================
// dfu_l2_tracker.v : outstanding L2 requests and stale-fill drain
// ============================================================================

module dfu_l2_tracker #(
  parameter COUNT_BITS = 7
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  cfg_rst_n,
  input  wire                  core_rst_n,
  input  wire                  request_taken,
  input  wire                  fill_taken,
  output reg  [COUNT_BITS-1:0] outstanding,
  output reg                   stale,
  output reg  [31:0]           request_count,
  output reg  [31:0]           fill_count
);

  // outstanding requests
  // Only both reset inputs low at one edge clear the count. A reset of one
  // domain leaves fills owed, and they must be counted off as they arrive.
  always @(posedge clk) begin
    if (!rst_n && !cfg_rst_n) begin
      outstanding <= {COUNT_BITS{1'b0}};
    end else if (request_taken && !fill_taken) begin
      outstanding <= outstanding + 1'b1;
    end else if (fill_taken && !request_taken) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // stale fills after a core reset
  always @(posedge clk) begin
    if (!core_rst_n) begin
      stale <= 1'b1;
    end else if (outstanding == {COUNT_BITS{1'b0}}) begin
      stale <= 1'b0;
    end
  end

  // status counters
  always @(posedge clk) begin
    if (!core_rst_n) begin
      request_count <= 32'd0;
    end else if (request_taken) begin
      request_count <= request_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      fill_count <= 32'd0;
    end else if (fill_taken && !stale) begin
      fill_count <= fill_count + 32'd1;
    end
  end

endmodule
