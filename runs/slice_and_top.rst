==================================================
Slice with its tie cells, and the top on the slice
==================================================

The slice was routed and streamed again with a tie cell for each load
(commit ``4588353``), and the top was built for the first time on the
routed slice's views, from synthesis to GDS, and judged by sign-off. The
figures come from runs D29, E29, S30 to E30 and the sign-off runs X28 to
X32 and the probe C31 to R31 of the run table.

1 Slice
-------

Run D29 routes the global route of run R29 in detail with 8 threads. P29 to
R29 were made with the flow of ``4588353`` and 3 threads from the global
placement of run G25. Their databases were copied into the build folder
with stamps of the same content, so make started at the detailed route. E29
and the slice's views follow from D29 with 8 threads. The table below
compares the routed runs with E27, which has the single tie-low cell.

=================================  ================  ================
Figure                             P27 to E27        P29 to E29
=================================  ================  ================
Cells placed                       90,433            90,819
Setup after the tree, SS (ps)      -132.4            -132.4
Overflow on global route           396               304
Setup on global-route RC, SS (ps)  -176.0            -148.5
Hold on global-route RC, FF (ps)   -31.7             -24.7
Router violations at the end       47                48
Setup WNS routed, SS (ps)          -215.2            -147.0
Setup TNS routed, SS (ns)          -158.6            -164.1
Hold WNS routed, FF (ps)           -15.3             -12.7
Failing setup / hold endpoints     4,575 / 337       4,929 / 215
Flip-flops mean / skew, SS (ps)    389.7 / 67.7      384.3 / 74.7
Cells                              98,968            99,346
Utilization                        51.4 %            51.5 %
=================================  ================  ================

Detailed route took 116 minutes and the final stage 9 minutes. The
router's counts by pass are listed below with those of D27. D29's log
reports 16 counts and D27's 17, both with the pass limit at 16.

=====  ==========  ==========
Pass   D27         D29
=====  ==========  ==========
0      48,147      47,874
1      10,793      11,110
2      9,604       9,574
3      639         598
4      174         123
5      96          62
6      84          56
7      77          56
8      77          50
9      55          50
10     55          50
11     49          48
12     47          48
13     47          48
14     47          48
15     47          48
16     47          n/a
=====  ==========  ==========

The tie net is gone from the list, but the count did not fall. Of the 48
violations 45 are M4 shorts and 3 are spacing errors, all between x 89 and
137 um and y 147 and 226 um at the SRAM cluster, 24 against an SRAM's
obstruction and 21 against a supply bar. Five nets carry 45 of them, and
each of the five joins pins of two SRAMs:

============  ====================  ==========  ==============================================
Net           Driver                Violations  Loads
============  ====================  ==========  ==============================================
net13235      place13235 (BUFx6f)   13          ``addr_in[5]`` of way 1 data and sampler data
net13232      place13232 (BUFx6f)   10          ``addr_in[0]`` of the same two
net13597      place13597 (BUFx6f)   9           ``addr_in[3]`` of the same two
net29693      wire29695 (BUFx16f)   7           ``wd_in[50]`` of way 0 data and sampler data
net29692      wire29694 (BUFx16f)   6           ``wd_in[46]`` of the same two
============  ====================  ==========  ==============================================

Such a net has to run on M4 from one macro's pin edge to the other's across
the cluster, and the router cannot take it clear of the other macros'
obstructions and the supply bars between them. A buffer for each macro pin,
placed at that pin, would leave every net between one macro and the rows.
That change was not tried.

The worst setup paths of E29 are of three kinds, all present in E27. The
worst (-147.0 ps) runs from a return slot's head pointer through a
placement buffer tree of 25 loads and a chain of six AND gates to a
descriptor register, which is clocked 69 ps before the head register. The
descriptor clock gate's enable follows (-146.0 ps), with the gate clocked at
180 ps against the flops' mean of 384 ps, 88 ps of ICG setup and 178 ps of
slew at ENA. Then come the broadcast inputs, each through two BUFx2 that
drive ten return-slot flops across the slice with 348 ps of slew (-129.3 ps).

2 Top
-----

