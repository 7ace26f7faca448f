==============================================
Link buffers at the top, and E50 judged whole
==============================================

This record gives the views of the slice's layout E50, the slice's whole
sign-off run X51 on it, the links between slices buffered by the top's
floorplan (runs 52 and 53), the top's own scan chains turned to face
their ports (runs 54 and 55), and the top routed, repaired and streamed
from run 53. Run names are those of the run table, and report lines of
these runs are in ``runs/signoff_x51_x52.txt``.

1 E50's views and whole run
===========================

E50's abstract and its three timing views were written by the committed
flow, one corner a session, from the final database that the previous
record streamed (``make views-slice`` with the stages before it held, 4
threads, 13 minutes). The mean clock arrival at the slice's flops from
the slow view's session is 281.3 ps to the first flop and 480.2 ps to the
latest SRAM clock pin. Every top run below is built on these views.

X51 judged E50 whole (``-j 4``, ``--record``) in a clean clone of
``25ff21a`` holding copies of E50's final database, GDS, netlist and
parasitics, with no other sign-off run beside it, in 3 hours 24 minutes.
It wrote the slice's figures to ``runs/signoff.csv`` in place of X10's. The audit
groups, which had not finished on E38 (X49), passed: clocks 10 of 10
(port skew 40.4 ps at SS against 47 ps), constrained 19 of 19, sdc 20 of
20 and exceptions 3 of 3. The run's verdict is FAIL only on the record
group, whose one item is the pending row that asked for this record and
is now removed.

==============  ==========================================================
Group           X51 on E50
==============  ==========================================================
size to rtl     pass: size, placement, structure, design, grid, crossings,
                equiv, bench, coverage, parasitics, corners, macros,
                power (57.17 mW at TT), ir, gatesim, mutants, rtl
ir              0.75 % on VDD, 0.55 % on VSS (limit 1 %)
audit groups    pass: clocks, sdc, constrained, exceptions
routing         open: 75 markers (72 M4 shorts) and 15 shorts
drc             open: 83 markers (77 V1.S.3, 6 M4.AUX.3) in 77 windows
lvs             open: one short, VDD, VSS and two address nets
slack           open: setup -120.2 ps at SS (3,706 endpoints), output
                setup -14.5 ps, hold -5.8 ps at FF (11 endpoints)
electrical      open: 22 slew pins, up to 381 ps at FF
==============  ==========================================================

Every open item stands at the SRAM cluster or is the timing of X50,
which judged the same layout.

2 The slices' link pins
=======================

