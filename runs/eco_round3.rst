==================================================================
Third ECO round on the slice, and the top on its views
==================================================================

This record gives the slice's third ECO round (K64, flow of ``e1634be``)
on K63's routed database, its final stage E64, the top built on E64's
views (G65 to E65) with its port registers moved to nearer clock leaves,
and the sign-off runs of both levels on them (X64, X65). Run names are
those of the run table. The RTL is that of ``3b9d213`` throughout.

1 Guides round the SRAM cluster
===============================

The record "Two ECO rounds on the slice, and the supply short" found the
top's VDD to VSS short in the slice's GDS: ``net14666`` lay on a VDD pin
and a VSS pin of the way 1 data SRAM where its global route crossed the
SRAM on M2 and M4. On K63's database 15 signal nets have a guide on M1 to
M4 that reaches more than 1.2 um into an SRAM, and 17 more than one gcell
(0.57 um): the address, chip enable and write data nets of the sampler
data SRAM, four of them shared with the way 1 data SRAM across the whole
width of that SRAM, and eight of the sampler data SRAM's read data nets,
whose guides cross the sampler tag SRAM below it. Every one of their
drivers or loads stands in the row under the cluster.

``flow/eco_guides.tcl`` gives each such net new guides: M4 from each SRAM
pin into the channel it faces, M3 and M5 down that channel to two gcell
rows below the cluster, M2 and M4 along those rows, and every layer up to
M5 at each cell pin. It takes out the net's wires, and the round's
detailed route routes it on them. A probe (Q64) ran that step alone on
K63's database and routed it with the ECO stage's route script in a
folder of its own: 3 violations (three M4 spacings to an SRAM's
obstruction) against K63's 39, no short, 24 minutes on 6 threads, and
the same setup and hold as K63 (-193.3 ps at SS, +1.4 ps at FF on the
flow's extraction).

2 Repairs judged on routed wires
================================

``flow/eco_paths.tcl`` reads K63's database with its extraction at both
corners and repairs in this order; its log is
``build/dfu_slice/reports/5_5_eco_paths.txt``.

- Slews: four nets over the slew limit (111 pins at SS after K63's
  route), each driven by a BUFx12f or BUFx16f with 24 to 64 loads spread
  over 25 to 100 um, had their loads split into groups of at most 16,
  each behind a BUFx12f at its centre (14 buffers). The estimate then
  read no slew miss.
- Delay cells: one hold delay cell lay on a path worse than -100 ps,
  ``hold36632`` (HB4xp67, 207 ps) on ``fill_entry[4]`` into
  ``fill_select_q[23]``; an HB1xp67 keeps 55.8 ps of hold through it, and
  the endpoint went from -147.6 to -90.5 ps.
- Repeaters: 26 long wires on paths worse than -100 ps were tried and 11
  repeaters kept (BUFx12f), among them two on lane 1's descriptor gate
  path, whose estimate went from -196.1 to -94.6 ps.
- Threshold voltage: 10,060 cells of the failing paths became SLVT
  (17,257 of 99,813 cells, 17.3 %), none undone for hold. A register's
  path begins at the clock port, so 131 of the 2,628 clock buffers on the
  launching branches were swapped too, which brought the flops' mean
  clock arrival from 404.4 to 383.9 ps at SS.

The round then legalized its 26 new and resized cells with every other
cell locked, and routed their nets globally. The guides step followed.

======================  =================  =================
Figure                  K63 (round 2)      K64 (round 3)
======================  =================  =================
Setup at SS, repair     -132.3 ps          -113.3 ps
Setup at SS, routed     -193.3 ps          -188.2 ps
Setup TNS, routed       -113.1 ns          -8.8 ns
Failing setup ends      3,857              432
Hold at SS / FF         +8.6 / +1.4 ps     +10.8 / -6.5 ps
Failing hold ends       0                  3
Router violations       39                 2
Route time (8 threads)  1,949 s (retry)    1,756 s
======================  =================  =================

The routed figures are the flow's extraction, one corner a session. The
route stopped at 2 violations, both M4 spacings of a tag SRAM's read data
net to the next SRAM's obstruction, and no net lies on a supply. The
first pass reported 54,387 violations and the later passes came down to
2; the Vt swaps change no pin shape (the kit's three flavours differ only
in their implant layers).

The repeaters' estimates did not hold after the route. The worst path is
still ``lane_desc_ready[1]`` into lane 1's descriptor clock gate,
-188.2 ps, where the repair's estimate read -94.6 ps::

    place16303/Y (BUFx12f_ASAP7_75t_SL)              22.8  1097.6
    eco_repeater_5_5_336821/Y (BUFx12f_ASAP7_75t_SL) 69.6  1167.2
    eco_gate_5_4_136764/Y (BUFx4f_ASAP7_75t_SL)      46.0  1213.1
    u_descriptor_gate.u_icg/CLK                            1093.7  (183.7 ps of clock)
    library setup time                              -68.7  1025.0
    slack                                                  -188.2 ps

The path runs from the port at the west edge (x 1.4, y 162 um) through
logic at x 41 to 45 um, y 25 to 122 um, which serves the slots of lane 1,
and back to the gate at x 2.6, y 117 um; its four long wires (66 to
134 um) take 180 ps once routed. The next paths are lane 2's return slot
gates (-130.9 ps) and lane 0's (-116.4 ps), again through long routed
wires. Hold at FF misses by 6.5 ps on three fill line select registers.

3 E64 and its sign-off
======================

E64 streams K64 (``make views-slice``): 99,813 cells, 13,643 um2 of
cells, utilization 51.7 %, SLVT 17.3 % (``make targets-slice``: 4 of 4).
A trace of E64's GDS by its metal and vias alone (the probe of the record
"Two ECO rounds on the slice, and the supply short") now reads a VDD and
a VSS point of the M5 straps as two nets, where E56 and E63 read one. The
scan flush passes 16 of 16 chains on E64 (``make scan-flush-slice``).
The routed picture is ``runs/route_slice_e64.png``.