Runs S30 to E30 build the top with the flow of ``95d5ab1`` (the flow files
of ``4588353``) and 4 threads, on the routed slice of E27. The slice's
views were copied with E27's database into the top's build folder, which
make was told not to rebuild. E27 and E29 share the outline, the pins and
the obstructions, so the layout is the same on E29's views, but the
slice's timing inside the top is E27's. The figures are listed below.

=================================  ================  ===========================================
Figure                             Value             Run and report
=================================  ================  ===========================================
Logic cells after synthesis        11,147            F30, ``2_floorplan_cells.txt``
Setup after placement, SS (ps)     -67.0             P30
Setup after the tree, SS (ps)      -175.0            C30
Hold after the tree, SS / FF (ps)  -205.2 / -334.9   C30
Overflow on global route           19,682            R30 (M6 14,487, M4 2,985, M2 1,481)
Router violations, pass 0          18,737            D30
Setup WNS routed, SS (ps)          -255.8            E30, into ``u_fill_staging.allocated``
Cells / of them flops              25,828 / 2,464    E30
SLVT share                         3.7 %             E30
Utilization, macros included       86.3 %            E30
=================================  ================  ===========================================

The tree stage took 17 minutes, global route 37 minutes (ten congestion
iterations), detailed route 46 minutes for its one pass and the final stage
4 minutes. On sign-off's extraction the slices' flops arrive within -1.7
to +27.0 ps of the mean of the top's registers (748.8 ps) at SS (section
4), while the top's own flops spread by 216 ps in the flow's report.

The overflow is nearly three times that of the placed probe Q31 (7,298). Most of it
is on M6, the only horizontal layer over the slices: the routed picture
(``runs/route_top_e30.png``) shows a band of M6 wires across all four
slices on both sides of the spine, widest at the channel. The texel
probes Q31 to Q34 cut the placed overflow by keeping the texel wires from
repair, but were not committed (``runs/paired_pins.rst``).

The worst setup path starts at the south-west slice's ``fill_ready`` pin,
584.5 ps after the slice's clock pin in the slice's view, and crosses the
spine through three port buffers to the staging allocation registers. The
flow's hold figures at FF (-336.2 ps) are those of the configuration clock
with both corners loaded in one session, which takes the slow latency up to
its gate; sign-off reads -150.6 ps (section 3).

3 Sign-off runs
---------------

Five sign-off runs judged these layouts, each with its own output folder.
X28 ran the groups that wait on the constraint audit (clocks, sdc,
constrained, exceptions, goals, faults, record) on E27 in the checkout of
``95d5ab1``, with 4 cores. X29 ran every other group on E29 with 4 cores.
Its first attempt was stopped by the out-of-memory killer beside the other
runs. In the second, its power session was ended by a SIGTERM sent to it by
mistake from a probe's session beside it, so the power and IR groups were
run again with 2 cores. They pass there (57.0 mW, drops of
0.72 % on VDD and 0.48 % on VSS), and the table gives that verdict. X30 ran the
top's groups on E30 but the decks and the audit groups, with 3 cores, in a
clone beside the checkout, where the lock has nothing to compare. Its deck
part ran alone afterwards and was stopped for memory (section 6). X31 ran
the slice's parasitics, slack, power, IR and electrical groups on E27 in the
top's build folder, so that the checks across the levels read the slice that
the top holds. X32 ran the slice's mutant draw with the new directed case of
section 4.

The verdicts are listed below. Failing items that stay open are in
``signoff/pending`` with their causes.

