==================================
Reset mends taken into the slice
==================================

This record gives the two reset mends of the RTL, the bench cases that
failed before them, and the slice rebuilt from the mended RTL (runs from
S56 on). Run names are those of the run table, and report lines of these
runs are in ``runs/route_d56_e56.txt``.

1 The mends
===========

Two outputs ignored the first cycle of a reset. STATUS.INIT_BUSY (and
CTRL bit 0, which reads as it) came from the sweep timer alone, which the
top's registered core reset loads at the first edge at which it is low, so
a read whose address was taken in that cycle returned 0. The slice's
``fill_ready`` came from ``fill_ready_q``, which the slice's registered
reset clears at its first edge, so it stayed high in the slice's first
reset cycle and a fill offered then was taken and lost. No other ready or
status output of either level has the same cause.

The first form of the slice's mend ANDed ``fill_ready_q`` with the
window's reset. The floorplan's timing then read -46.9 ps on
``fill_ready`` against its 270 ps output budget, because the slice's reset
tree stood in front of the port::

    fill_ready (output)                   270.00  316.90  -46.90 (VIOLATED)

That run was stopped at global placement. In ``3b9d213``
``fill_ready_q`` also takes the slice's reset input, one edge ahead of
the registered reset, so ``fill_ready`` still comes straight from a
register, and F56 reads +20.6 ps.

The bench's resets run gained twelve reads at edge t+1 of a reset (CTRL
and STATUS, ``rst_n`` and ``l2_rst_n``, held 1, 2 and 3 edges) and a
monitor of every slice's readies, bound into ``dfu_slice`` by
``tb/run.sh``. On the RTL before the mends the run fails:

::

    BENCH FAIL cycle 591: dfu_tb.dut.u_slice_nw.u_slice_monitor: slice 0
      fill_ready high in cycle 591 after rst_n was sampled low at edge 590
      (first reset cycle)
    BENCH FAIL cycle 592: resets: CTRL read taken at edge t+1 of a 1-cycle
      rst_n reset returned 00000000, INIT_BUSY expected 1

The second line comes from the old sweep status with the slice mended. On
``3b9d213`` the seven runs pass, and CI passed on ``e224c36`` with
coverage at 100 % of 673 lines and 328 branches and mutants at 29 of 30
and 20 of 20.

2 The slice rebuilt
===================

S56 to D56 build the slice from ``3b9d213`` through make (``make
views-slice``) with 8 threads and the flow of ``afbc3c2``, whose one
change since E50's flow is the ECO stage's hold margin of 12 ps. The
figures below set them beside the runs of E50's lineage.

==================  ====================  ====================
Figure              38 lineage (0095708)  56 (3b9d213)
==================  ====================  ====================
Floorplan setup     -13.2 ps (F38)        +20.6 ps (F56)
Global place        -210.6 ps             -180.8 ps
Placement           +0.0 ps, 12,608 um2   +0.0 ps, 12,537 um2
Clock tree          -114.4 ps             -136.1 ps
Global route        -162.1 ps, 445        -187.5 ps, 431
Router violations   65 (D38)              40 (D56, pass 16)
Extracted, SS       -206.9 ps (E38)       -182.2 ps
Extracted hold, FF  -18.6 ps (E38)        -32.4 ps (301 ends)
==================  ====================  ====================

D56 took 46 minutes (49,145 violations after its first pass, 705 after
its fourth, 40 at its sixteenth), with no antenna violation.

3 The ECO stage's hold repair
=============================

The first run of the ECO stage on D56 repaired slew (408 pins to 122) and
setup (-183.7 to -142.1 ps) as the flow of K38 did. Its hold repair at the
new margin of 12 ps took the fast corner from -37.9 ps to -15.2 ps in
about 480 steps with 451 buffers, and then held there::

      480 |       0 |     451 |  0 |    +0.3% | -15.170 | -209.946 | u_bank.fill_word[69]_reg/D
     3030 |       0 |    1485 |  0 |    +1.6% | -15.170 | -209.946 | u_bank.fill_word[69]_reg/D

