First placement of the slice and the top
========================================

Both levels were taken from RTL through synthesis, floorplan,
timing-driven global placement, repair and legalization with ``make
place-slice`` and ``make place-top``, on the RTL as it stood once the bank,
the window and the return buffer had landed. Timing is at the slow corner
with 5% OCV, 10% on the typical-only macros, 30 ps of setup uncertainty and
ideal clocks. Every flop is a scan flop; until the chains are stitched its
SI takes its own QN. The top is timed through the slow-corner view of the
placed slice, so its figures at the slice pins are estimates.

1 Results
---------

The table below gives the main figures of each level after legalization
(``runs/place_slice.txt``, ``runs/place_top.txt``).

======== ======== ========== ============ ========= ========= =========
Level    Cells    Cell area  Utilization  WNS       TNS       Failing
======== ======== ========== ============ ========= ========= =========
slice    84,939   12,080 um2 50.5%        -605.0 ps -2,350 ns 4,770
top      14,904   2,156 um2  85.0%        -385.7 ps -1.5 ns   22
======== ======== ========== ============ ========= ========= =========

The slice came out at 73,513 cells and 10,761 um2 from synthesis, against
the plan's 26,000 cells and the ceiling of 52,000 in its limits, so its
outline grew to 223.776 x 149.040 um and the top to 463.968 x 346.680 um.
A count of generic gates by module put 49% of the slice in the four return
buffers and 23% in the window and its admission.

The top's own logic misses by 33.2 ps at worst (``l2_req_ready`` to
``u_miss_arbiter.held[3]_reg``), inside the target of -47 ps. Its worst
path, -385.7 ps, ends at the slice pin ``miss_ready``, which the slice's
view gives 1,013 ps of setup because of the slice's own miss path below.
Both floorplan checks pass (slice 42 of 42, top 38 of 38).

2 Causes in the RTL
-------------------

Every failing group of the slice is a one-cycle path of 35 to 45 cells in
the bank or the lane intake. Timing repair brought each to about -600 ps
and no further. The table below names the worst path of each group.

================== ========= ==================================================================
Group              Slack     Path
================== ========= ==================================================================
window admission   -605.0 ps ``u_bank.head_line[299]_reg`` to the window's entry queues,
                             same-line and older-than matrices, entries and landing heads
pick and merge     -599.4 ps ``u_bank.u_window.g_lane[15].u_queue.ahead_q_reg`` to
                             ``u_bank.u_pipe.stage_lanes_q[11]_reg``
lane intake        -484.7 ps a credit flop of lane 0 to ``g_lane[0].u_intake.credits[2][0]_reg``
miss grant         -452.3 ps ``miss_ready`` to ``miss_tag[8]_reg``
slice edges        -158.2 ps ``lane_req_ready``, ``bcast_out``, ``credit_out`` and the
                             broadcast inputs, from -158.2 to -122.3 ps
================== ========= ==================================================================

Admission compares the sixteen landing heads with each other and with the
window's lines, groups them into up to four lines and writes the entries,
queues and matrices, all in the cycle after landing. The pick rebuilds
eligibility from the lanes' entry queues before it finds the oldest entry
and merges its line. The intake's issue depends on the returning credit,
and the next miss is chosen after ``miss_ready`` arrives. The changes that
were proposed for these paths are: compare a request with the other heads
and the window's lines when it lands and keep the results as bits, keep
eligibility registered per entry so that the pick is one AND-OR over the
older-than matrix, and hold the miss handshake in a two-entry queue.

3 Flow changes that followed
----------------------------

The table below gives the figures before and after each change that the
first runs decided.

=================================== ================================ ================================
Change                              Before                           After
=================================== ================================ ================================
SLVT left out of synthesis          36.0% SLVT (bank alone)          0% at synthesis, 5.9% placed
scan_en held low, functional mode   -1,461.5 ps at the top's global  path gone
                                    placement, 30 buffers in series
Tied slice_index bounded, not cut   -1,042.6 ps port to port; a cut  two-cycle bound; sign-off's
                                    failed sign-off's constrained    sdc and constrained pass
Lanes use the slices' port buffers  383 cells unplaceable            legal, no cell off its row
                                    (DPL-0036)
Plain global placement in CI        1,654 s                          133 s
=================================== ================================ ================================

Timing-driven global placement spends nearly all its time in the repair it
runs at two overflow points, which removed 16,728 buffers of the slice and
inserted 18,540:
``[INFO GPL-1013] Total timing-driven delta area: 1943.28 (+13.43%)``. The
full flow keeps it, and CI, whose checks do not depend on it, places the
slice without it. ``make ci-flow`` then took 10 min 42 s from a changed RTL
file to its last check, with six threads.

4 Failed or not checked
-----------------------

The timing target of -47 ps is missed at both levels, by the RTL paths of
section 2. Hold, the fast corner, the clock tree and routing were not run.
The scan chains are not stitched, so chain count and balance were not
checked. At the top, ``check_setup`` finds 832 unconstrained endpoints:
output ports that the RTL ties to a constant (414 descriptor bits and the
unstitched ``scan_out``) and slice inputs that the slice leaves unread,
which its view gives no check. The timing-driven global placement of the
slice once exited with status 1 after it had written its database and
reports; the cause was not found. ``signoff --early`` passed its sdc,
constrained, exceptions and placement checks on the slice with the
configuration's budgets for configuration, reset, miss grant and index set
to 300 ps; it was not run on the top, whose configuration does not yet name
its macros.