=============  ==========  ==========  ==========  ===============================================
Check          X28 (E27)   X29 (E29)   X30 (E30)   Failing items
=============  ==========  ==========  ==========  ===============================================
lock           not run     pass        n/a         the top's clone has no lock to compare
design         not run     pass        pass
bench          not run     pass        pass
coverage       not run     pass        pass
mutants        not run     pass        pass        slice survivor 21, caught in X32
gatesim        not run     pass        pass
size           not run     pass        pass
equiv          not run     pass        pass
rtl            not run     pass        pass
structure      not run     pass        pass
crossings      not run     pass        fail        top: stale entry, removed
placement      not run     pass        pass
macros         not run     pass        fail        top: stale pending row
grid           not run     pass        pass
routing        not run     open        open        slice 62 markers; top 2,463 shorts
power          not run     pass        pass
ir             not run     pass        fail        top: stale pending row
drc            not run     open        stopped     slice 77 markers; top out of memory
lvs            not run     open        not run     slice one short
corners        not run     pass        pass
parasitics     not run     pass        pass
slack          not run     open        open        setup and hold at both levels
clocks         fail        not run     not run     X28: stale pending rows
electrical     not run     open        fail        slews; top: two stale rows
sdc            pass        not run     not run
constrained    pass        not run     not run
exceptions     pass        not run     not run
levels         not run     n/a         open        the slice of E27 has no whole run
goals          n/a         n/a         pass
faults         n/a         n/a         n/a
record         fail        fail        fail        figures of X10 and X11
=============  ==========  ==========  ==========  ===============================================

The audit of X28 took 3.5 hours, in two sweeps over the slice's 2,231
ports for each mode, with the router and other runs beside it. Its clocks
group failed only on the two pending rows for port skew and clock slew,
whose items now pass, so those rows are removed. The same holds at the top
for the rows of the slice's abstract, the port buffers, the capacitance
misses and the IR drop (1.44 % on VDD and 1.88 % on VSS against the top's
2 %), now removed. The top's crossings group failed on its one
``[[crossing]]`` entry for the slices' constant descriptor bits, which
matched no crossing once the top's constraints hold those pins at 0. The
entry is removed, and the group passed 2 of 2 items without it on E30.

Both record groups fail, because ``runs/signoff.csv`` still holds the
figures of X10 and X11, and these layouts moved them. They are renewed
with ``--record`` on the next whole run, and until then stand in the
pending list.

4 Own checks and the slice's mutant
-----------------------------------

The checks across the levels ran in the top's build folder on E27 (with
X31's extraction) and E30 (with X30's). Their results are listed below.

==================  ==========  =====================================================
Check               Result      Figures
==================  ==========  =====================================================
``ir-levels``       pass        VDD 2.18 % (slice 0.74 %, top 1.44 %), VSS 2.37 % (0.50 %, 1.88 %), at most 3 %
``clock-levels``    pass        slice flops -1.7 to +27.0 ps from the top's registers' mean at SS (747.0 to 775.8 ps), +9.3 to +26.4 ps at FF; 8 of 8
``flat-timing``     fail        setup -205.4 ps at SS (slice alone -210.0, top alone -255.8) and +50.6 ps at FF; hold -155.8 ps at SS and -150.6 ps at FF, the top's own path; 8,582 drivers without parasitics; 1 of 6
==================  ==========  =====================================================

The first run of ``clock-levels`` stopped in the top's session, because a
cell made by repair (``u_slice_ne_20172``) matched the pattern that picks
the slice instances and has no clock pin. The check now takes only cells
whose master is ``dfu_slice``. The first flat session at the slow corner
was stopped by the out-of-memory killer at 13.8 GB, beside the sign-off
runs, and the check was run again.

The flat sessions leave 8,582 drivers without parasitics and 5,972 with
part of them, as on E10 and E11 (8,193). A session of its own at the slow
corner listed them (``report_parasitic_annotation -report_unannotated``).
None of the 8,582 drives a load: 4,101 are the clock trees' dummy loads,
whose outputs are left open, 4,476 are slice cells whose output nets have
no load in the slice's netlist (1,119 in each slice, 24 of them placement
buffers, the others kept nets of the window), and the rest are the top's
four unread AXI address bits and one placement buffer. They cannot change a
slack, but the check counts them as failures. The 5,972 partly annotated
drivers sit at the slices' pins (the top's port buffers and the slices'
input and output buffers), where the top's parasitics end at the slice's
pin and the slice's begin at its port, and the two are not joined. The
check should count only drivers with loads, and the boundary nets need
their parasitics joined. Neither change was made.

