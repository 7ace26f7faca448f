===================================
Slice floorplan for global routing
===================================

Run R3 left 63,442 units of global-route overflow on the slice, 71 % of it over
the SRAM cluster. This record follows the floorplan changes that came out of
that run, judged at global route. Every run used the netlist of run S6
(commit ``7dc763c``, the same RTL and synthesis settings as now) in a clean
clone, 8 threads for the flow stages and 4 or 2 for the probes.

1 Cause
-------

The macros block M2 to M4, and M5, the slice's top layer, runs only north to
south, so no route can cross a macro east to west. Global routing still
crosses them when a detour is long: in run R3 most of the overflow sat in
gcells of zero capacity over the macros. The congestion report lists the nets
in each gcell, and the crossing nets were the SRAMs' own (read data, fill
word, address) and the nets of cells that the placer had put beside the
cluster at the height of the pins, where half-perimeter wire length sees
them close.

2 Probes
--------

Two probes placed the slice without timing (the CI setting) and ran global
routing alone on the globally placed database, with the settings of
``flow/dfu_slice/back_end.tcl``. They are not stages of the flow, and their
scripts were not kept.

G7 moved the cluster into the north-east corner with a 16.2 um strip to the
spine edge, so that nothing but the strip lies beyond it. Overflow rose, and
most of it was still over the macros. The cells of the datapath had been
placed in the channels and the strip, and on both sides of the columns.

G8 kept the channels, the strip and a 20 um band west of the cluster free of
cells with a placement blockage, so that the datapath is placed below the
channels' south mouths. Zero-capacity overflow fell by two thirds. The
remaining crossings were the port nets of the east pins that stood beside the
cluster (``fill_data`` alone 5,299 gcells), and the read data and fill word.

Thirty congestion iterations on G8 in place of five took 86 minutes in place
of 5 and removed only 4 % of the overflow, so the flow keeps five.

====  =========================================  ========  ======  ======  ==========
Run   Floorplan                                  Overflow  M2      M4      At zero
                                                                           capacity
====  =========================================  ========  ======  ======  ==========
R3    Cluster at 0.78 of the width (P3)          63,442    34,130  28,472  about 71 %
G7    North-east corner, 16.2 um strip           116,025   54,173  50,132  49,290
G8    G7 with the keep-out                       39,352    24,657  14,015  17,148
G8    the same, 30 iterations                    37,866    21,506  13,987  not read
P8    G8, east pins under the cluster, 8.1 um    29,669    17,048  12,174  13,939
      strip, timing-driven placement
====  =========================================  ========  ======  ======  ==========

The zero-capacity column counts the gcells listed in the congestion report.
R3 was routed after the clock tree, the others on placed databases without
it.

3 Run P8
--------

Run P8 (commits ``470c433`` to ``c21f098``) puts the east edge's miss, fill
and configuration pins directly above the horizontal neighbour's, at every
other M4 track, so that only their highest 13 um stand beside the cluster,
and narrows the strip to 8.1 um. Two legalization faults had to be mended on
the way: repair buffers put on long wires inside the keep-out found no site
within 27 um (the limit is now 60 um across and 90 um up or down), and the
placement check counted the 2,683 taps inside the keep-out as off the rows.
P8 and the runs that continue it were made with those taps removed, which
leaves the rows in the keep-out untapped: signoff's early check of CI's
placement then failed (11.5 % of the rows more than 30 um from a tap). The
floorplan now cuts the rows back to the keep-out's west edge before the taps
are placed (commit ``f7b2a1f``), which passes that check and the floorplan
check (40 of 40) on a placement without timing, but P8 has not been rebuilt
with it.

Placed timing at the slow corner got worse, as shown below, because the SRAM
pins now stand up to 84 um up the channels from the logic that drives them.

=====  ==========  =========  ========  ==========================================
Run    WNS (ps)    TNS (ns)   Failing   Worst endpoint
=====  ==========  =========  ========  ==========================================
P6     -93.5       -154.0     3,378     admission ``mask_q``, ``same_q``
P8     -173.4      -336.7     3,728     ``u_way0_tag.u_macro/ce_in``
=====  ==========  =========  ========  ==========================================