X64 is a whole sign-off run of the slice on E64 (6 cores, beside the
top's build). Its verdict is FAIL, on two items: the pending row of the
LVS short, which no longer matched anything and has been removed, and a
new port skew miss. X66 runs the lvs and clocks groups again with the
pending list brought up to date (2 cores): LVS passes. Its clocks group
had not ended after two hours and was stopped, so the slice's port skew
row is not confirmed by a run.

==========================  ========================  ========================
Item                        X51 (E50) / X58 (E56)     X64 (E64)
==========================  ========================  ========================
LVS                         one short / one short     passes
Routing markers             75 / 41                   2 (M4 spacing)
DRC markers                 83 / 83                   80 (V1.S.3)
Setup at SS                 -120.2 / -195.2 ps        -188.2 ps
Failing setup endpoints     3,706 / 4,259             417
Setup at TT                 n/a / -46.3 ps            -50.6 ps (1 endpoint)
Output setup at SS          -14.5 (24) / -37.2 (30)   -16.5 ps (15 outputs)
Hold at FF                  -5.8 (11) / -14.3 (37)    -6.5 ps (3 endpoints)
Slew pins over 320 ps, SS   22 / 191                  1, at 320 ps
Port skew at SS             n/a / passes              47.8 ps, 4 of 7,697
IR drop                     n/a / 0.71 %              0.73 %
Power (workload, TT)        n/a / 57.1 mW             57.9 mW
==========================  ========================  ========================

Against X51, LVS, routing, DRC, the failing endpoint count, output
setup's count and slew are better. The worst setup path (-188.2 ps
against -120.2 ps), output setup's worst (-16.5 against -14.5 ps) and
hold's worst (-6.5 against -5.8 ps) are worse, and port skew, which
passed in X58, now misses by 0.8 ps. The port skew miss comes from the 131
clock buffers that the round's threshold voltage step swapped to SLVT
with the failing paths' cells: the flops' mean arrival moved 20 ps
earlier and four port registers' leaves did not. The V1.S.3 markers
lie across the logic area, not at the cluster; the routing row in X58
had blamed them on the cluster's shorts, which is not so.

4 The top on E64's views, with port registers moved (E65)
=========================================================

G65 to E65 build the top on E64's views through make, with the flow of
``e1634be``, whose clock tree stage at the top ended with a step that
moved each port register more than 30 ps from the port registers' mean
clock arrival to a leaf of its own branch within 80 um whose sinks stood
nearer the mean. On E58's tree a probe of that step had left one register
over 30 ps. On E65's tree it moved 42 registers, all of them early ones
(50 to 62 ps before the mean) onto leaves 13 to 52 ps from it.

Placement reads -76.1 ps (P65, against -71.0 ps in P58 and -39.3 ps in
P53), still at ``lane_desc_ready[1]`` into the slices, whose views carry
the slice's own path into lane 1's descriptor gate. The route ended with
no violation (D65), and the ECO stage's repair at the fast corner placed
935 hold buffers (468 in K58). X65 ran every group of the top but drc,
power, ir and levels (8 cores):