Some 2,400 more buffers went in without moving the worst endpoint or the
total, so the run was stopped. A bound of 1,000 steps (``7db8d51``) did
not stop the repair, which counts its steps afresh in each pass; that run
reached step 1,910 of its second pass with the same figures and was
stopped too. A bound of 0.6 % of the slice's cells in buffers stopped it
at 613 buffers, with RSZ-0060, which is an error and ended the stage, so
``e53e24b`` goes on after that error alone. K56 is the stage run with it.

The endpoint that stays is a port register. A probe on D56's database
(fast corner, its own extraction) reads::

    fill_data[69] (in)         0.0 input delay at the mean arrival, 221.3 ps
    hold33191/Y  BUFx2         13.3
    input27217/Y BUFx2         10.7
    _111738_/Y   AND2x2        14.8
    fill_word[69]_reg/CLK      269.7, hold 4.6
    slack                      -19.7 ps (hold)

The register's clock leaf is 48 ps after the mean arrival. The same path
has 136.3 ps of setup slack at the slow corner (the same probe run at that
corner), so setup does not bar a delay cell there, and why the repair
places none was not found. A hold buffer on this net, or the fill
registers' leaves nearer the mean arrival, would mend it.

4 K56 and E56
=============

K56 is the ECO stage with the buffer bound: 649 cells added, 23 resized
and 1,003 swapped in threshold voltage, setup at SS -142.1 ps and hold at
FF -15.2 ps (28 endpoints) after its repair. Its route stopped once on
DRT-1231 (``g_lane[3].u_return.data[398]_reg/SE``, a pin without an
access point), and the flow's retry, which took that net's wires out,
went from 16,746 violations after its first pass to 37 at pass 16, where
it stops. E56 streams it, and the views and abstract were written from
it, one corner a session.

=======================  ==================  ==================
Figure                   E50 (0095708)       E56 (3b9d213)
=======================  ==================  ==================
Router violations        57                  37
Setup at SS, extracted   -120.2 ps (K38)     -195.2 ps (K56)
Hold at FF, extracted    -5.8 ps, 11 ends    -14.3 ps, 37 ends
Final stage, SS / FF     -131.4 / -5.8 ps    -196.1 / -12.9 ps
Cells                    100,423             99,345
Cell area                13,701 um2          13,601 um2
SLVT share               6.1 %               5.8 %
=======================  ==================  ==================

Setup is worse by 75 ps at the same path, ``lane_desc_ready[1]`` into
the descriptor clock gate's enable of lane 1 (-195.2 ps), followed by
the return slots' gates of lane 2 and the fill register's gate. Of the
37 hold misses at FF, 17 are fill registers on ``fill_data`` inputs, led
by ``fill_word[69]`` at -14.3 ps. The level targets pass on E56 (``make
targets-slice``, 4 of 4), as do the scan flush of its eight chains
(``make scan-flush-slice``, 16 of 16) and the floorplan check on P56 (42
of 42). The routed picture is ``runs/route_slice_e56.png``. Sign-off has not
judged E56, and the top has not been built on its views.

5 A probe of the top on C56's views
===================================

F57 to R57 build the top of ``3b9d213`` on C56's clock-tree views and
the floorplan's abstract, in a folder of their own, to read its paths
before the slice's routed views exist. Global route reads -254.6 ps at SS
with an overflow of 1,744 (R53 on E50's routed views: -161.8 ps and
1,711). The worst paths are the configuration registers behind
``cfg_clk`` (``invalidate_request_reg/D`` first), the slices' ``scan_in``
and ``lane_desc_ready`` inputs, the staging allocation and the miss
arbiter's grant. At the tree stage the staging's ``occupied`` registers
lead, from ``u_slice_se/fill_ready``, which the view gives 597.5 ps after
the slice's clock pin, and then 250 ps of wire up to the north band::

    u_slice_se/clk (dfu_slice)                 469.4
    u_slice_se/fill_ready (dfu_slice)   597.5  1066.9
    place12093/Y (BUFx12f_ASAP7_75t_SL) 249.9  1348.5
    u_fill_staging.occupied[13]_reg/D          1832.3   slack -192.5 ps

The clock-tree views time the slice with its wires estimated from its
placement, so these figures only point to the paths to mend.
