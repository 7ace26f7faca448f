// ============================================================================
// dfu_bank.v : cache bank with landing, window and pipeline
// ============================================================================

module dfu_bank #(
  parameter WINDOW_DEPTH = 24,
  parameter CREDITS      = 3
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           rst_next_n,
  input  wire           scan_en,
  input  wire [1:0]     bank_index,

  // requests by relative lane
  input  wire [15:0]    req_valid,
  input  wire [15:0]    req_sampler,
  input  wire [127:0]   req_set,
  input  wire [351:0]   req_tag,
  output wire [3:0]     own_credit,
  output wire [15:0]    credit_global,
  output wire [143:0]   bcast,
  output wire [3:0]     own_mask,
  output wire [119:0]   own_data,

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

  // tags
  input  wire           invalidate,
  output wire           tags_ready
);

  wire [15:0]   head_valid;
  wire [495:0]  head_line;
  wire [255:0]  head_older;
  wire [15:0]   pop;
  wire [15:0]   pop_global;

  wire          sweeping;
  wire          lookup;
  wire          lookup_sampler;
  wire [7:0]    lookup_set;
  wire [21:0]   stage_tag;
  wire          bypass_line;
  wire          fill_write;
  wire          fill_sampler;
  wire [7:0]    fill_set;
  wire [21:0]   fill_tag;
  wire [127:0]  fill_word;
  wire [15:0]   access_lanes;
  wire          result_hit;
  wire [15:0]   lookup_lanes;

  dfu_landing #(
    .CREDITS (CREDITS)
  ) u_landing (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_sampler   (req_sampler),
    .req_set       (req_set),
    .req_tag       (req_tag),
    .pop           (pop),
    .pop_global    (pop_global),
    .head_valid    (head_valid),
    .head_line     (head_line),
    .head_older    (head_older),
    .own_credit    (own_credit),
    .credit_global (credit_global)
  );

  dfu_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_next_n     (rst_next_n),
    .scan_en        (scan_en),
    .sweeping       (sweeping),
    .bank_index     (bank_index),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_older     (head_older),
    .pop            (pop),
    .pop_global     (pop_global),
    .lookup         (lookup),
    .lookup_sampler (lookup_sampler),
    .lookup_set     (lookup_set),
    .stage_tag      (stage_tag),
    .fill_write     (fill_write),
    .fill_sampler   (fill_sampler),
    .fill_set       (fill_set),
    .fill_tag       (fill_tag),
    .fill_word      (fill_word),
    .bypass_line    (bypass_line),
    .access_lanes   (access_lanes),
    .result_hit     (result_hit),
    .lookup_lanes   (lookup_lanes),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_sampler   (miss_sampler),
    .miss_set       (miss_set),
    .miss_tag       (miss_tag),
    .miss_entry     (miss_entry),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data)
  );

  dfu_bank_pipe u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .invalidate     (invalidate),
    .sweeping       (sweeping),
    .tags_ready     (tags_ready),
    .lookup         (lookup),
    .lookup_sampler (lookup_sampler),
    .lookup_set     (lookup_set),
    .stage_tag      (stage_tag),
    .bypass_line    (bypass_line),
    .fill_write     (fill_write),
    .fill_sampler   (fill_sampler),
    .fill_set       (fill_set),
    .fill_tag       (fill_tag),
    .fill_data      (fill_word),
    .access_lanes   (access_lanes),
    .result_hit     (result_hit),
    .lookup_lanes   (lookup_lanes),
    .bank_index     (bank_index),
    .bcast          (bcast),
    .own_mask       (own_mask),
    .own_data       (own_data)
  );

endmodule
