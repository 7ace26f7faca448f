// ============================================================================
// dfu_texel_pipe.v : two-stage texel bus pipeline
// ============================================================================

module dfu_texel_pipe (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  output wire         out_valid,
  output wire [511:0] out_data
);

  // The valids are neither reset nor gated, so every beat passes through a
  // core reset with the same two-cycle latency.
  reg         stage1_valid;
  reg         stage2_valid;
  reg [511:0] stage1_data;
  reg [511:0] stage2_data;
  wire        stage1_clk;
  wire        stage2_clk;

  always @(posedge clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
  end

  // stage 1, north band
  dfu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // stage 2, east-west channel
  dfu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
