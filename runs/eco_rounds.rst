=================================================
Two ECO rounds on the slice, and the supply short
=================================================

This record gives the cause of the top's VDD to VSS short in X60, and
the slice's ECO stage run again on D56 in two rounds (K62 and K63) with
the flow of ``9e7c56f``, and its final stage E63. Run names are those of
the run table. E63 has not been judged by sign-off, and the top was not
built on it; the sign-off figures of both levels are still those of X58
and X60 (record "Reset mends taken into both levels").

1 The top's VDD to VSS short
============================

X60 gave the short no place. A probe traced E56's GDS (the slice as the
top holds it) by its metal and vias alone, M1 to M9 with their pin
shapes, in KLayout's netlist extraction, and read the net at a VDD and
at a VSS point of the slice's M5 straps and M1 rails: all four points
lie on one net. The only cell pins on that net that are not supplies
are the outputs of two placement buffers, ``place13248`` and
``place14666``. They drive ``net13248`` and ``net14666``, which join
address pins of the way 1 data and sampler data SRAMs (``addr_in[2]``
and ``addr_in[0]``), and which the router's report of K56 gives as M4
shorts with the way 1 data SRAM's supply pins::

    Short  srcs: net:VSS net:net14666   (89.5760, 224.9760) - (91.2350, 225.0000) on M4
    Short  srcs: net:VDD net:net14666   (108.4560, 217.4400) - (125.0800, 217.4640) on M4

The SRAMs' LEFs block M1 to M4 over each SRAM and carry VDD and VSS
pins on M4 from edge to edge, 0.768 um apart. The slice routes signals
on M2 to M5 only, so a net that must cross the cluster from west to
east has no free horizontal layer over an SRAM, and the global route,
which overflows there (431 in R56), sends it across; the detailed router
then leaves its M4 wire lying along a supply pin. One such net on a VDD
pin and a VSS pin joins the two supplies in the GDS, and the top, which
traces the slice's GDS to its pins, reads VDD and VSS as one. Why X52
passed on E53, whose slice had a VDD and VSS short of its own at the
slice's level (X51), was not checked: E50's GDS no longer exists.

The probe is a diagnosis only; the verdict on the short is sign-off's
LVS.

2 The ECO stage's changes
=========================

``9e7c56f`` changes the ECO stage as follows.

- The hold margin is back to 5 ps. The 12 ps of K56 left hold at FF at
  -14.3 ps on 37 endpoints in X58, against -5.8 ps on 11 endpoints with
  5 ps (X51). The margin now stands in ``flow/*/eco_settings.tcl``, which
  only the ECO stage reads, so that a change to it reruns that stage
  alone. The buffer bound of 0.6 % stays: with 5 ps the repair again
  reached it (RSZ-0060, 613 hold buffers) on the fill registers.
- Delay cells at the endpoints that hold repair leaves: each endpoint
  pin short of the margin at FF gets an HB1xp67 to HB4xp67 beside it, the
  smallest that reaches the margin, while setup at SS keeps 25 ps.
- A second round (stage 5_4, ``FINAL_INPUT_dfu_slice = 5_4_eco``) on the
  first round's route and extraction. It repeats the repairs, then
  (``flow/eco_routed.tcl``) gives each net over the slew limit in the
  extraction a strong driver and each failing clock gate enable a buffer
  of its own beside the gate, and (``flow/eco_supply.tcl``) takes out the
  wires of each net that the first route left on a supply, before its
  detailed route.

3 K62 and K63
=============

=========================  ==================  ==================
Figure                     K62 (round 1)       K63 (round 2)
=========================  ==================  ==================
Setup at SS, extracted     -183.7 ps (D56)     -195.0 ps (K62)
Slew pins at start         408                 213
After repair_design        218                 206
Setup after repair         -142.1 ps           -139.3 ps
Hold at FF after repair    -2.7 ps, 1 end      +0.3 ps, 0 ends
Cells added                938                 152
Router violations          38                  39
Setup at SS, routed        -195.0 ps           -193.3 ps
Setup TNS at SS, routed    -143.1 ns           -113.1 ns
Failing setup endpoints    4,206               3,857
Hold at SS / FF, routed    +2.4 / -6.6 ps      +8.6 / +1.4 ps
Failing hold endpoints     19                  0
=========================  ==================  ==================

Both routes stopped once on DRT-1231 (K62 at
``g_lane[3].u_return.data[398]_reg/SE``, as in K56; K63 at
``g_lane[0].u_return.data[262]_reg/SI``), and the flow's retry routed on
to pass 16. K62's 938 cells are 613 hold buffers, 289 delay cells
(269 HB1xp67, 13 HB2xp67 and 7 HB3xp67, the fill registers among them;
six were taken out again, one was left for its setup) and the slew and
setup repairs' cells. In K63 the routed step gave eight of the nine nets
over the slew limit a BUFx12f (the ninth, ``net808``, already had a
BUFx16f) and put buffers at four gate enables.

Hold now passes at both corners on the flow's extraction, where X51 read
-5.8 ps. Setup does not: each round's repair reads its paths on
estimated wires, and its route takes the worst back. The worst path is
``lane_desc_ready[1]`` into lane 1's descriptor gate, which stands
130 um from the BUFx12f that drives it and ten other loads::

    place16303/Y (BUFx12f_ASAP7_75t_SL)          23.8  1109.0
    eco_gate_5_4_136764/Y (BUFx4f_ASAP7_75t_SL)  107.1  1216.1
    u_descriptor_gate.u_icg/CLK                        1094.0  (184.0 ps of clock)
    library setup time                           -71.1  1022.9
    slack                                             -193.3 ps

The buffer at the gate cut its setup time from 102.9 to 71.1 ps, and
the 130 um wire to it took that back. The gate is clocked 220 ps before
the flops' mean arrival, from which the port's 460 ps input budget
counts. The next paths end at the fill select registers (-144.8 ps) and
lane 2's return slot gates (-140.7 ps).

The supply short stays: K63's route again leaves ``net14666`` on a VDD
and a VSS pin of the way 1 data SRAM (and ``net13248`` on VDD), since
taking out their wires leaves their guides across the SRAM. The top's
LVS can pass only once no net crosses an SRAM on M4: the guides of
those nets moved round the cluster or onto a layer above the SRAMs'
obstructions, or the sampler data SRAM's pins faced to the way 1 data
SRAM's.

4 E63, and what was not run
===========================

E63 streams K63 (``make views-slice``, 8 threads): 99,788 cells,
13,636 um2 of cells, utilization 51.7 %, with its views. The same trace
of E63's GDS reads a VDD and a VSS point of the M5 straps as one net, as
in E56. The routed picture is ``runs/route_slice_e63.png``, and the
report lines of K62, K63 and E63 are in ``runs/route_k62_k63.txt``.

Not run: sign-off of the slice on E63, the top on its views, sign-off of
the top, and the project's checks across the levels. The slew count
after K63's route was not read. The sign-off figures of both levels
therefore stand as in X58 and X60; K63 is judged above on the flow's own
extraction only.
