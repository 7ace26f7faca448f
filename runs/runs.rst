=====================
ROOIBOS-DFU run table
=====================

1 Runs
======

Every flow run that decided something is listed below. Slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5 % OCV, 30 ps uncertainty and ideal
clocks, from OpenSTA inside the flow. Overflow and DRC columns stay empty until
global and detailed routing have run. Areas are standard-cell areas without
macros.

=====  ==========  ===========  ===========  =========  ====  ========  ===  ==========  =====================
Run    Level       Stage        WNS (ps)     TNS (ns)   Hold  Overflow  DRC  Area (um2)  RTL
=====  ==========  ===========  ===========  =========  ====  ========  ===  ==========  =====================
S1     dfu_slice   synthesis    n/a          n/a        n/a   n/a       n/a  10,761      ``63c310f``
F1     dfu_slice   floorplan    -472.6       -1,565.5   n/a   n/a       n/a  10,761      ``63c310f``
P1     dfu_slice   placement    -605.0       -2,350.3   n/a   n/a       n/a  12,080      ``63c310f``
S2     dfu_top     synthesis    n/a          n/a        n/a   n/a       n/a  1,647       ``63c310f``
F2     dfu_top     floorplan    -344.0       -41.4      n/a   n/a       n/a  1,647       ``63c310f``
P2     dfu_top     placement    -385.7       -1.5       n/a   n/a       n/a  2,156       ``84fedd0``
=====  ==========  ===========  ===========  =========  ====  ========  ===  ==========  =====================

Hold was not analysed, because no clock tree has been built. The top's timing
rests on the slice's timing view written from run P1, whose internal paths
fail.

2 Records
=========

2.1 P1: slice placement
-----------------------

The slice was synthesized with the window depth W = 24 (run S1), to 73,519
cells and 10,761 um2 of standard cells, about 2.8 times the planned 26,000
cells. Flip-flops number 10,755, close to the plan, so the excess is logic.
The floorplan sized the core from that area at 46 % starting utilization to a
3:2 outline of 223.8 x 149.0 um. Placement and timing repair raised the cell
count to 84,939 (4,875 of them taps and other physical cells) and the area to
12,080 um2.

The tool reported the following worst endpoints after placement.

.. code-block:: text

   u_bank.head_line[299]_reg -> u_bank.u_window.g_lane[2].u_queue.g_slot[0].next_two[4]_reg   -605.0
   u_bank.head_line[299]_reg -> u_bank.u_window.g_row[18].g_col[23].g_kept.same_q_reg          -604.2
   u_bank.head_line[299]_reg -> u_bank.head_line[483]_reg                                       -603.9
   worst setup slack -605.0 ps, total negative slack -2,350,291 ps, 4,770 failing endpoints

Every path in the list starts at a landing-queue head and runs through the
window's admission: the compare of the landing heads' lines (about 540 ps
with its buffers), a chain of eight XNOR gates (about 300 ps) whose RTL source
has not been traced yet, the choice of a free entry, and the write of the
same-line matrix and the lanes' entry queues. An earlier placement of the same
slice (before the bank's final commit) failed by 591 ps in the pick loop
(entry-queue head, pick, merge, the lookup stage's lane mask), which shows the
second loop to be nearly as long. Both are RTL structure, not placement. The
planned fix is in the RTL: compute the landing heads' line matches one edge
earlier, when the requests land, and register the eligibility of each entry so
that the pick starts from flip-flops. These
changes had not landed when this record was written.

2.2 P2: top placement
---------------------

The top was placed with the four slices as hard macros at R0, MY, MX and R180
around a 12 um spine and channel, the two staging register files in the north
band, and the texel pins on M7 centred on the spine. Its own logic is 14,904
placed cells (8,856 of them taps and other physical cells) with 2,156 um2 of
standard-cell area.

The worst endpoints were the four slices' reset inputs.

.. code-block:: text

   core_rst_n_q_reg -> u_slice_sw   -385.7
   core_rst_n_q_reg -> u_slice_se   -384.8
   core_rst_n_q_reg -> u_slice_nw   -264.6
   l2_req_ready -> u_miss_arbiter.held[3]_reg   -33.2

The slice's constraints give its reset input only 300 ps from the top's
register, while the register sits in the north band about 300 um from the
southern slices' reset pins. The reset must be registered again beside each
slice (one register per slice in the spine), and the slice's budget derived
again from that placement. The L2 ready input misses its budget by 33 ps.

2.3 What did not run
--------------------

No clock tree, routing, extraction, hold analysis, power, IR drop, DRC or LVS
has run at either level, and no whole signoff run has been made. The scan
flops are swapped in, but the chains are not stitched.