Global routing of the placed P8 left 29,669 units of overflow, 13,939 of them
at zero capacity. Most of it lies in the column under and beside the data
channel (x 140 to 160 um), at every height, where 256 read-data bits, the
fill word and the address descend from the channel. The zero-capacity part is
now the data SRAMs' own read data (2,351 gcells) and fill word (948), which
cross the way 0 column to cells west of it.

4 Clock tree and global route of P8
-----------------------------------

Excerpts of the reports of runs P8 to D8 are in ``runs/route_slice_p8.txt``,
and of the top's runs P9 to D9 in ``runs/route_top_p9.txt``.

Run C8 built the slice's tree on P8 (``make cts-slice``), with the arrivals
below (``reports/4_cts_clock.txt``).

=======  ==========  ======  =========  =========  =========  =========
Arrival  Sinks       Count   Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
=======  ==========  ======  =========  =========  =========  =========
late     flip-flops  11,065  405.3      438.4      458.8      53.6
late     SRAM pins   6       492.7      557.5      609.6      116.9
early    flip-flops  11,065  222.7      235.2      248.7      26.0
early    SRAM pins   6       279.2      334.3      379.0      99.8
=======  ==========  ======  =========  =========  =========  =========

The SRAM clock pins now stand up to 96 um from the nearest register leaf,
because the keep-out holds the flip-flops away from the cluster, so they
arrive 120 to 170 ps after the flip-flops. Their read paths lose that time,
and setup after the tree read -343.2 ps at the slow corner (TNS -516.4 ns),
the worst endpoint being a clock gate's enable in the window. Hold repair
added about 3,300 buffers, most on SRAM data and address inputs, and left
-8.8 ps at the fast corner on two endpoints.

Global routing after the tree (run R8) ended with 39,604 units of overflow
(M2 24,390, M4 14,710), against 29,669 before the tree: the tree, the hold
buffers and the repair add about 9,000 cells. On its parasitics setup read
-457.6 ps and hold -83.7 ps, the latter on SRAM address inputs. Hold repair
on these parasitics took over 30 s an iteration and was stopped after 10
minutes, so the flow now leaves it to an ECO stage on the routed database.

5 Detailed route of R8
----------------------

Run D8 started detailed routing from R8's guides (10 threads). Its first
pass took 24 minutes and left 136,355 violations, shown below by kind and
layer (``logs/5_route.console``). M1 carries no signal wire, because the
signal layers are M2 to M5.

==============  ======  ======  ======  ======  ======  ======  ======
Kind            M2      V2      M3      V3      M4      V4      M5
==============  ======  ======  ======  ======  ======  ======  ======
Short           11,237  307     7,691   641     14,647  1,681   3,596
EOL keep-out    22,485  0       6,487   0       16,345  0       7,937
Metal spacing   2,078   0       3,457   0       3,961   0       661
EOL             4,720   0       1,126   0       835     0       500
Cut spacing     0       0       0       4,513   0       9,254   0
Recheck         5,338   0       4,624   0       1,788   0       234
==============  ======  ======  ======  ======  ======  ======  ======

The second pass stood at 110,532 after 40 % of its work and 13 minutes, and a
full three-pass run would have taken about 80 minutes, so the flow now stops
detailed routing after its first pass until the floorplan routes. The top's
first pass (run D9, 4 threads) stood at 12,815 violations after 30 % of its
work in 13 minutes, and 34,749 at the end of it (38 minutes), most of them
shorts and end-of-line keep-outs on M4 to M7 along the spine.

6 What follows
--------------

The slice does not route at this density on M2 to M5. The keep-out raises
the density of the rest of the core: cells fill about 54 % of the rows left
to them after the tree, against 46 % for the whole core. The next runs
should judge, at global route and in this order: a lower placement density
target with routability-driven global placement, the keep-out narrowed to the
channels and the strip, SRAM clock leaves placed at the channel mouths (the
late SRAM clocks cost about 150 ps of setup and hundreds of hold buffers),
and M1 as a signal layer in detailed routing.
