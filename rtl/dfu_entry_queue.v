// ============================================================================
// dfu_entry_queue.v : window entry indices of one lane, in order
// ============================================================================

module dfu_entry_queue #(
  parameter DEPTH      = 4,
  parameter INDEX_BITS = 5
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    remove_one,
  input  wire                    remove_two,
  input  wire                    append,
  input  wire [INDEX_BITS-1:0]   append_index,
  input  wire                    ahead_next,
  output wire                    full,
  output wire                    head_valid,
  output wire [INDEX_BITS-1:0]   head_index,
  output wire [INDEX_BITS-1:0]   first_index
);

  // Slot 0 holds the oldest entry. The head is slot 0, or slot 1 while the
  // lane's delivery from slot 0 waits for its tag compare (ahead set).
  reg  [DEPTH-1:0]        valid_q;
  reg                     ahead_q;
  reg  [INDEX_BITS-1:0]   slot_q [0:DEPTH-1];

  // Occupancy after removal
  wire [DEPTH-1:0] kept = remove_two ? {2'b00, valid_q[DEPTH-1:2]}
                        : remove_one ? {1'b0, valid_q[DEPTH-1:1]}
                        : valid_q;
  wire [DEPTH-1:0] kept_below = {kept[DEPTH-2:0], 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {DEPTH{1'b0}};
      ahead_q <= 1'b0;
    end else begin
      valid_q <= append ? (kept | kept_below) : kept;
      ahead_q <= ahead_next;
    end
  end

  // Storage
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
      wire [INDEX_BITS-1:0] next_one;
      wire [INDEX_BITS-1:0] next_two;
      wire                  write_here = append & kept_below[i] & ~kept[i];

      if (i + 2 < DEPTH) begin : g_two
        assign next_two = slot_q[i+2];
      end else begin : g_two_top
        assign next_two = slot_q[i];
      end

      if (i + 1 < DEPTH) begin : g_one
        assign next_one = slot_q[i+1];
      end else begin : g_one_top
        assign next_one = slot_q[i];
      end

      always @(posedge clk) begin
        if (write_here) begin
          slot_q[i] <= append_index;
        end else if (remove_two) begin
          slot_q[i] <= next_two;
        end else if (remove_one) begin
          slot_q[i] <= next_one;
        end
      end
    end
  endgenerate

  assign full        = valid_q[DEPTH-1];
  assign head_valid  = ahead_q ? valid_q[1] : valid_q[0];
  assign head_index  = ahead_q ? slot_q[1] : slot_q[0];
  assign first_index = slot_q[0];

endmodule