===========================  =====================  =====================  =====================
Item                         X52 (E53)              X60 (E58)              X65 (E65)
===========================  =====================  =====================  =====================
LVS                          passes                 VDD to VSS short       passes
Setup at SS                  -243.4 ps              -263.9 ps              -244.2 ps
Output setup at SS           -131.7 ps              -106.1 ps              -141.0 ps
Hold, shift mode             -39.3 ps (FF)          -35.8 ps (FF)          -59.1 ps (SS)
Port skew at SS              120 ps, 16 registers   141 ps, 2 registers    132.6 ps, 2 registers
Clock slew at TT             n/a                    passes                 77.6 ps, 4 pins
Slew pins over 320 ps, SS    492, up to 573 ps      505, up to 777 ps      492, up to 611 ps
===========================  =====================  =====================  =====================

The top's LVS passes: the short was the slice's. The port register step
did not reach the register that sign-off finds late
(``texel_out_valid_reg``, 763.6 ps against a mean of 631.0 ps), which at
the tree stage stood within 30 ps of the mean, and the long leaf wires
of its moves broke the clock slew limit at TT at four of the moved
registers (``l2_req_addr[25]_reg`` first, 77.6 ps against 60 ps). The
step therefore did not help, and was taken out of the flow. The worst
slew pin is again the stage-2 gate copy's scan enable (611 ps), on a
net of 62 loads over 260 um behind one BUFx24.

5 The top again, without the port register step (E67)
=====================================================

``52d9c98`` takes the port register step out, and C67 to E67 build the
top again from P65's placement through make. The route ended with no
violation (D67, K67); the ECO stage's repair at the fast corner placed
803 hold buffers. X67 ran every group of the top but drc (12 cores),
with ``--record``, after X64. Its verdict is FAIL only on the pending row
of the LVS short, which matched nothing and has been removed.

===========================  =====================  =====================  =====================
Item                         X52 (E53)              X60 (E58)              X67 (E67)
===========================  =====================  =====================  =====================
LVS                          passes                 VDD to VSS short       passes
Placed setup at SS           -39.3 ps (P53)         -71.0 ps (P58)         -76.1 ps (P65)
Setup at SS                  -243.4 ps              -263.9 ps              -247.8 ps (326 ends)
Output setup at SS           -131.7 ps              -106.1 ps              -145.6 ps
Hold, shift mode             -39.3 ps (FF)          -35.8 ps (FF)          -61.0 ps (SS)
Port skew at SS              120 ps, 16 registers   141 ps, 2 registers    135.2 ps, 257 registers
Clock slew at TT             n/a                    passes                 passes
Slew pins over 320 ps, SS    492, up to 573 ps      505, up to 777 ps      502, up to 619 ps
IR drop, VDD / VSS           3.66 / 4.89 %          3.66 / 4.88 %          3.71 / 4.95 %
===========================  =====================  =====================  =====================

Against X52 the top's LVS holds again, and every other figure of the
table is worse. The worst setup path is ``lane_desc_ready[1]`` into the
slices through the slice's view, whose own path into lane 1's descriptor
gate stands at -188.2 ps; placement reads it at -76.1 ps. The IR drop
rose with the slice's power, 57.9 mW in X64 against 57.1 mW in X58. The routed picture is ``runs/route_top_e67.png``, and the report
lines of D67 to E67, with the failing items of X64 and X67, are in
``runs/route_k67_e67.txt``; those of K64 and E64 are in
``runs/route_k64_e64.txt``.

6 The project's checks
======================

``make checks`` on E64 and E67, with X64's and X67's reports:

- four-state reset 12 of 12, slice index 5 of 5;
- scan flush of the slice 16 of 16 and of the top 76 of 76 (38 chains
  through the slices);
- targets of the slice 4 of 4 (SLVT 17.3 %) and of the top 5 of 5
  (channels 11.976 um, SLVT 3.2 %);
- clock arrival across the levels 8 of 8: the slices' flops stand +6.4
  to +16.0 ps from the top's mean at the slow corner and +20.1 to
  +24.4 ps at the fast one (limit 47 ps);
- IR drop across the levels fails: 4.44 % on VDD (0.73 % + 3.71 %) and
  5.56 % on VSS (0.61 % + 4.95 %) against 3 %;
- flat timing fails on setup: -293.9 ps at SS at lane 1's descriptor
  gate in the south-west slice (46.0 ps worse than either level alone)
  and -16.1 ps at FF at the same gate in the north-west slice, where both
  levels alone pass; hold passes flat, +11.9 ps at SS and +1.0 ps at FF.

7 What was not run
==================

The top's DRC was not run: its deck part needs the machine to itself for
about six hours (``signoff/pending``). ``make checks-fails`` was not run,
since no check changed. The slice's third round was judged by its
own extraction and by X64; its swapped clock buffers were not swapped
back, and the slice and top were not rebuilt after the port skew miss
was found. No placement change for the descriptor gate's enable logic
was tried.
