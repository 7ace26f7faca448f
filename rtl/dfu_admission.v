// ============================================================================
// dfu_admission.v : groups landing heads into up to four new lines
// ============================================================================

module dfu_admission (
  input  wire [15:0]    head_valid,
  input  wire [495:0]   head_line,
  input  wire [255:0]   head_older,
  input  wire [15:0]    lane_full,
  input  wire [3:0]     bank_free,
  output wire [15:0]    pop,
  output wire [3:0]     open,
  output wire [123:0]   open_line,
  output wire [63:0]    open_lanes
);

  function [4:0] count_ones;
    input [15:0] bits;
    integer k;
    begin
      count_ones = 5'd0;
      for (k = 0; k < 16; k = k + 1) begin
        count_ones = count_ones + {4'd0, bits[k]};
      end
    end
  endfunction

  wire [15:0] candidate = head_valid & ~lane_full;

  // Same line between heads
  wire [255:0] same;

  genvar i;
  genvar j;
  genvar b;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_same_row
      for (j = 0; j < 16; j = j + 1) begin : g_same_col
        if (i < j) begin : g_compare
          assign same[16*i+j] = head_line[31*i+30:31*i] == head_line[31*j+30:31*j];
        end else if (i > j) begin : g_mirror
          assign same[16*i+j] = same[16*j+i];
        end else begin : g_self
          assign same[16*i+j] = 1'b1;
        end
      end
    end
  endgenerate

  // Line leaders and their age rank
  // The oldest candidate of each line leads it. A leader's rank is the number
  // of older leaders, and rank r opens an entry in the r-th bank of the window
  // that has a free entry, so lower banks always receive older lines.
  wire [15:0] leader;
  wire [79:0] rank;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_leader
      wire [15:0] older_same;
      wire [15:0] older_leader;

      for (j = 0; j < 16; j = j + 1) begin : g_other
        assign older_same[j]   = candidate[j] & head_older[16*j+i] & same[16*i+j];
        assign older_leader[j] = leader[j] & head_older[16*j+i];
      end

      assign leader[i] = candidate[i] & ~|older_same;
      assign rank[5*i+4:5*i] = count_ones(older_leader);
    end
  endgenerate

  // Bank slots
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [2:0]  position;
      wire [15:0] chosen;
      wire [15:0] joined;
      wire [30:0] line_terms [0:15];

      if (b == 0) begin : g_first
        assign position = 3'd0;
      end else begin : g_later
        assign position = g_bank[b-1].position + {2'd0, bank_free[b-1]};
      end

      for (i = 0; i < 16; i = i + 1) begin : g_head
        assign chosen[i] = leader[i] & bank_free[b] & (rank[5*i+4:5*i] == {2'd0, position});
        assign joined[i] = candidate[i] & |(chosen & same[16*i+15:16*i]);

        if (i == 0) begin : g_first_term
          assign line_terms[i] = head_line[30:0] & {31{chosen[0]}};
        end else begin : g_next_term
          assign line_terms[i] = line_terms[i-1] | (head_line[31*i+30:31*i] & {31{chosen[i]}});
        end
      end

      assign open[b]                  = |chosen;
      assign open_line[31*b+30:31*b]  = line_terms[15];
      assign open_lanes[16*b+15:16*b] = joined;
    end
  endgenerate

  assign pop = open_lanes[15:0] | open_lanes[31:16] | open_lanes[47:32] | open_lanes[63:48];

endmodule