The slice's draw in X27 and X29 left mutant 21 alive, an inverted input of
the next-state term of the window's eligibility bit (``rtl/dfu_window.v``
line 156, entry 5, lane 2), used when a lane's lookup misses at the edge of
a fill write offered to it. Entry 5 then becomes eligible while it is first
in no lane queue. The window monitor of ``tb/run.sh`` caught it, but
sign-off's bench runs without the monitor, and no port check saw the extra
pick. The new directed case ``parked_lines_after_cancelled_offer`` parks
entries of one sampler line behind held misses in eight lanes, and lets
the cancelled fill write evict that line. L2 must then see no request for
the line while the misses ahead of those entries are held. On the RTL the
bench passes. On a copy with the one mutated term, built as sign-off
builds the bench, it fails at cycle 97,267:

.. code-block:: text

   BENCH FAIL cycle 97267: parked_lines_after_cancelled_offer: lane 2, layout 0,
   Q's line requested 1 times while every Q entry waited behind a held miss

The directed run grew from 98,026 to 107,169 cycles. In X32 the slice's
draw caught mutant 21 by ``+test=directed`` and passed both bars, with one
mutant of the control draw judged equivalent by sign-off.

5 Clock gates split with a buffer at each group
-----------------------------------------------

Runs C31 and R31 repeat the tree and the global route on P29's database
with the clock gates split by location, as C28 did, with 4 and 3 threads.
Each gate's flops are cut into groups of at most 30, each group gets a copy
of the gate, and each copy drives a BUFx12 beside it and a second BUFx12 at
the group's centre of gravity. A new step before the tree sizes up every
enable driver with more than 60 ps of slew at SS (six drivers, for example
``g_lane[2].u_return.load`` from INVx1 to INVx4, 148.8 to 56.3 ps). Nine
slot enables are driven by AOI21x1, which has no larger size. The change was
not committed. The figures are compared below with C29 and R29.

=================================  ==============  ==============
Figure                             C29 / R29       C31 / R31
=================================  ==============  ==============
Setup after the tree, SS (ps)      -132.4          -62.5
Setup TNS after the tree (ns)      -57.3           -39.9
Hold after the tree, FF (ps)       +3.2            +4.7
Flop skew, SS late (ps)            59.6            56.2
Largest flop clock slew, SS (ps)   34.3            76.7
Groups over 60 ps clock slew       0 of 47         3 of 195
Hold buffers added                 5,696           6,541
Setup on global-route RC, SS (ps)  -148.5          -132.3
Hold on global-route RC, FF (ps)   -24.7           -40.4
Overflow on global route           304             498
=================================  ==============  ==============

The slot gates now stand 95 to 127 ps before their flops' mean, and the
worst path after the tree is no longer a gate enable but the window's
``g_lane[4].u_queue.third_valid_reg`` (-62.5 ps), launched from the way 0
tag SRAM. The three groups over the clock slew limit belong to the own and
broadcast pipeline gates, whose flops spread over 44 to 61 um by 45 to 55
um, too far for one buffer at the centre. On global route the gain shrinks
to 16 ps, hold loses 15.7 ps at FF and overflow rises from 304 to 498
(169 on M5), which was not located. A cap on a group's diameter was not
tried, nor the typical corner's clock slew, equivalence of the copied
gates, or any route in detail.

6 Not done or not checked
-------------------------

- The top was built on E27's views, not E29's, because E29 was routed while
  the top ran. No whole sign-off run has judged E27 with every group: X27
  was stopped before its audit groups, X28 ran those, and X31 repeated the
  timing and power groups.
- The top's decks (DRC, LVS) were not judged. Their part of X30 ran alone
  with 2 cores and a watchdog on the machine's free memory. The first four
  DRC windows took about two minutes and 7 GB each, then the next two grew
  to 46.3 GB together within two minutes, and the watchdog stopped the run
  there. The top's audit groups (clocks, sdc, constrained, exceptions) were
  not run on E30, since the slice's took 3.5 hours.
- The ECO stage was not run on D29 or D30, so neither level has hold or
  slew repair on routed parasitics, and the top's detailed route stops
  after one pass as committed.
- The fix proposed for the slice's last shorts (a buffer at each SRAM pin
  of a net that joins two SRAMs) was not tried.
- ``runs/signoff.csv`` was not renewed, so both record groups fail.
- The flat check was not changed to skip drivers without loads, and the
  boundary nets' parasitics are not joined.
