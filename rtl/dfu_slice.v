// ============================================================================
// dfu_slice.v : one cache bank and four lanes, hard partition
// ============================================================================

module dfu_slice #(
  parameter WINDOW_DEPTH = 24,
  parameter RETURN_SLOTS = 10,
  parameter CREDITS      = 2
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [7:0]     scan_in,
  output wire [7:0]     scan_out,
  input  wire [1:0]     slice_index,

  // own lanes
  input  wire [3:0]     lane_req_valid,
  output wire [3:0]     lane_req_ready,
  input  wire [127:0]   lane_req_handle,
  input  wire [3:0]     lane_req_sampler,
  output wire [3:0]     lane_desc_valid,
  input  wire [3:0]     lane_desc_ready,
  output wire [639:0]   lane_desc_data,

  // own request buses
  output wire [3:0]     req_out_valid,
  output wire [7:0]     req_out_bank,
  output wire [31:0]    req_out_set,
  output wire [87:0]    req_out_tag,
  output wire [3:0]     req_out_sampler,

  // neighbours' request buses
  input  wire [3:0]     req_in_h_valid,
  input  wire [7:0]     req_in_h_bank,
  input  wire [31:0]    req_in_h_set,
  input  wire [87:0]    req_in_h_tag,
  input  wire [3:0]     req_in_h_sampler,
  input  wire [3:0]     req_in_v_valid,
  input  wire [7:0]     req_in_v_bank,
  input  wire [31:0]    req_in_v_set,
  input  wire [87:0]    req_in_v_tag,
  input  wire [3:0]     req_in_v_sampler,
  input  wire [3:0]     req_in_d_valid,
  input  wire [7:0]     req_in_d_bank,
  input  wire [31:0]    req_in_d_set,
  input  wire [87:0]    req_in_d_tag,
  input  wire [3:0]     req_in_d_sampler,

  // broadcasts and credits
  output wire [143:0]   bcast_out,
  input  wire [143:0]   bcast_in_h,
  input  wire [143:0]   bcast_in_v,
  input  wire [143:0]   bcast_in_d,
  output wire [15:0]    credit_out,
  input  wire [15:0]    credit_in_h,
  input  wire [15:0]    credit_in_v,
  input  wire [15:0]    credit_in_d,

  // misses and fills
  output wire           miss_valid,
  input  wire           miss_ready,
  output wire           miss_sampler,
  output wire [7:0]     miss_set,
  output wire [21:0]    miss_tag,
  output wire [4:0]     miss_entry,
  input  wire           fill_valid,
  output wire           fill_ready,
  input  wire [4:0]     fill_entry,
  input  wire [127:0]   fill_data,

  // configuration
  input  wire [31:0]    cfg_image_count,
  input  wire [31:0]    cfg_sampler_count,
  input  wire           cfg_invalidate
);

endmodule
