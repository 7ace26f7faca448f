==============================
Slice with buffered SRAM nets
==============================

The slice was rebuilt from synthesis with a buffer at each SRAM's pins on
every net that joins two SRAMs (commit ``c0713b1``), a 30 % slew and 20 %
load margin in the repair after the tree, and the pass limit of
``ea6756d``. The top was placed and routed globally on that slice's
clock-tree views twice, with and without the same buffers at the slices'
pins. The figures come from runs S35 to D35, P36 to R36 and P37 to R37 of
the run table. Only the slew margin was kept.

1 Slice
-------

S35 to R35 ran with 8 threads and D35 with 12. A first tree stage, on a
placement whose buffers were marked dont_touch, stopped in hold repair on
``RSZ-3006`` at a buffer's input, so the buffers were left unmarked and
setup repair was kept from removing buffers. The placement stage found
161 shared nets and gave them 347 buffers. The table below compares the
runs with P29 to D29.

=================================  ================  ================
Figure                             P29 to D29        P35 to D35
=================================  ================  ================
Setup after placement, SS (ps)     +0.0              +0.0
Setup after the tree, SS (ps)      -132.4            -107.4
Hold after the tree, FF (ps)       n/a               +3.5
Cells after the tree               n/a               99,706
Overflow on global route           304               2,395
Setup on global-route RC, SS (ps)  -148.5            -230.3
Hold on global-route RC, FF (ps)   -24.7             -37.6
Router violations, pass 16         48                1,397
=================================  ================  ================

The shared nets left the violation list, but 1,113 of the 1,440
violations of pass 13 lie between x 80 and 100 um and y 140 and 160 um,
at the lower end of the way 1 data SRAM's pin edge. The SRAM's 137 pin
buffers could not stand in the cluster's keep-out and were legalized to
the rows below it, and the tree stage's hold buffers on the same pins
stand beside them (``hold30588`` to ``hold31445``, x 92 to 97 um, y 141 to
145 um). Every wire from them to the pin edge runs west under the SRAM on
M2 and M4, where global routing reports capacity 0 (M2 1,375, M4 695
overflow). The worst setup path on global-route parasitics is a
broadcast input through two BUFx2 with ten loads each (260 and 280 ps of
slew), which the slew margin did not reach.

The routed picture is ``runs/route_slice_d35.png``, and the reports'
lines are in ``runs/route_d35_r37.txt``.

The buffer step was taken out again. A buffer only on the address nets,
or one that serves as the pins' hold delay, is the next try.

2 Top
-----

P36 to R36 place and route the top globally on C35's clock-tree views
with the flow of ``ea6756d`` and 3 threads. There the buffer step also
treated the slices as macros and put 3,740 buffers at their pins. P37 to
R37 repeat the run with the step limited to SRAMs (``e4b9791``, 26
buffers at the staging SRAMs).

=================================  ==========  ==========
Figure                             R36         R37
=================================  ==========  ==========
Overflow on global route           41,120      20,927
Overflow on M6                     25,134      15,492
Setup on global-route RC, SS (ps)  -203.2      -205.1
=================================  ==========  ==========

The overflow of R36 lies between x 120 and 200 um and y 160 and 280 um,
around the die centre, where the slices' request, broadcast and credit
ports meet. Each slice's outputs stand on its spine edge and the other
row's inputs on its channel edge over about 110 um, so every link to the
other row runs along the 12 um channel or over the slices on M6.

3 Not done
----------

* D35 was not streamed or judged by sign-off, and the ECO stage did not
  run on it.
* R37 was not taken past global route.