Q46 had found 2,610 slice pins over the 320 ps slew limit at the top,
with a median of 363 ps. Two causes lie inside the slice. Each own output
(``req_out_*``, ``bcast_out*``, ``credit_out*``) is driven by a ``BUFx2``
(296 of 296 in E50's netlist), and the neighbours' broadcast inputs load
the link with the slice's own wire, because the input's buffer stands
far inside the slice. In E50, ``bcast_in_h[5]`` drives a ``BUFx16f`` at
x 11.7 um, 142 um from its pin, and ``bcast_in_h[100]`` drives four
``BUFx2`` about 120 um away. The slow view gives these pins the following
capacitance:

==============  =====  ==========  ==========
Pins            Count  Mean (fF)   Worst (fF)
==============  =====  ==========  ==========
bcast_in_h      144    22.0        35.5
bcast_in_v      144    7.9         32.4
bcast_in_d      144    4.1         38.0
req_in_*        408    about 1.0   1.7
credit_in_*     48     0.8         1.0
==============  =====  ==========  ==========

Probe Q52 put a ``BUFx16f`` beside every slice output on F46's floorplan
database, with nothing at the inputs. 234 slice inputs still failed slew
on the placement estimate (164 ``bcast_in_v``, 70 ``bcast_in_d``, up to
624 ps), so a strong driver alone does not serve the broadcast links.

3 Link buffers
==============

Commit ``1264c1e`` places a buffer at each end of every link in the top's
floorplan, before global placement, and fixes them there. A ``BUFx12f``
stands in the row nearest each slice output that feeds another slice, and
a ``BUFx4`` in the row nearest each slice input that such a net reaches.
The floorplan script finds each buffer the nearest free sites itself,
with the same reserve around it that the texel stages keep.

The first form (R52) gave each net one driver. Placement then held only
330 of the placement's own buffers within the 95 by 100 um around the
crossing of spine and channel (P46: 2,672), and global route overflowed by
1,899. But setup at SS fell to -1,042.1 ps, on links whose wires the
global router had sent round the crossing: ``bcast[100]`` had guides of
about 950 um against 235 um of half-perimeter, 145 fF at its driver. Each
link net has its three sinks on both sides of the spine (the horizontal
neighbour's input across it, the vertical neighbour's input on the same
side, the diagonal neighbour's on the other), so its shortest tree has a
Steiner point at the crossing, and every such tree met there. The
committed form gives each net one driver for the loads on each side of
the spine (2,368 drivers, 3,552 receivers), which leaves each tree free
to run over its own slice.

The runs below build the top of ``1264c1e`` on E50's views with 4
threads (6 for the detailed route), in a folder of their own, with
the committed scripts. R52 placed on E38's views and built its tree on
E50's; R52m repeated it through make in the working build on E50's views
throughout (6 threads).

=====  ============  ===========  =========  =======  ========  =======  ======
Run    Stage         WNS (ps)     TNS (ns)   Hold     Overflow  DRC      Cells
=====  ============  ===========  =========  =======  ========  =======  ======
P52    placement     -58.5        -0.62      n/a      n/a       n/a      21,225
C52    clock tree    -194.5       -49.6      -289.6   n/a       n/a      26,636
R52    global route  -1,042.1     -85.7      -259.9   1,899     n/a      26,636
R52m   global route  -877.5       -93.6      -231.2   1,919     n/a      26,436
F53    floorplan     -0.2         -0.002     n/a      n/a       n/a      17,067
G53    global place  -266.7       -37.7      n/a      n/a       n/a      n/a
P53    placement     -39.3        -0.32      n/a      n/a       n/a      22,382
C53    clock tree    -168.8       -41.0      -285.2   n/a       n/a      27,574
R53    global route  -161.8       -33.0      -293.7   1,711     n/a      27,574
D53    detail route  n/a          n/a        n/a      1,711     0        27,574
=====  ============  ===========  =========  =======  ========  =======  ======

The cells are logic cells without taps and end caps. R53's overflow
(M6 1,565, M4 76, M2 28) is horizontal and spread
over 150 by 240 um around the crossing, with 129 in the worst 30 um
square, against R46's 33,930 gathered within 40 um of it. No link is
among R53's worst paths. Those are the top's own scan chain outputs
(section 4), the L2 request registers and the staging allocation, which
fill_ready reaches from a slice in the south row 590 ps after that
slice's clock pin. D53 routed R53 to no violation and no antenna
violation in 56 minutes, with 7,174, 944, 537, 9, 1, 1 and 0 violations
after its seven passes.

4 Scan chains at the top
========================

The top's six own chains (``scan_in[32]`` to ``[37]``) ran north from
the south edge along the west half of their strip and back south, a
plan written for the slice, whose scan ports stand at its south corner.
The top's scan ports stand on the north edge, so each chain ended up to
270 um from its port, and ``scan_out[37]`` missed by 161.8 ps in R53 from
``texel_out_valid_reg`` in the channel. Turned to start and end at the
north edge (C54, R54, from P53), the east chain still ended in the
channel, because the stitcher kept every flop that takes a port straight
into its D from a chain's end, and the whole north band of that strip is
texel stage 1, which takes the texel bus so. R54 read -313.3 ps at
``scan_out[37]``. The stitcher is written against a synchroniser's first
stage, and the bus is timed, so commit ``486da14`` keeps only flops on
untimed ports (``scan_en`` at the top) from a chain's end. The slice's
chains are the same with either rule on its placed database.

=====  ============  ===========  =========  =======  ========  =======
Run    Stage         WNS (ps)     TNS (ns)   Hold     Overflow  DRC
=====  ============  ===========  =========  =======  ========  =======
C54    clock tree    -158.3       -40.6      -285.2   n/a       n/a
R54    global route  -313.3       -34.1      -306.5   1,689     n/a
C55    clock tree    -158.3       -40.3      -285.2   n/a       n/a
R55    global route  -146.6       -33.6      -306.0   1,714     n/a
=====  ============  ===========  =========  =======  ========  =======

The chains of C55 are 952 to 1,762 um long. In R55 the worst paths are
the L2 request address and the staging allocation, and the first scan
output is ``scan_out[18]`` at -108.6 ps, a slice chain, whose pins stand
at the crossing 270 um from the top's scan ports.

5 Route, ECO and final of the top
=================================

K53 runs the committed ECO stage on D53's routed database and E53 the
final stage on its result, through the recipes of ``flow.mk`` in the
same folder (6 threads). The extraction before the ECO read setup
-180.0 ps at SS (419 endpoints) and hold -74.7 ps at SS and -92.1 ps at
FF (298 endpoints at FF). The repair, at the fast corner alone as the
top's ECO is written, added 463 hold buffers (566 cells in all) and took
hold at FF to +5.0 ps. Its detailed route left 205, 18, 7 and 0
violations after its four passes, with no DRT-1231 stop, in 39 minutes.

=====  ============  ===========  =========  =======  ========  =======  ======
Run    Stage         WNS (ps)     TNS (ns)   Hold     Overflow  DRC      Cells
=====  ============  ===========  =========  =======  ========  =======  ======
D53    extracted     -180.0       -27.9      -92.1    n/a       0        27,574
K53    ECO route     -243.4       -54.9      +4.3     n/a       0        28,140
E53    final         -328.0       -77.3      -230.5   n/a       0        28,140
=====  ============  ===========  =========  =======  ========  =======  ======

The ECO's hold cells cost setup at SS 63 ps, since the top's repair does
not time the slow corner. E53's figures come from the final stage's
session with both corners, which takes the slow corner's latency to the
configuration clock's gate at the fast corner as well (the reason the
top's ECO repairs at the fast corner alone), so its hold and setup there
are not the layout's; section 6 gives sign-off's. E53 has 28,140 cells
with 3,753.8 um2 of standard-cell area, 3.3 % of them SLVT.
``runs/route_top_e53.png`` is its routed picture (``flow/image.tcl``
with ``STAGE=route``, scaled to half and 64 colours), and
``runs/place_top_crossing_p53.png`` draws P53's cells within about 50 um
of the crossing as the earlier pictures of P46 and P48 do: the link
buffers line the slice edges, and the crossing itself is nearly empty.

6 Sign-off of the top
=====================

X52 judged E53 on every group but drc (``-j 3``, ``--record``, 40
minutes) in the clone of X51, brought to ``486da14`` and holding copies of
E53's final database, GDS, netlist and parasitics and of E50's views. Its
figures are now the top's in ``runs/signoff.csv``. For the first time a
finished slice run stood under the clone's ``build/signoff``, so every
slice copy drew X51's 57.2 mW in the power and IR groups (258.8 mW in all).

==============  ======================  ======================
Group           X47 on E41              X52 on E53
==============  ======================  ======================
lvs             pass                    pass
routing         pass                    pass
macros          fail: the slice's LEF   pass (only the stale
                                        pending row failed)
ir              pass, 1.43 % and        fail, 3.66 % on VDD and
                1.86 %, no slice power  4.89 % on VSS
clocks          fail: port skew 128 ps  open: port skew 120 ps
                (27 registers)          (16 registers)
electrical      257 slew pins at SS     492 slew pins at SS
setup at SS     -255.9 ps, 494 ends     -243.4 ps, 635 ends
output setup    -162.9 ps               -131.7 ps
hold            -151.1 ps at SS,        functional mode passes;
                -136.4 ps at FF         shift -39.3 ps at FF
==============  ======================  ======================

The other groups passed as in X47: size, structure, design, crossings,
placement, equiv, grid, bench, coverage, parasitics, corners, power,
gatesim, rtl, mutants, goals and the audit groups (exceptions 3 of 3,
constrained 19 of 19, sdc 20 of 20). Levels stays open on the slice's
run.

Setup at SS now begins at ``cfg_rst_n`` into the configuration clock
gate's enable (-243.4 ps), then lane inputs into the slices (-194.3 ps,
``lane_desc_ready[1]`` through a hold cell of the ECO stage), then the
configuration registers and the staging allocation; no link is among
them. Of the 492 slew pins, 474 are the two ends of the texel wires that
cross a slice (230 stage-2 D pins and 244 ``texel_out_data`` ports), 17
are link receivers' inputs and two the stage-2 gate copies' scan enable.

