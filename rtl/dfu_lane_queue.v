// ============================================================================
// dfu_lane_queue.v : landing queue of one lane, head in a register
// ============================================================================

module dfu_lane_queue #(
  parameter DEPTH = 3,
  parameter WIDTH = 31
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               push,
  input  wire [WIDTH-1:0]   push_data,
  input  wire               pop,
  output wire               head_valid,
  output wire [WIDTH-1:0]   head_data
);

  // Entry 0 is the head. A pop shifts every entry down by one, so the head is
  // always a flop output and admission never waits on a read multiplexer.
  reg  [DEPTH-1:0]        valid_q;
  reg  [WIDTH-1:0]        data_q [0:DEPTH-1];
  wire [DEPTH:0]          valid_ext = {1'b0, valid_q};
  wire [DEPTH-1:0]        filled_below = {valid_q[DEPTH-2:0], 1'b1};

  // Occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {DEPTH{1'b0}};
    end else if (pop && !push) begin
      valid_q <= valid_ext[DEPTH:1];
    end else if (push && !pop) begin
      valid_q <= filled_below;
    end
  end

  // Storage
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire last_used  = valid_ext[i] & ~valid_ext[i+1];
      wire first_free = filled_below[i] & ~valid_ext[i];
      wire [WIDTH-1:0] shifted;

      if (i == DEPTH - 1) begin : g_top
        assign shifted = data_q[i];
      end else begin : g_inner
        assign shifted = data_q[i+1];
      end

      always @(posedge clk) begin
        if (pop && push && last_used) begin
          data_q[i] <= push_data;
        end else if (pop) begin
          data_q[i] <= shifted;
        end else if (push && first_free) begin
          data_q[i] <= push_data;
        end
      end
    end
  endgenerate

  assign head_valid = valid_q[0];
  assign head_data  = data_q[0];

endmodule
