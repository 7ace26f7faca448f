// ============================================================================
// dfu_top.v : texture descriptor fetch unit, top level
// ============================================================================

module dfu_top (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           cfg_rst_n,
  input  wire           cfg_clken,

  // lane requests
  input  wire [15:0]    lane_req_valid,
  output wire [15:0]    lane_req_ready,
  input  wire [511:0]   lane_req_handle,
  input  wire [15:0]    lane_req_sampler,

  // lane descriptors
  output wire [15:0]    lane_desc_valid,
  input  wire [15:0]    lane_desc_ready,
  output wire [2559:0]  lane_desc_data,

  // texel bus
  input  wire           texel_in_valid,
  input  wire [511:0]   texel_in_data,
  output wire           texel_out_valid,
  output wire [511:0]   texel_out_data,

  // L2 miss requests
  output wire           l2_req_valid,
  input  wire           l2_req_ready,
  output wire [39:0]    l2_req_addr,
  output wire [7:0]     l2_req_id,

  // L2 fills
  input  wire           l2_fill_valid,
  output wire           l2_fill_ready,
  input  wire [7:0]     l2_fill_id,
  input  wire [127:0]   l2_fill_data,

  // AXI4-Lite configuration port, on cfg_clk
  input  wire           axi_awvalid,
  output wire           axi_awready,
  input  wire [11:0]    axi_awaddr,
  input  wire           axi_wvalid,
  output wire           axi_wready,
  input  wire [31:0]    axi_wdata,
  input  wire [3:0]     axi_wstrb,
  output wire           axi_bvalid,
  input  wire           axi_bready,
  output wire [1:0]     axi_bresp,
  input  wire           axi_arvalid,
  output wire           axi_arready,
  input  wire [11:0]    axi_araddr,
  output wire           axi_rvalid,
  input  wire           axi_rready,
  output wire [31:0]    axi_rdata,
  output wire [1:0]     axi_rresp,

  // scan
  input  wire           scan_en,
  input  wire [37:0]    scan_in,
  output wire [37:0]    scan_out
);

endmodule
