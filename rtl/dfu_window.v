// ============================================================================
// dfu_window.v : request window with pick, merge, fill and miss
// ============================================================================

module dfu_window #(
  parameter WINDOW_DEPTH = 24
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           rst_next_n,
  input  wire           scan_en,
  input  wire           sweeping,
  input  wire [1:0]     bank_index,

  // landing heads
  input  wire [15:0]    head_valid,
  input  wire [495:0]   head_line,
  input  wire [255:0]   head_older,
  output wire [15:0]    pop,
  output wire [15:0]    pop_global,

  // bank cycle
  output wire           lookup,
  output wire           lookup_sampler,
  output wire [7:0]     lookup_set,
  output wire [21:0]    stage_tag,
  output wire           fill_write,
  output wire           fill_sampler,
  output wire [7:0]     fill_set,
  output wire [21:0]    fill_tag,
  output wire [127:0]   fill_word,
  output wire [15:0]    access_lanes,

  output wire           bypass_line,

  // lookup result
  input  wire           result_hit,
  input  wire [15:0]    lookup_lanes,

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
  input  wire [127:0]   fill_data
);

  localparam W = WINDOW_DEPTH;
  localparam Q = WINDOW_DEPTH / 4;

  genvar e;
  genvar f;
  genvar l;
  genvar b;
  genvar q;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // An entry is free when none of queued, flight, waiting and parked is set
  reg  [W-1:0]  queued_q;
  reg  [W-1:0]  flight_q;
  reg  [W-1:0]  waiting_q;
  reg  [W-1:0]  parked_q;
  reg  [W-1:0]  pending_q;
  reg  [30:0]   line_q [0:W-1];
  reg  [15:0]   mask_q [0:W-1];

  wire [W-1:0]  entry_free = ~(queued_q | flight_q | waiting_q | parked_q);

  // older[W*f+e]: entry f is older than entry e. same[W*f+e]: same line.
  wire [W*W-1:0] older;
  wire [W*W-1:0] same;

  // ==========================================================================
  // Lane entry queues
  // ==========================================================================

  wire [15:0]    lane_full;
  wire [15:0]    lane_ahead;
  wire [15:0]    lane_first_valid;
  wire [15:0]    lane_second_valid;
  wire [15:0]    lane_third_valid;
  wire [79:0]    lane_first_index;
  wire [79:0]    lane_second_index;
  wire [79:0]    lane_third_index;
  wire [79:0]    append_index;
  wire [15:0]    deliver;
  wire [15:0]    fill_if_hit;
  wire [15:0]    fill_if_miss;

  // The tag compare ends late in the cycle, so the next state is built for a
  // hit and for a miss of the lookup in the compare stage and result_hit
  // only selects. A hit commits the lookup's lanes, and a miss restores them
  // and cancels them in this cycle's fill write. The keep attribute holds
  // each pair of candidates as a net, because synthesis does not see the
  // SRAM's clock-to-output time and would otherwise fold result_hit into
  // the start of these cones.
  (* keep *) wire [15:0] remove_one_if_hit = lookup_lanes ^ fill_if_hit;
  (* keep *) wire [15:0] remove_two_if_hit = lookup_lanes & fill_if_hit;
  (* keep *) wire [15:0] ahead_if_miss     = deliver & ~lookup_lanes;
  wire [15:0]    remove_one = result_hit ? remove_one_if_hit : fill_if_miss;
  wire [15:0]    remove_two = remove_two_if_hit & {16{result_hit}};
  wire [15:0]    ahead_next = result_hit ? deliver : ahead_if_miss;

  // at_head[16*e+l]: entry e is at the head of lane l. at_first: in slot 0.
  // Both slots are decoded from registers and the ahead bit only selects.
  // first_plain, first_filled: entry e will be in slot 0 of lane l after a
  // hit, without and with a fill delivery to l. first_miss_filled: the
  // same after a miss with a fill delivery, and a miss without one leaves
  // slot 0 as it is.
  wire [16*W-1:0] at_head;
  wire [16*W-1:0] at_first;
  wire [16*W-1:0] first_valid;
  wire [16*W-1:0] first_plain;
  wire [16*W-1:0] first_filled;
  wire [16*W-1:0] first_miss_filled;

  generate
    for (l = 0; l < 16; l = l + 1) begin : g_lane
      dfu_entry_queue #(
        .INDEX_BITS (5)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .remove_one   (remove_one[l]),
        .remove_two   (remove_two[l]),
        .append       (pop[l]),
        .append_index (append_index[5*l+4:5*l]),
        .ahead_next   (ahead_next[l]),
        .full         (lane_full[l]),
        .ahead        (lane_ahead[l]),
        .first_valid  (lane_first_valid[l]),
        .second_valid (lane_second_valid[l]),
        .third_valid  (lane_third_valid[l]),
        .first_index  (lane_first_index[5*l+4:5*l]),
        .second_index (lane_second_index[5*l+4:5*l]),
        .third_index  (lane_third_index[5*l+4:5*l])
      );

      for (e = 0; e < W; e = e + 1) begin : g_decode
        wire in_first  = lane_first_index[5*l+4:5*l] == e;
        wire in_second = lane_second_valid[l] & (lane_second_index[5*l+4:5*l] == e);
        wire in_third  = lane_third_valid[l] & (lane_third_index[5*l+4:5*l] == e);

        assign at_first[16*e+l]          = in_first;
        assign first_valid[16*e+l]       = lane_first_valid[l] & in_first;
        assign at_head[16*e+l]           = lane_ahead[l] ? in_second : first_valid[16*e+l];
        assign first_plain[16*e+l]       = lookup_lanes[l] ? in_second : first_valid[16*e+l];
        assign first_filled[16*e+l]      = lookup_lanes[l] ? in_third : in_second;
        assign first_miss_filled[16*e+l] = lookup_lanes[l] ? first_valid[16*e+l] : in_second;
      end
    end
  endgenerate

  // ==========================================================================
  // Pick and merge
  // ==========================================================================

  // The pick stall of a waiting fill enters here and nowhere else
  wire          pick_enable = ~sweeping;

  // A parked entry is eligible while it is the oldest entry of one of its
  // lanes. The bit is kept in a flop per entry, computed from the lane queues
  // as they will be after each edge, so the pick starts from registers. An
  // entry appended to an empty queue gets its bit one edge later, before it
  // can be parked.
  reg  [W-1:0]  first_q;

  generate
    for (e = 0; e < W; e = e + 1) begin : g_first
      wire [15:0] plain       = first_plain[16*e+15:16*e];
      wire [15:0] filled      = first_filled[16*e+15:16*e];
      wire [15:0] unchanged   = first_valid[16*e+15:16*e];
      wire [15:0] miss_filled = first_miss_filled[16*e+15:16*e];
      wire [15:0] after_hit   = (filled & fill_if_hit) | (plain & ~fill_if_hit);
      wire [15:0] after_miss  = (miss_filled & fill_if_hit) | (unchanged & ~fill_if_hit);
      (* keep *) wire [3:0] hit_terms;
      (* keep *) wire [3:0] miss_terms;
      (* keep *) wire first_if_hit;
      (* keep *) wire first_if_miss;

      for (q = 0; q < 4; q = q + 1) begin : g_quad
        assign hit_terms[q]  = |after_hit[4*q +: 4];
        assign miss_terms[q] = |after_miss[4*q +: 4];
      end

      assign first_if_hit  = |hit_terms;
      assign first_if_miss = |miss_terms;

      always @(posedge clk) begin
        if (!rst_n) begin
          first_q[e] <= 1'b0;
        end else begin
          first_q[e] <= result_hit ? first_if_hit : first_if_miss;
        end
      end
    end
  endgenerate

  wire [W-1:0]  eligible;
  wire [W-1:0]  oldest;
  wire [W-1:0]  line_of_oldest;
  wire [W-1:0]  merged;

  // The wide reductions of the pick loop and of the fill are built from
  // kept four-entry terms. Synthesis sees every path of this loop as short
  // and would otherwise chain them to save area.
  assign eligible = queued_q | (parked_q & first_q);

  generate
    for (e = 0; e < W; e = e + 1) begin : g_pick
      wire [W-1:0] older_column;
      (* keep *) wire [Q-1:0] older_terms;

      for (f = 0; f < W; f = f + 1) begin : g_column
        assign older_column[f] = older[W*f+e];
      end

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign older_terms[q] = |(eligible[4*q +: 4] & older_column[4*q +: 4]);
      end

      assign oldest[e] = eligible[e] & ~|older_terms;
    end

    for (e = 0; e < W; e = e + 1) begin : g_merge
      wire [W-1:0] same_column;
      (* keep *) wire [Q-1:0] same_terms;

      for (f = 0; f < W; f = f + 1) begin : g_column
        assign same_column[f] = same[W*f+e];
      end

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign same_terms[q] = |(oldest[4*q +: 4] & same_column[4*q +: 4]);
      end

      assign line_of_oldest[e] = |same_terms;
      assign merged[e]         = pick_enable & eligible[e] & line_of_oldest[e];
    end
  endgenerate

  wire pick_valid = pick_enable & |eligible;

  generate
    for (l = 0; l < 16; l = l + 1) begin : g_deliver
      wire [W-1:0] merged_head;
      (* keep *) wire [Q-1:0] head_terms;

      for (e = 0; e < W; e = e + 1) begin : g_entry
        assign merged_head[e] = merged[e] & at_head[16*e+l];
      end

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign head_terms[q] = |merged_head[4*q +: 4];
      end

      assign deliver[l] = |head_terms;
    end
  endgenerate

  // ==========================================================================
  // Line selection
  // ==========================================================================

  wire [W-1:0]  miss_select;
  wire [W-1:0]  first_pending;
  reg  [W-1:0]  fill_select_q;
  reg  [W-1:0]  fill_line_select_q;
  reg  [W-1:0]  stage_oldest_q;
  wire [30:22]  pick_line;
  wire [30:0]   fill_line;
  (* keep *) wire [30:0] miss_line;
  wire [21:0]   stage_line_tag;

  // The pick selects only the type and set, which address the SRAMs. The
  // tag is read from the picked entry in the compare stage, where it has
  // the SRAM's clock-to-output time to settle, so the pick drives 9 loads
  // per entry in place of 31.
  generate
    for (b = 0; b < 31; b = b + 1) begin : g_line_bit
      wire [W-1:0] column;
      (* keep *) wire [Q-1:0] fill_terms;

      for (e = 0; e < W; e = e + 1) begin : g_entry
        assign column[e] = line_q[e][b];
      end

      if (b < 22) begin : g_tag
        assign stage_line_tag[b] = |(column & stage_oldest_q);
      end else begin : g_set
        (* keep *) wire [Q-1:0] pick_terms;

        for (q = 0; q < Q; q = q + 1) begin : g_quad
          assign pick_terms[q] = |(column[4*q +: 4] & oldest[4*q +: 4]);
        end

        assign pick_line[b] = |pick_terms;
      end

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign fill_terms[q] = |(column[4*q +: 4] & fill_line_select_q[4*q +: 4]);
      end

      assign fill_line[b] = |fill_terms;
      assign miss_line[b] = |(column & first_pending);
    end
  endgenerate

  assign lookup         = pick_valid;
  assign lookup_sampler = pick_line[30];
  assign lookup_set     = pick_line[29:22];
  assign stage_tag      = stage_line_tag;

  // ==========================================================================
  // Fill register
  // ==========================================================================

  // The register is written in the first bank cycle without a pick. It is
  // ready again one cycle after that write, at the edge where the broadcast
  // takes its data, so the data stays valid for the broadcast.
  reg          fill_full_q;
  reg          fill_ready_q;
  reg  [127:0] fill_data_q;
  wire         fill_gated_clk;
  wire         fill_accept = fill_valid & fill_ready_q;
  wire         fill_full_next = (fill_full_q & ~fill_write) | fill_accept;
  wire [W-1:0] fill_group;
  wire [15:0]  fill_offer;

  assign fill_write = fill_full_q & ~sweeping & ~pick_valid;

  // fill_ready_q also takes the slice's reset input, one edge ahead of the
  // window's registered reset, so that fill_ready is low from the first
  // cycle of a reset and still comes straight from a register.
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_full_q   <= 1'b0;
      fill_ready_q  <= 1'b0;
      fill_select_q <= {W{1'b0}};
    end else begin
      fill_full_q   <= fill_full_next;
      fill_ready_q  <= ~fill_full_next & rst_next_n;
      if (fill_accept) begin
        fill_select_q <= {{(W-1){1'b0}}, 1'b1} << fill_entry;
      end
    end
  end

  dfu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  // The fill's entry is held twice. The copy beside the data selects the
  // fill's line and the other one its same-line group, which halves the load
  // on each. The gated clock keeps synthesis from merging them.
  always @(posedge fill_gated_clk) begin
    if (!rst_n) begin
      fill_data_q        <= 128'd0;
      fill_line_select_q <= {W{1'b0}};
    end else begin
      fill_data_q        <= fill_data;
      fill_line_select_q <= {{(W-1){1'b0}}, 1'b1} << fill_entry;
    end
  end

  // fill_match[e]: entry e holds the fill's line
  wire [W-1:0] fill_match;

  generate
    for (e = 0; e < W; e = e + 1) begin : g_fill_group
      wire [W-1:0] same_column;

      for (f = 0; f < W; f = f + 1) begin : g_column
        assign same_column[f] = same[W*f+e];
      end

      (* keep *) wire [Q-1:0] match_terms;

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign match_terms[q] = |(fill_select_q[4*q +: 4] & same_column[4*q +: 4]);
      end

      assign fill_match[e] = |match_terms;
      assign fill_group[e] = waiting_q[e] & fill_match[e];
    end

    for (l = 0; l < 16; l = l + 1) begin : g_fill_lane
      wire [W-1:0] group_head;
      (* keep *) wire [Q-1:0] offer_terms;

      for (e = 0; e < W; e = e + 1) begin : g_entry
        assign group_head[e] = fill_group[e] & at_head[16*e+l];
      end

      for (q = 0; q < Q; q = q + 1) begin : g_quad
        assign offer_terms[q] = |group_head[4*q +: 4];
      end

      assign fill_offer[l] = |offer_terms;
    end
  endgenerate

  // The fill write decision comes late, so it only gates the offer
  assign fill_if_hit  = fill_offer & {16{fill_write}};
  assign fill_if_miss = fill_offer & ~lookup_lanes & {16{fill_write}};
  assign fill_ready   = fill_ready_q;
  assign fill_sampler = fill_line[30];
  assign fill_set     = fill_line[29:22];
  assign fill_tag     = fill_line[21:0];
  assign fill_word    = fill_data_q;

  // Lanes offered to the bank cycle, before the cancel of a miss
  assign access_lanes = deliver | fill_if_hit;

  // ==========================================================================
  // Lookup in the compare stage
  // ==========================================================================

  // The oldest picked entry asks L2 for the line unless an entry of that line
  // already waits, counting entries whose own lookup misses at the pick edge.
  reg             stage_line_waits_q;
  (* keep *) wire line_waits_if_hit  = |(waiting_q & line_of_oldest);
  (* keep *) wire line_waits_if_miss = |((waiting_q | flight_q) & line_of_oldest);

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_oldest_q     <= {W{1'b0}};
      stage_line_waits_q <= 1'b0;
    end else begin
      stage_oldest_q     <= oldest & {W{pick_enable}};
      stage_line_waits_q <= result_hit ? line_waits_if_hit : line_waits_if_miss;
    end
  end

  // The fill bypass compares the lookup's line with the fill's through the
  // same-line relation of their entries, in place of a 31-bit compare on the
  // way to result_hit. Neither entry can be reallocated meanwhile.
  assign bypass_line = |(stage_oldest_q & fill_match);

  // ==========================================================================
  // Admission
  // ==========================================================================

  wire [3:0]   bank_free;
  wire [3:0]   open;
  wire [123:0] open_line;
  wire [63:0]  open_lanes;
  wire [W-1:0] alloc;
  wire [19:0]  alloc_index;

  wire [W-1:0] first_free;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [W-1:0] in_bank;
      wire [4:0]   index_terms [0:W-1];

      for (e = 0; e < W; e = e + 1) begin : g_entry
        localparam [4:0] INDEX = e;
        wire [4:0] previous;

        if (e == 0) begin : g_first
          assign previous = 5'd0;
        end else begin : g_next
          assign previous = index_terms[e-1];
        end

        if (e % 4 == b) begin : g_member
          assign in_bank[e]     = entry_free[e];
          assign alloc[e]       = open[b] & first_free[e];
          assign index_terms[e] = previous | (INDEX & {5{first_free[e]}});

          if (e < 4) begin : g_lowest
            assign first_free[e] = entry_free[e];
          end else begin : g_higher
            assign first_free[e] = entry_free[e] & ~|in_bank[e-1:0];
          end
        end else begin : g_other
          assign in_bank[e]     = 1'b0;
          assign index_terms[e] = previous;
        end
      end

      assign bank_free[b]           = |in_bank;
      assign alloc_index[5*b+4:5*b] = index_terms[W-1];
    end

  endgenerate

  wire [31*W-1:0] entry_line;
  wire [4*W-1:0]  open_match;

  generate
    for (e = 0; e < W; e = e + 1) begin : g_entry_line
      assign entry_line[31*e+30:31*e] = line_q[e];
    end
  endgenerate

  dfu_admission #(
    .WINDOW_DEPTH (W)
  ) u_admission (
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_older   (head_older),
    .lane_full    (lane_full),
    .bank_free    (bank_free),
    .entry_line   (entry_line),
    .bank_entry   (alloc_index),
    .bank_index   (bank_index),
    .pop          (pop),
    .pop_global   (pop_global),
    .append_index (append_index),
    .open         (open),
    .open_line    (open_line),
    .open_lanes   (open_lanes),
    .open_match   (open_match)
  );

  // ==========================================================================
  // Older-than and same-line relations
  // ==========================================================================

  // One flop per pair holds each relation. Among entries opened together the
  // lower bank holds the older line, and their lines always differ.
  // A pair is written for the first free entry of each window bank whether
  // or not that bank opens, so the late open stays off these flops. The
  // relations of a free entry are never read, and its own are written again
  // when it is allocated.
  generate
    for (e = 0; e < W; e = e + 1) begin : g_row
      for (f = 0; f < W; f = f + 1) begin : g_col
        if (e < f) begin : g_kept
          reg older_q;
          reg same_q;

          always @(posedge clk) begin
            if (first_free[e] || first_free[f]) begin
              older_q <= first_free[f] & (~first_free[e] | (e % 4 < f % 4));
              same_q  <= first_free[e] ? (~first_free[f] & open_match[W*(e%4)+f]) : open_match[W*(f%4)+e];
            end
          end

          assign older[W*e+f] = older_q;
          assign same[W*e+f]  = same_q;
        end else if (e > f) begin : g_mirror
          assign older[W*e+f] = ~older[W*f+e];
          assign same[W*e+f]  = same[W*f+e];
        end else begin : g_self
          assign older[W*e+f] = 1'b0;
          assign same[W*e+f]  = 1'b1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Entry update
  // ==========================================================================

  generate
    for (e = 0; e < W; e = e + 1) begin : g_entry
      // Lanes left if the lookup in the compare stage hits, and lanes left by
      // a fill write under each outcome of that lookup
      wire [15:0] hit_left       = mask_q[e] & ~(lookup_lanes & at_first[16*e+15:16*e]);
      wire [15:0] fill_left_hit  = mask_q[e] & ~(fill_offer & at_head[16*e+15:16*e]);
      wire [15:0] fill_left_miss = mask_q[e] & ~(fill_offer & ~lookup_lanes & at_head[16*e+15:16*e]);
      wire        filled         = fill_write & fill_group[e];
      wire        kept_parked    = parked_q[e] & ~merged[e];
      wire        requests       = flight_q[e] & stage_oldest_q[e] & ~stage_line_waits_q;

      (* keep *) wire [3:0] hit_left_terms;
      (* keep *) wire [3:0] fill_hit_terms;
      (* keep *) wire [3:0] fill_miss_terms;

      for (q = 0; q < 4; q = q + 1) begin : g_quad
        assign hit_left_terms[q]  = |hit_left[4*q +: 4];
        assign fill_hit_terms[q]  = |fill_left_hit[4*q +: 4];
        assign fill_miss_terms[q] = |fill_left_miss[4*q +: 4];
      end

      (* keep *) wire        kept_waiting    = waiting_q[e] & ~filled;
      (* keep *) wire        waiting_if_miss = flight_q[e] | kept_waiting;
      (* keep *) wire        parked_if_hit   = (flight_q[e] & |hit_left_terms) | (filled & |fill_hit_terms) | kept_parked;
      (* keep *) wire        parked_if_miss  = (filled & |fill_miss_terms) | kept_parked;
      (* keep *) wire        pending_kept    = pending_q[e] & ~miss_select[e];
      (* keep *) wire        pending_if_miss = requests | pending_kept;
      (* keep *) wire [15:0] mask_if_hit     = filled ? fill_left_hit : (flight_q[e] ? hit_left : mask_q[e]);
      (* keep *) wire [15:0] mask_if_miss    = filled ? fill_left_miss : mask_q[e];

      always @(posedge clk) begin
        if (!rst_n) begin
          queued_q[e]    <= 1'b0;
          flight_q[e]    <= 1'b0;
          waiting_q[e]   <= 1'b0;
          parked_q[e]    <= 1'b0;
          pending_q[e]   <= 1'b0;
        end else begin
          queued_q[e]    <= alloc[e] | (queued_q[e] & ~merged[e]);
          flight_q[e]    <= merged[e];
          waiting_q[e]   <= result_hit ? kept_waiting : waiting_if_miss;
          parked_q[e]    <= result_hit ? parked_if_hit : parked_if_miss;
          pending_q[e]   <= result_hit ? pending_kept : pending_if_miss;
        end
      end

      always @(posedge clk) begin
        if (alloc[e]) begin
          line_q[e] <= open_line[31*(e%4)+30:31*(e%4)];
          mask_q[e] <= open_lanes[16*(e%4)+15:16*(e%4)];
        end else begin
          mask_q[e] <= result_hit ? mask_if_hit : mask_if_miss;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Miss port
  // ==========================================================================

  reg          miss_valid_q;
  reg  [30:0]  miss_line_q;
  reg  [4:0]   miss_entry_q;
  wire         miss_load = ~miss_valid_q | miss_ready;
  wire [4:0]   miss_index_terms [0:W-1];

  // A pending entry is chosen from registers in two short steps, the first
  // pending entry of each window bank and then the first bank that has one.
  // The late miss_ready only enables the load.
  wire [W-1:0] pending_in_bank;
  wire [3:0]   bank_pending;
  wire [3:0]   bank_first;

  generate
    for (e = 0; e < W; e = e + 1) begin : g_miss
      localparam [4:0] INDEX = e;

      if (e < 4) begin : g_lowest
        assign pending_in_bank[e] = pending_q[e];
      end else begin : g_higher
        assign pending_in_bank[e] = pending_q[e] & ~|g_miss_bank[e%4].members[e-4:0];
      end

      assign first_pending[e] = pending_in_bank[e] & bank_first[e%4];

      if (e == 0) begin : g_first
        assign miss_index_terms[e] = 5'd0;
      end else begin : g_next
        assign miss_index_terms[e] = miss_index_terms[e-1] | (INDEX & {5{first_pending[e]}});
      end
    end

    for (b = 0; b < 4; b = b + 1) begin : g_miss_bank
      wire [W-1:0] members;

      for (e = 0; e < W; e = e + 1) begin : g_member
        if (e % 4 == b) begin : g_in
          assign members[e] = pending_q[e];
        end else begin : g_out
          assign members[e] = 1'b0;
        end
      end

      assign bank_pending[b] = |members;
    end
  endgenerate

  assign bank_first = bank_pending & ~{|bank_pending[2:0], |bank_pending[1:0], bank_pending[0], 1'b0};

  assign miss_select = first_pending & {W{miss_load}};

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      miss_line_q  <= 31'd0;
      miss_entry_q <= 5'd0;
    end else if (miss_load) begin
      miss_valid_q <= |pending_q;
      miss_line_q  <= miss_line;
      miss_entry_q <= miss_index_terms[W-1];
    end
  end

  assign miss_valid   = miss_valid_q;
  assign miss_sampler = miss_line_q[30];
  assign miss_set     = miss_line_q[29:22];
  assign miss_tag     = miss_line_q[21:0];
  assign miss_entry   = miss_entry_q;

endmodule