The IR drop is the first of the top with the slices drawing their own
power. The drop peaks at the centres of the northern slices (25.6 mV on
VDD at ``u_slice_nw``, 34.2 mV on VSS at ``u_slice_ne``), where the
slices' current leaves the M8 and M9 mesh through the via stacks into
their M5 straps. ``checks/ir_levels.py`` on the reports of X51 and X52
adds the levels to 4.41 % on VDD and 5.44 % on VSS against 3 % and fails
both items.

7 The top with its chains at their ports
========================================

D55, K55 and E55 take R55 (the chains of ``486da14``) through the same
stages in the same way. D55 routed to no violation after seven passes
(47 minutes). K55's repair took hold at FF from -116.6 to +5.0 ps with 304
cells; its detailed route stopped on DRT-1231 at
``u_miss_arbiter.held_tag[3][16]_reg/SE``, a scan enable that the repair
had not touched, and the flow's retry, which took that net's wires out,
routed to no violation after four passes (203, 7, 3, 0) in 42 minutes.

=====  ============  ===========  =========  =======  ========  =======  ======
Run    Stage         WNS (ps)     TNS (ns)   Hold     Overflow  DRC      Cells
=====  ============  ===========  =========  =======  ========  =======  ======
D55    extracted     -198.3       -30.4      -116.6   1,714     0        27,574
K55    ECO route     -236.9       -56.6      +2.1     n/a       0        27,878
E55    final         -325.2       -81.0      -227.2   1,714     0        27,878
=====  ============  ===========  =========  =======  ========  =======  ======

E55's final-stage figures come from a session with both corners, as
E53's do. Sign-off has not judged E55. ``runs/route_top_e55.png`` is its
routed picture, made as E53's.

8 Not done or unchecked
=======================

* The top's DRC, for the reason of the previous record: it needs a
  session with the machine given to it.
* E53 was built before ``486da14``, so its own scan chains still end in
  the south and the channel; X52 judged that layout, and E55, which has
  the new chains, was not judged.
* Flat timing across the levels, the scan flush and the clock arrivals
  across the levels were not run on E50 and E53.
* The top's remaining setup paths (the configuration clock gate's
  enable, fill_ready into the staging), the slices' scan outputs, the
  shift-mode hold, the texel wires' slew, the port skew of the texel
  valid registers and the top's IR drop were not changed; the pending
  rows name the fixes.
* R52's global route variant with lower M6 and M7 adjustments and 30
  congestion iterations was stopped before its end, once the cause of
  R52's detours was found, so it has no figures.
