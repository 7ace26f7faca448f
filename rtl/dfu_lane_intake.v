// ============================================================================
// dfu_lane_intake.v : lane handshake, handle decode and request issue
// ============================================================================

module dfu_lane_intake #(
  parameter RETURN_SLOTS = 10,
  parameter CREDITS      = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  slice_index,
  input  wire        tags_ready,

  // lane requests
  input  wire        lane_req_valid,
  output wire        lane_req_ready,
  input  wire [31:0] lane_req_handle,
  input  wire        lane_req_sampler,

  // heap bounds
  input  wire [31:0] image_count,
  input  wire [31:0] sampler_count,

  // credits returned, by source (0 own, 1 vertical, 2 horizontal, 3 diagonal)
  input  wire [3:0]  credit_return,

  // return slots
  input  wire        descriptor_taken,
  output wire        slot_take,
  output wire [1:0]  slot_source,
  output wire        slot_out_of_bounds,
  output wire        slot_sampler,

  // request bus
  output reg         req_valid,
  output reg  [1:0]  req_bank,
  output reg  [7:0]  req_set,
  output reg  [21:0] req_tag,
  output reg         req_sampler
);

  function integer count_bits;
    input integer largest;
    begin
      count_bits = 1;
      while ((1 << count_bits) <= largest) begin
        count_bits = count_bits + 1;
      end
    end
  endfunction

  localparam SLOT_BITS   = count_bits(RETURN_SLOTS);
  localparam CREDIT_BITS = count_bits(CREDITS);

  // ==========================================================================
  // Intake queue, two entries
  // ==========================================================================

  reg         head_valid;
  reg         second_valid;
  reg  [31:0] head_handle;
  reg  [31:0] second_handle;
  reg         head_sampler;
  reg         second_sampler;
  wire        accept;
  wire        issue;

  assign accept = lane_req_valid && lane_req_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (issue) begin
      head_valid   <= second_valid || accept;
      second_valid <= second_valid && accept;
    end else if (accept) begin
      head_valid   <= 1'b1;
      second_valid <= head_valid;
    end
  end

  always @(posedge clk) begin
    if (issue && second_valid) begin
      head_handle  <= second_handle;
      head_sampler <= second_sampler;
    end else if (accept && (!head_valid || issue)) begin
      head_handle  <= lane_req_handle;
      head_sampler <= lane_req_sampler;
    end
    if (accept && head_valid && (second_valid || !issue)) begin
      second_handle  <= lane_req_handle;
      second_sampler <= lane_req_sampler;
    end
  end

  // ==========================================================================
  // Return slot reservation
  // ==========================================================================

  // A slot is reserved at the handshake and released when the descriptor is
  // taken, so ready needs no knowledge of the handle.
  reg [SLOT_BITS-1:0] reserved;

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= {SLOT_BITS{1'b0}};
    end else if (accept && !descriptor_taken) begin
      reserved <= reserved + 1'b1;
    end else if (descriptor_taken && !accept) begin
      reserved <= reserved - 1'b1;
    end
  end

  assign lane_req_ready = rst_n && tags_ready && !second_valid && reserved < RETURN_SLOTS;

  // ==========================================================================
  // Decode and bound check
  // ==========================================================================

  wire [1:0] source;
  wire       out_of_bounds;

  assign source        = head_handle[1:0] ^ slice_index;
  assign out_of_bounds = head_sampler ? head_handle >= sampler_count : head_handle >= image_count;

  // ==========================================================================
  // Credits per bank
  // ==========================================================================

  // A credit that returns in the cycle of an issue to its bank is used at
  // once, which keeps the loop at three cycles for three credits.
  reg  [CREDIT_BITS-1:0] credits [0:3];
  wire                   credit_available;
  integer                bank;

  assign credit_available = credits[source] != {CREDIT_BITS{1'b0}} || credit_return[source];
  assign issue            = head_valid && (out_of_bounds || credit_available);

  always @(posedge clk) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (!rst_n) begin
        credits[bank] <= CREDITS[CREDIT_BITS-1:0];
      end else if (issue && !out_of_bounds && source == bank[1:0] && !credit_return[bank]) begin
        credits[bank] <= credits[bank] - 1'b1;
      end else if (credit_return[bank] && !(issue && !out_of_bounds && source == bank[1:0])) begin
        credits[bank] <= credits[bank] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request bus and slot
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue && !out_of_bounds;
    end
  end

  always @(posedge clk) begin
    req_bank    <= head_handle[1:0];
    req_set     <= head_handle[9:2];
    req_tag     <= head_handle[31:10];
    req_sampler <= head_sampler;
  end

  assign slot_take          = issue;
  assign slot_source        = source;
  assign slot_out_of_bounds = out_of_bounds;
  assign slot_sampler       = head_sampler;

endmodule
