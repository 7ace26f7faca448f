// ============================================================================
// dfu_slice.v : one cache bank and four lanes, hard partition
// ============================================================================

module dfu_slice #(
  parameter WINDOW_DEPTH = 24,
  parameter RETURN_SLOTS = 10,
  parameter CREDITS      = 3
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [143:0]   bcast_in_h,
  input  wire [143:0]   bcast_in_v,
  input  wire [143:0]   bcast_in_d,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ==========================================================================
  // Local reset
  // ==========================================================================

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Heap counts
  // ==========================================================================

  // The counts come from the north band, up to 260 um away, and change only
  // while the unit is idle. Local copies keep that wire out of the bound
  // check.
  reg [31:0] image_count;
  reg [31:0] sampler_count;

  always @(posedge clk) begin
    image_count   <= cfg_image_count;
    sampler_count <= cfg_sampler_count;
  end

  // ==========================================================================
  // Lanes in relative order
  // ==========================================================================

  // Relative lane 4g+k is lane k of source g (0 own, 1 vertical,
  // 2 horizontal, 3 diagonal), so the request buses reach the bank in fixed
  // positions and only the credit and broadcast masks are reordered.
  wire [15:0]  source_valid;
  wire [15:0]  source_bank_match;
  wire [15:0]  source_sampler;
  wire [127:0] source_set;
  wire [351:0] source_tag;
  wire [3:0]   own_credit;
  wire [3:0]   own_mask;
  wire [119:0] own_data;
  wire         tags_ready;

  assign source_valid   = {req_in_d_valid, req_in_h_valid, req_in_v_valid, req_out_valid};
  assign source_sampler = {req_in_d_sampler, req_in_h_sampler, req_in_v_sampler, req_out_sampler};
  assign source_set     = {req_in_d_set, req_in_h_set, req_in_v_set, req_out_set};
  assign source_tag     = {req_in_d_tag, req_in_h_tag, req_in_v_tag, req_out_tag};

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank_match
      assign source_bank_match[k]      = req_out_bank[2*k +: 2] == slice_index;
      assign source_bank_match[4 + k]  = req_in_v_bank[2*k +: 2] == slice_index;
      assign source_bank_match[8 + k]  = req_in_h_bank[2*k +: 2] == slice_index;
      assign source_bank_match[12 + k] = req_in_d_bank[2*k +: 2] == slice_index;
    end
  endgenerate

  // ==========================================================================
  // Bank
  // ==========================================================================

  dfu_bank #(
    .WINDOW_DEPTH  (WINDOW_DEPTH),
    .CREDITS       (CREDITS)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_q),
    .rst_next_n    (rst_n),
    .scan_en       (scan_en),
    .bank_index    (slice_index),
    .req_valid     (source_valid & source_bank_match),
    .req_sampler   (source_sampler),
    .req_set       (source_set),
    .req_tag       (source_tag),
    .own_credit    (own_credit),
    .credit_global (credit_out),
    .bcast         (bcast_out),
    .own_mask      (own_mask),
    .own_data      (own_data),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_sampler  (miss_sampler),
    .miss_set      (miss_set),
    .miss_tag      (miss_tag),
    .miss_entry    (miss_entry),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .invalidate    (cfg_invalidate),
    .tags_ready    (tags_ready)
  );


  // ==========================================================================
  // Own lanes
  // ==========================================================================

  // the top byte of a line is never used by a lane
  wire [479:0] source_data;
  wire [15:0]  mask_in_v;
  wire [15:0]  mask_in_h;
  wire [15:0]  mask_in_d;

  assign mask_in_v   = bcast_in_v[143:128];
  assign mask_in_h   = bcast_in_h[143:128];
  assign mask_in_d   = bcast_in_d[143:128];
  assign source_data = {bcast_in_d[119:0], bcast_in_h[119:0], bcast_in_v[119:0], own_data};

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      localparam [1:0] OWN = k;
      wire [3:0] global_lane;
      wire [3:0] credit_return;
      wire [3:0] delivered;
      wire       slot_take;
      wire [1:0] slot_source;
      wire       slot_out_of_bounds;
      wire       slot_sampler;
      wire       descriptor_taken;

      assign global_lane   = {slice_index, OWN};
      assign credit_return = {credit_in_d[global_lane],
                              credit_in_h[global_lane],
                              credit_in_v[global_lane],
                              own_credit[k]};
      assign delivered     = {mask_in_d[global_lane],
                              mask_in_h[global_lane],
                              mask_in_v[global_lane],
                              own_mask[k]};

      dfu_lane_intake #(
        .RETURN_SLOTS (RETURN_SLOTS),
        .CREDITS      (CREDITS)
      ) u_intake (
        .clk                (clk),
        .rst_n              (rst_q),
        .slice_index        (slice_index),
        .tags_ready         (tags_ready),
        .lane_req_valid     (lane_req_valid[k]),
        .lane_req_ready     (lane_req_ready[k]),
        .lane_req_handle    (lane_req_handle[32*k +: 32]),
        .lane_req_sampler   (lane_req_sampler[k]),
        .image_count        (image_count),
        .sampler_count      (sampler_count),
        .credit_return      (credit_return),
        .descriptor_taken   (descriptor_taken),
        .slot_take          (slot_take),
        .slot_source        (slot_source),
        .slot_out_of_bounds (slot_out_of_bounds),
        .slot_sampler       (slot_sampler),
        .req_valid          (req_out_valid[k]),
        .req_bank           (req_out_bank[2*k +: 2]),
        .req_set            (req_out_set[8*k +: 8]),
        .req_tag            (req_out_tag[22*k +: 22]),
        .req_sampler        (req_out_sampler[k])
      );

      dfu_return_buffer #(
        .RETURN_SLOTS (RETURN_SLOTS)
      ) u_return (
        .clk                (clk),
        .rst_n              (rst_q),
        .scan_en            (scan_en),
        .slot_take          (slot_take),
        .slot_source        (slot_source),
        .slot_out_of_bounds (slot_out_of_bounds),
        .slot_sampler       (slot_sampler),
        .delivered          (delivered),
        .source_data        (source_data),
        .lane_desc_valid    (lane_desc_valid[k]),
        .lane_desc_ready    (lane_desc_ready[k]),
        .lane_desc_data     (lane_desc_data[160*k +: 160]),
        .descriptor_taken   (descriptor_taken)
      );
    end
  endgenerate

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the netlist, so the RTL leaves scan_in unread.
  assign scan_out = 8'd0;

endmodule
