==========================
ROOIBOS-DFU specification
==========================

1 Design
========

ROOIBOS-DFU is the texture descriptor fetch unit of one texture processor. The
GPU carries 96 of them. Sixteen texture-addresser lanes each present a 32-bit
bindless handle with an image/sampler bit, and each gets back a 160-bit
unpacked descriptor, built from the 128-bit image or 64-bit sampler format held
in memory. The unit is built in ASAP7 at 1.064 GHz and signed off at two
levels.

The unit is four identical hard partitions (``dfu_slice``) placed 2x2 around a
top-level spine (``dfu_top``). Each slice holds one cache bank and four lanes.
The top holds the L2 miss and fill path, the fill staging memories, the
AXI4-Lite configuration port and the two-stage texel bus pipeline, and it wires
each slice's requests, broadcasts and credits to the other three. Bank b,
slice b and lanes 4b to 4b+3 belong together. Ports, formats and registers are
specified in the interface specification.

The four slices are listed below.

=====  ==============  ============  ===========  ========  =========
Index  Instance        Position      Orientation  Lanes     Lane edge
=====  ==============  ============  ===========  ========  =========
0      ``u_slice_nw``  north-west    R0           0 to 3    west
1      ``u_slice_sw``  south-west    MX           4 to 7    west
2      ``u_slice_ne``  north-east    MY           8 to 11   east
3      ``u_slice_se``  south-east    R180         12 to 15  east
=====  ==============  ============  ===========  ========  =========

The fixed names used by the constraints, scripts and sign-off are listed below.

=============================  ================================================
Item                           Name
=============================  ================================================
Top module and level           ``dfu_top``
Partition module and level     ``dfu_slice``
Core clock                     ``clk``, 940 ps
Configuration clock            ``cfg_clk``, 1,880 ps, generated inside
                               ``dfu_top``
Modes                          ``func`` and ``shift``
Resets                         ``rst_n`` (core), ``cfg_rst_n`` (configuration)
Parameters                     ``WINDOW_DEPTH`` (W), ``RETURN_SLOTS`` (R),
                               ``CREDITS`` (C)
Revision B configurations      ``dfu_slice_revb``, ``dfu_top_revb``
=============================  ================================================

2 Request pipeline
==================

A request passes through the units in the order shown below. Edges are counted
from the edge that completes the lane handshake, for a hit without contention.

=====  ====================  ======================================  ============
Edge   Unit                  Action                                  Slice
=====  ====================  ======================================  ============
0      Lane intake           Handshake, handle registered            Lane's
1      Lane intake           Bank, set and tag decoded, bound        Lane's
                             checked, return slot and credit taken,
                             request bus registered
2      Landing queue         Request crosses the top and is written  Bank's
                             into its lane's landing queue
3      Window                Landing heads admitted                  Bank's
4      Window                Pick and merge registered, SRAMs        Bank's
                             latch the picked set
5      Bank pipeline         Tag compare, way select, broadcast      Bank's
                             registered
6      Return buffer         Broadcast crosses the top and is        Lane's
                             written into the lane's slot
7      Unpack                Head slot unpacked, descriptor          Lane's
                             registered
8      Port                  Descriptor handshake                    Lane's
=====  ====================  ======================================  ============

The hit latency is 8 cycles against the 9 that the addresser's pipeline
assumes. The first plan had no landing register and a latency of 7. Its
admission step had to take a request from a register in a neighbour slice,
carry it across the top (up to about 350 um between diagonal slices), compare
it with the other 15 landing heads, group the heads into lines and write the
window in one 940 ps cycle. The crossing alone takes about a third of the cycle
at the slow corner (estimate), so one spare cycle is spent on the landing
register and admission reads only registers. The second spare cycle is kept.

3 Request network and credits
=============================

Each lane drives a 34-bit request bus (valid, bank, set, tag and type) from a
register in its own slice, and the top wires it to all four slices. Valid is a
one-cycle pulse per request. Every bank sees every lane's bus and takes the
requests whose bank field equals its index. Inside a slice the lanes are
numbered relative to the slice (r = 4g + k, where group g is 0 for the own
lanes, 1 vertical, 2 horizontal and 3 diagonal, and global lane = r XOR 4s),
so the request inputs reach the bank without a multiplexer. The credit vector
and the broadcast mask are put in global order ahead of their output
registers, so each leaves the slice straight from a register, and the slice's
own lanes read copies of those registers.

Flow control is by credit. A lane holds C credits for each bank, and each bank
keeps a C-entry landing queue for each lane. The bank returns a credit, on a
registered 16-bit vector with one bit per lane, when it admits a request of that
lane from the landing queue into its window. At most one request of each lane
enters a window in one cycle, so one bit per lane is enough and no credit is
lost.

The credit loop sets C, as shown below for a request registered at edge t.

=====  ================================================================
Edge   Step
=====  ================================================================
t      Request bus registered, credit spent
t+1    Request written into the landing queue
t+2    Request admitted, credit registered on the credit vector
t+3    Credit used for a request registered at this edge
=====  ================================================================

A credit spent at edge t can be spent again at edge t+3, so three credits let a
lane send to one bank in every cycle. C is therefore 3, and each landing queue
holds 3 entries. With 2 credits a lane that draws one bank three times running
stalls, and the merged workload falls to about 15.2 handles per cycle
(estimate). Any further register in this loop raises C in the same change.

A lane's ``lane_req_ready`` depends only on registered state: a free return
slot, room in its 2-entry intake queue, tags ready and no reset. The intake
queue absorbs a credit stall without a combinational path from the credit
vector to the port.

4 Window, pick and merge
========================

4.1 Entries and admission
-------------------------

Each bank has a request window of W entries, 24 as planned. An entry holds one
line (type, set and tag), a 16-bit lane mask and a state: queued, in flight,
waiting for a fill, or parked. Two relations between entries, older-than and
same-line, are kept as bit matrices and written at admission, so the pick loop
contains no tag compare.

Each cycle up to four lines are admitted from the landing heads. The oldest
landing head opens an entry and every other landing head for the same line
joins it in the same cycle. Sixteen requests for one line therefore enter one
entry in one cycle, however the lanes are split between the banks. A landing
head joins only an entry opened at the same edge. A request for a line that
already has an entry opens a new one, and its same-line row is written by
comparing its line with every valid entry. A new entry is younger than every
entry already in the window. The window is interleaved into four groups (entry
e in group e mod 4), and each line opened at one edge takes a free entry in a
different group, the oldest line in the lowest such group. An edge therefore
opens as many lines as there are groups with a free entry, at most four. The
order among landing heads that reached their queue heads in the same cycle is
free. Only entries that are free before an edge are allocated at it, so an
entry freed at an edge can be reused from the next. At most one request of each
lane is admitted at an edge, and its credit bit is set at the same edge.

Each bank also keeps, for each lane, a 4-deep queue of the indices of the
entries that hold that lane's requests, in arrival order. Its head is the
lane's oldest request in the bank. A lane whose queue is full is not admitted,
and its landing queue and credits hold it back.

4.2 Pick and merge
------------------

Each cycle the pick selects the oldest eligible entry and merges every eligible
entry for the same line. An entry is eligible if it is queued, or if it is
parked and holds the first occupied slot of one of its lanes' queues. That slot
moves only when a lookup result is known, one edge after the pick, so a parked
entry behind a delivered one of the same lane becomes eligible two edges after
that pick. The
lanes of the merged entries that are at their queue heads are delivered, and
the broadcast mask carries one bit for each of them. The other lanes of a
merged entry are looked up but not delivered.

For a pick registered at edge e, the entry and queue updates are as follows.

* The picked entries are in flight from e and are not eligible meanwhile.
* The head of each delivered lane advances at e. Its queue slot stays occupied
  until the lookup result is known at e+1, and the admission test counts it as
  occupied, so a restore always finds its slot.
* On a hit at e+1, each delivered lane's bit is cleared in the one entry that
  was at that lane's head. A merged pick can hold two entries of one lane for
  the same line, and the younger one keeps its bit. A picked entry whose mask
  is then empty is freed, and every other picked entry is parked.
* On a miss at e+1, every picked entry waits for its fill with all its lane
  bits kept, and the head of each delivered lane moves back to the missed
  entry.

A bank therefore delivers each lane's requests in the order in which they
entered its window, and never two for one lane in one cycle. A lane may still
have several misses outstanding in one bank.

The loop from the window state through the pick and merge to the next state
closes in one cycle at the slow corner with a fan-out to W entries. It is the
first path timed after synthesis. The pick enable enters the loop at one named
signal (``pick_enable``), where the first ECO adds its stall term.

5 Lookup, misses and fills
==========================

5.1 Bank cycle
--------------

All six SRAMs of a bank share one address, so a bank cycle is a lookup, a fill
write or a step of a tag sweep. At each edge e outside a sweep the bank
registers one operation into its lookup stage, chosen as shown below.

==========  ========================  ========================================
Operation   SRAMs at e                Condition in the cycle before e
==========  ========================  ========================================
Pick        Read of the picked set    At least one entry is eligible
Fill write  Write of tag and data     No entry is eligible and the fill
            into the replaced way     register is full
None        Idle                      Otherwise
==========  ========================  ========================================

The lookup stage compares the tags in the cycle after e, and the broadcast
register is loaded at e+1. A lookup reads the set in both image ways and the
sampler way and selects the data. The image store is two-way set associative
and the sampler store direct mapped. A hit updates the set's replacement bit,
which is held in flip-flops (256 per bank) and points at the least recently
used image way. The update is held for one edge in a pending register (valid,
set and way) and written at the next edge, and a fill reads the bits with the
pending update merged in. The rule of section 5.3 is therefore unchanged,
while the tag compare drives three flip-flops instead of the 256 bits.

5.2 Misses and the cancel
-------------------------

A lookup that misses sends one miss, for its oldest picked entry, unless an
entry of its line was already waiting before the edge. That entry is the miss
requester. Its index goes to the top as ``miss_entry`` and returns in
``l2_req_id`` and ``fill_entry``. The requester stays waiting until the fill
that names it is written, so a window index is never reused while its miss is
outstanding, and every waiting entry has a waiting requester of its line.

Because a lane's queue advances at the pick, before the tag compare, a
delivered lookup that misses must be cancelled. The operation registered at
e+1, a pick or a fill write, drops from its delivery mask every lane in the
delivery mask of a lookup that misses at e+1. Those lanes' queues do not
advance, and the entries of that operation keep their bits. The cancelled
request is delivered later, in order. This is the only speculation in the
pipeline, and its late term is an AND of the next delivery mask with the
inverse of the missed lookup's mask.

5.3 Fills
---------

A fill arrives from the top with its window entry and data and is held in a
one-entry fill register. In revision A the fill is written at the first edge
without an eligible pick. A fill write at edge e serves the entries of the
fill's line that were waiting before e, and the line is taken from the entry
named by ``fill_entry``. Each lane at its queue head on a served entry, and not
cancelled, is delivered, its bit is cleared and its queue slot is released at
e. Each served entry then becomes parked, or is freed if its mask is empty. A
fill write cannot miss. If none of the served lanes is at its queue head, the
broadcast mask is empty and the entries are parked.

The fill writes the way named by the set's replacement bit, or the sampler line
of its set, and points the bit at the other way. An image fill enables both
image ways and writes only the named one, so the replacement bit drives the
write enables alone and the other way's read is unused. When a hit and a fill write
update one set's bit at the same edge, the fill's update is kept, which affects
the hit rate only. The broadcast register is loaded at e+1 from a copy of the
fill data held in the lookup stage, so the fill register is free from e and
``fill_ready`` rises in the next cycle. A fill of a line that is already
present cannot occur, because only one miss per line is outstanding.

A lookup that compares its tags in the cycle before e, while the fill write of
its own line is registered at e, hits and takes the fill's data (the fill
bypass). It does not update the replacement bit. The compare is between the
lookup's line and the line of the entry named by the fill register.

Note that in revision A a bank that has an eligible pick in every cycle never
writes its fill. The fill then holds the fill register, and later fills for
that bank wait in the staging. The first ECO lets a fill that has waited 16
cycles take the bank's next cycle ahead of the pick.

5.4 Sweep and broadcast
-----------------------

After a reset, and after a write of 1 to CTRL.INVALIDATE, each bank sweeps its
256 sets, one per cycle, writing invalid tags. Lookups and fill writes wait for
the sweep, and ``lane_req_ready`` is low while it runs.

For the invalidate, the write response and the sweep start together.
``lane_req_ready`` is low from the first edge at which the response can be
taken until the sweep has ended, so a request that a lane presents after the
response always waits for the sweep, and its lookup sees only the new heap. A
request accepted before that edge is not looked up before the sweep starts,
because picks wait for the sweep too, so it also reads the new heap.
CTRL.INVALIDATE reads 1 (INIT_BUSY) until the sweep has ended in every bank.
The cycle timing is given in the interface specification.

A bank broadcast is 144 bits: 128 data bits (a sampler uses the low 64) and a
16-bit lane mask. A zero mask means no broadcast. Each bank drives it from a
register, and the top wires it to all four slices.

6 Return path
=============

Each lane has a return buffer of R slots, 10 as planned. A slot is taken when a
request is accepted and freed when its descriptor is accepted. Each slot
records the bank of its request, or that the request is out of bounds and the
slot already filled. When the broadcast of bank b carries the lane's bit, the
lane writes the data into its oldest slot for bank b that has no data. Such a
slot always exists, and the models check it. Up to
four slots of one lane can be written in one cycle. The head slot, once it has
data, is unpacked into the 160-bit format, and an out-of-bounds slot gives the
null descriptor. The descriptor leaves from a clock-gated register, held until
``lane_desc_ready``.

An out-of-bounds request takes a slot but no credit, and never reaches a bank.
Its slot belongs to no bank, so no broadcast can fill it.

7 Top
=====

Each bank hands its miss to a register of its own in the top, so no
combinational path runs from one slice through the arbiter into another. The
top grants these registers round robin, registers the grant ahead of the
37-bit address sum, and drives ``l2_req_*`` from a register. It forms the
40-bit line address from the heap base registers. A miss taken from a bank at
edge m reaches ``l2_req_valid`` in cycle m+3 at the earliest, and one bank can
hand over a miss at most every second cycle. The slices leave reset one cycle
after the top, so the top takes no miss while either is in reset. A miss that
a bank offered before a reset is never issued after it. An image
descriptor is one 16-byte line and a sampler descriptor is half a line.
``l2_req_id`` carries the bank, the window entry and the half, and the fill
returns it.

The top counts the L2 requests outstanding. The handshakes are registered
before they reach the counter, so the count follows them two cycles late. Only
``l2_rst_n``, the reset of the L2 path, clears this counter. The SoC asserts
it whenever the L2 that serves the block is reset, and at power-on, so the
count is zero exactly when the L2 owes no fill. After a core or configuration
reset, alone or overlapping, fills are taken and dropped until the count
reaches zero, and no new miss is issued before then, so a stale fill can never
be taken for a new request however close two resets are. Clearing the count
whenever ``rst_n`` and ``cfg_rst_n`` were low together would lose fills that
the L2 still owes, and a stale fill could then return with an identifier
already reused.

Fills are staged in 64 entries held in two ``fakeregfile_64x64`` macros side by
side, with the write port toward L2 and the read port toward the slices. The
8-bit fill identifiers are kept in flip-flops. Each bank takes its fills in
rounds. A round holds every fill staged for the bank when it starts, taken
lowest entry first, and a fill that arrives meanwhile waits for the next round,
so none waits longer than two rounds. A bank is offered a fill only while its
fill register is free, and the entry is freed when the fill is read out. A fill
taken from L2 at edge f can be read out at edge f+3 at the earliest, and the
bank takes it into its fill register at edge f+5 from a one-cycle pulse. The top moves a sampler's half to bits [63:0] before the slice
sees it. ``l2_fill_ready`` is low whenever the staging cannot take a fill, and
depends only on registered state.

The AXI4-Lite slave holds the heap bases and counts, the control register and
the status counters. One reserved word is kept for the staging-overflow bit of
the second ECO, and reads 0 in revision A. The configuration values reach the
slices as ordinary synchronous paths from ``cfg_clk`` registers, and
CTRL.INVALIDATE reaches the banks as a one-cycle pulse in the core domain.

The texel bus is registered twice, stage 1 in the north band and stage 2 in the
east-west channel. The data registers of stage 1 are clock-gated by
``texel_in_valid`` and those of stage 2 by the stage-1 valid. The two valid
registers are not gated and, like the data, not reset, so every beat passes
through a core reset with its two-cycle latency.

8 Resets
========

The three resets are active low and synchronous, and every register has a
synchronous reset or none. The top registers ``rst_n & cfg_rst_n & l2_rst_n`` once and
drives its core logic and the slices from that register. Each slice registers
it once more. For a reset input first sampled low at edge t, the top's core
registers take their reset values at edge t+1 and the slices' at edge t+2. The configuration registers take ``cfg_rst_n`` directly, and the
``cfg_clk`` gate is held open while it is low, so a configuration reset reaches
them at the first ``clk`` edge whichever phase it falls on. The banks report no
sweep state to the top, so the top times the sweep itself for
STATUS.INIT_BUSY. Its timer is loaded with 257 while the top is in reset and
at the edge that raises the invalidate pulse, and it reaches zero in the cycle
in which the banks' tags become ready. Every ready output is low from the first cycle in which the logic
behind it is in reset. A clock gate in front of registers that have a reset
includes its domain's reset in its enable, so the reset reaches them behind a
closed gate. The gates in front of data registers without a reset (texel
stages, return-slot data and descriptor data) leave the reset out, so those
registers hold their values through a reset. Their valid flags are separate
flip-flops that are reset and not gated, apart from the texel valids, which are
neither.

The behaviour of each domain's reset is summarised below.

=====================  ==========================================================
Reset                  Behaviour
=====================  ==========================================================
Core alone             Every core register is cleared except the texel pipeline
                       and the outstanding counter. Every request in flight is
                       dropped. The tags are swept before ``lane_req_ready``
                       rises. Stale fills are dropped. The configuration
                       registers keep their values.
Configuration alone    The configuration registers return to their reset values
                       and the AXI4-Lite ready outputs are held low. Because the
                       heap registers define every cached line and every miss
                       address, the core is flushed as by a core reset.
Core and               Both of the above, in any overlap. The outstanding
configuration          counter keeps counting the fills owed.
L2 path                The core is flushed as by a core reset and the
                       outstanding counter is cleared. The configuration
                       registers keep their values. The L2 owes no fill
                       after its own reset.
=====================  ==========================================================

Software writes the heap registers only while no request is outstanding, then
sets CTRL.INVALIDATE, which flushes the tags. The exact reset timing at the
ports is given in the interface specification.

9 Clocking
==========

``clk`` has a 940 ps period at the slow corner (SS, 0.63 V, 100 C), and hold is
also met at the fast corner. ``cfg_clk`` is ``clk`` through a clock gate
enabled by ``cfg_clken``. The SoC clock controller raises ``cfg_clken`` in every
second core cycle, in the cycle that ends at a rising edge of its AXI clock, so
``cfg_clk`` has a 1,880 ps period and each of its rising edges is an AXI clock
edge. The constraints define ``cfg_clk`` as a clock generated on the gate
output and divided by 2. The gate is also held open while ``cfg_rst_n`` is
low, so ``cfg_clk`` runs at the ``clk`` rate during a configuration reset. The
configuration registers then load constants, so no data path needs the faster
clock. The two clocks are
synchronous and there is no asynchronous clock. In the ``shift`` mode ``clk`` runs at 10 ns.

Clock uncertainty is 30 ps for setup and 8 ps for hold. Timing uses 5 % on-chip
variation, and a 10 % derate on the SRAM macros, which have a typical view only.
The port budgets are listed below as delays against the mean clock arrival at
the registers, each with a minimum of 0 ps for hold.

=========================  ===========  ==========================================
Interface                  Clock        Budget
=========================  ===========  ==========================================
Lane requests              ``clk``      380 ps in and out
Lane descriptors           ``clk``      420 ps in and out
Texel bus in               ``clk``      330 ps
Texel bus out              ``clk``      380 ps
L2 requests and fills      ``clk``      500 ps in and out
AXI4-Lite                  ``cfg_clk``  940 ps of 1,880 ps
Resets, phase, scan        ``clk``      470 ps in ``func``, 3 ns in ``shift``
=========================  ===========  ==========================================

Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads 4 fF.

The ``clk`` pin is on the north edge over the spine. Its trunk runs down the
spine to the die centre, where the four slice clock pins meet, and it feeds the
top's own sinks balanced against the slices' insertion delay. The mean
arrival at the slices' flip-flops, through the top's tree and the slice's
own, must lie within 47 ps (5 % of the period) of the mean arrival at the
top's registers at each corner. The slice tree on the routable floorplan
has 438 ps of mean insertion at the flip-flops at the slow corner and 235 ps
at the fast one (run C8). The cluster's keep-out holds the register leaves
up to 96 um from the SRAM clock pins, so each SRAM clock pin is driven by a
buffer of its own, placed on the nearest row and fed from the net that
feeds the nearest leaf buffer. On the tree of run C8 this brought the SRAM
clocks from 119 ps to 54 ps after the flip-flops at the slow corner.

The top's tree builder balances against the latest clock pin in the
slice's timing view, which is an SRAM pin, and so delayed the top's
registers 179 ps past the slice's flip-flops (run C9). The slice's slow
view therefore also records the mean clock arrival at its flip-flops, and
after the tree is built, buffers are put in front of each slice clock pin
until that pin's arrival plus the mean is within half a buffer delay of
the mean arrival at the top's registers. On the tree of run C9 this took
4 to 9 buffers a slice, and left the four slice clock pins within 2 ps of
each other and the slices' flip-flops 13 ps after the top's registers. On
the routed levels of runs E10 and E11 the slices' flip-flops arrive 12 to
16 ps before the top's registers at the slow corner and 11 to 15 ps after
them at the fast one.

Clock gates (``ICGx1_ASAP7_75t_R`` behind the ``dfu_clock_gate`` wrapper,
test enable ``scan_en``) sit on each bank pipeline, on each lane's return buffer and
delivery registers, on the texel stages and on the configuration clock.

10 Floorplan
============

Each slice is a 3:2 rectangle at 46 % starting utilization, counting standard
cells and macros over the core area. It stands tall, with the lane and spine
edges long (154.2 x 231.1 um). The plan laid it with the long sides north and
south, but the lanes' requests, broadcasts and descriptors run east to west,
on M2 and M4 only, and three floorplans of that outline overflowed global
routing (design review, item R17). The six SRAMs form one cluster in the
slice's north-east corner (north-west view), in four columns whose pin edges
face two datapath channels. The macros block M2 to M4, and M5 runs only north
to south, so no horizontal route can cross the cluster. With the cluster in the
corner, only a 16.2 um strip for the routes of the east edge's northern pins
lies between it and the spine edge, and no other route has to pass it. The
window and pick sit south of the cluster by the spine edge, and the intake,
return buffers and unpack sit along the lane edge. West of the cluster no
rows stand for the cluster's height, except a strip of 4.32 um along the lane
edge for the lane ports' buffers, so the drivers of the SRAMs' address,
enable and write data are placed under the channels' south ends and their
routes enter the channels from the south. The
slices are placed as north-west R0, north-east MY, south-west MX and south-east
R180, so each inner edge faces its neighbour.

The slice's pins are grouped as shown below (north-west view).

==================================================  ==============================
Group                                               Edge
==================================================  ==============================
Lanes, 4 lanes (788 pins)                           West
Own requests, broadcast and credits                 East, lower 46 %
From the horizontal neighbour                       East, lower 46 %
From the vertical neighbour                         South, 19 to 90 %
From the diagonal neighbour                         South, 19 to 90 %
Misses, fills and configuration                     East, 46.5 to 60 %
``clk``                                             South-east corner
==================================================  ==============================

On the east edge each bit of the slice's own buses stands beside the same bit
of the horizontal neighbour's, and on the south edge each bit of the vertical
neighbour's beside the same bit of the diagonal neighbour's. The slices across
the spine are mirror images, so every link to the horizontal neighbour is a
straight M4 wire of 12 um across the spine. Bits run south to north on the
east edge and west to east on the south edge, so a bit that leaves high on the
spine edge arrives near the corner. The links to the other row of slices are
then 134 to 150 um long, and their horizontal legs over the slices spread over
106 um of height. Over the slices M6 is the top's only horizontal layer, and
the global router counts a third of its tracks there, because M5 below is
blocked. With the own buses and the inputs in separate groups near the
corner, those legs shared 44 um of height.

The slice has about 2,250 signal pins, on M4 on the east and west edges and on
M5 on the north and south edges. Slices route on M1 to M5. The top routes on M1
to M7, with its crossing traffic on M6 and M7 over the slices and through the
channels.

The top die is the four slices, a north-south spine and an east-west channel of
at most 12 um each, and a north band. The band holds the L2 and AXI4-Lite
logic, the two staging macros and texel stage 1. A staging macro stands 28 um
tall with its M4 pins on a vertical edge, so the band needs about 34 um for the
macro, its halo and a row of cells. A strip of rows 4.32 um wide on the west and
east edges holds the buffers of the lane ports. The die size follows as shown
below, from the slice outline of run P13 (run table).

==========  ==================================================  ==========
Dimension   Sum                                                 Result
==========  ==================================================  ==========
Width       6.5 (margin and strip) + 154.2 (slice) + 12.0       333.5 um
            (spine) + 154.2 + 6.5
Height      2.2 (margin) + 231.1 + 12.0 (channel) + 231.1       510.8 um
            + 34.0 (band)
==========  ==================================================  ==========

Lane pins sit on the west and east edges beside their slices, and the L2,
AXI4-Lite and scan pins on the north edge. The texel bus has 513 pins in each
direction. At the M7 pitch of 64 nm, 12 um of spine offers 187 tracks, so the
texel pins are spread on M7 in two halves, one over the outer part of each
column of slices, from 102.5 to 136 um from the spine edge. Stage 1 of each
bit stands in the 22 rows at the foot of the north band, and stage 2 in 22 rows
in the middle of the east-west channel, each under the bit's pins, so the bus
crosses the slices straight on M7 and no texel cell stands in the spine. Left
to the placer, the 1,024 texel flops and their inverters spread down the spine,
where they made a quarter of the top's global-route overflow.

Each bit's two long wires, from stage 1 to stage 2 and from stage 2 to its pin,
cross a slice for about 240 um, where no row can take a repeater. They are
driven by ``INVx8`` and kept from repair, because repair would place its
buffers in the spine and bring the wire back over the slice on M6. Such a wire
stays under the slew limit of 320 ps at SS only while it runs straight on M7.
The bands therefore keep 18 um from the lane strips, whose rows leave M3 and M5
free and draw nearby wires off M7. They overlap the last 22 um of the
neighbour links' reach on the channel edges (up to 124.8 um from the spine).

11 Power
========

The slice's grid has rails on M1 only and straps on M5 every 3.6 um, which
are also its supply pins. Rails on M2 as well would take one M2 track in
every row, and on the placement of run P8 they cost 15 % of M2's
global-route capacity. An M1 rail has about 70 ohm/um, so a row end that
lies more than a quarter pitch past the last strap pair gets a pair of its
own just inside it, as the rows cut at the SRAM cluster's keep-out do. The
SRAMs' M4 supply bars join the M5 straps that cross them.

The static IR-drop limit of 3 % of the supply is shared between the levels,
because their drops add. The slice's own grid may drop 1.0 % (7.0 mV of the
0.70 V supply) and the top grid 2.0 % (14.0 mV). The top's mesh is on M8 and
M9 and reaches the slices' M5 straps through via stacks. It is aligned so
that an M9 pair stands over each staging macro and two M8 pairs cross it,
and each staging macro carries four M5 strap pairs of its own, joined up to
M8.

The grid was rebuilt on the placements of runs E10 and E11 with the sign-off
tool's instance powers and supply sources, which reproduced its drops of runs
X10 and X11 exactly. The table below compares the grids before and after this
change on those placements. Sign-off has since judged the new grids on the
routed levels, where the slice drops 0.74 % on VDD and 0.50 % on VSS (run
X31, layout E27) and the top 1.44 % and 1.88 % (run X30, layout E30).

=====  ====  ===================  ===================  =======
Level  Net   Before (mV)          After (mV)           Limit
=====  ====  ===================  ===================  =======
Slice  VDD   17.09 (2.44 %)       4.96 (0.71 %)        7.0 mV
Slice  VSS   16.48 (2.35 %)       3.98 (0.57 %)        7.0 mV
Top    VDD   44.47 (6.35 %)       10.11 (1.44 %)       14.0 mV
Top    VSS   43.77 (6.25 %)       9.19 (1.31 %)        14.0 mV
=====  ====  ===================  ===================  =======

On run P13's placement, the slice's denser straps raised global-route
overflow from 1,978 to 2,023 (routed before the clock tree), every unit but
one in the gcells over the SRAM cluster. SLVT cells are at most 28 % of the
cells of each level.

The macro power, which is an estimate, is listed below.

=====================  ==========  =========  =====  ===========
Macro                  Each (mW)   Per slice  Top    Total (mW)
=====================  ==========  =========  =====  ===========
``fakeram_256x128``    3.0         2          0      24.0
``fakeram_256x64``     1.8         1          0      7.2
``fakeram7_256x32``    1.2         3          0      14.4
``fakeregfile_64x64``  1.0         0          2      2.0
Sum                                11.4       2.0    47.6
=====================  ==========  =========  =====  ===========

The standard-cell power comes from the activity of the testbench's workload
run and is not yet measured.

12 Scan
=======

Scan is full and multiplexed, with 8 chains in each slice and 6 at the top, 38
at the top ports. Each flip-flop has a synchronous reset because the kit's scan
flip-flops have no asynchronous one. Chains are stitched by location after
synthesis and balanced to within one flip-flop on each level. Each chain
starts and ends at the edge that holds its level's scan ports, and no chain
ends on a flip-flop that takes an untimed port straight into its D. The first
synthesis has 10,755 flip-flops in a slice, so a slice chain holds about 1,345
and shifts in about 13.5 us at 100 MHz.

13 Sizes and margins
====================

13.1 Queues and buffers
-----------------------

The main sizes and their margins are listed below.

===============================  =====  ==============================================  ==========
Item                             Value  Derivation                                      Margin
===============================  =====  ==============================================  ==========
Credits per lane and bank (C)    3      Credit loop of 3 cycles (section 3)             None
Landing queue per lane and bank  3      One entry per credit                            None
Hit latency                      8      Section 2                                       1 cycle
Return slots per lane (R)        10     A slot lives from the request handshake to the  1 slot
                                        descriptor handshake. Since ready reads
                                        registered state, a lane that takes a request
                                        in every cycle needs the latency plus one
                                        slot, 10 at the 9-cycle limit.
Lane entry queue                 4      Bounds a lane's requests in one bank
Window depth (W)                 24     Section 13.2                                    16 to 32
Fill staging                     64     Against 96 outstanding misses (4 banks of 24    32 below
                                        entries). The backpressure of l2_fill_ready     the peak
                                        covers the rest.
===============================  =====  ==============================================  ==========

13.2 Window depth
-----------------

The window depth moves the slice's size most. A lane holds at most 4 entries
of a bank (its entry queue, section 4.1), so the waiting misses of six lanes
can fill a bank's 24 entries, and other lanes' requests to that bank, hits
among them, then wait for a fill. Below 16 entries, four lanes' misses would
be enough for that. Above 32, the entry index no longer fits the 5 bits that it
has in ``l2_req_id``, and the pick loop's fan-out grows past what one cycle can
close. The plan takes 24, and the accepted range is 16 to 32. A multiple of 4 keeps the four entry groups of
section 4.1 equal. W is set after the first synthesis to bring the
slice nearest its planned size. If the slice is still off with W at a bound,
the planned size is corrected here and the floorplan is sized from the measured
area. The function is kept.

13.3 Cells and area
-------------------

The requirements estimate 26,000 cells per slice and 14,000 at the top. A
bottom-up count of the slice with W = 24 and C = 3, shown below, comes to about
32,700 cells and 6,360 um2. A return slot keeps 120 bits of its line, because
an image descriptor ignores bits [127:120] and a sampler uses [63:0]. All
figures in the table are estimates.

===================================================  ========  ==========
Part                                                 Cells     Area (um2)
===================================================  ========  ==========
Return-slot data, 4 lanes x 10 slots x 120 bits      4,800     1,400
Landing queues, 16 lanes x 3 entries x 31 bits       1,500     440
Window entries and matrices                          1,800     520
Descriptor, intake, lane-queue and other flip-flops  2,200     640
Four-way write selection of the return slots         9,400     1,410
Head reads, admission compares, pick and unpack      13,000    1,950
Sum                                                  32,700    6,360
===================================================  ========  ==========

Flip-flops are counted at 0.29 um2 (``DFFHQNx1``) and other cells at an average
of 0.15 um2. The plan's count of 33,000 cells and 6,500 um2 had 2 credits,
1,000 landing-queue flip-flops and 128-bit slots. The third credit adds about
500 flip-flops, and the narrower slots save about 320 flip-flops and 600
selection cells. Replacing each flip-flop with a scan flip-flop (0.36 um2) adds
about 770 um2 more, which the floorplan takes from the measured area after the
swap.

With about 6,500 um2 of cells and 4,565 um2 of macros, 46 % utilization gives
a core of about 24,100 um2, near 190 x 127 um at 3:2. Four such slices and a
top of 14,000 cells make about 145,000 cells against the requirements' 118,000
(estimate).

13.4 First synthesis
--------------------

The first synthesis of the complete slice (``make synth-slice``, SS corner,
W = 24), counted at the floorplan after the swap to scan flip-flops, is
compared with the estimate below. The cells exclude macros and tap cells. The
top die is derived from the slice outline as in section 10.

=====================  ==========  ===============
Figure                 Estimate    First synthesis
=====================  ==========  ===============
Cells                  32,700      73,513
Flip-flops             10,500      10,755
Cell area (um2)        6,360       10,761
Slice outline (um)     190 x 127   223.8 x 149.0
Top die (um), derived  392 x 300   460 x 344
=====================  ==========  ===============

The flip-flop count matches the estimate, but the logic between the flip-flops
is almost three times the estimate, so the slice is above both the planned
26,000 cells and the sign-off ceiling of 52,000. The floorplan is sized from
the measured area at 46 % utilization. W has not yet been moved within its
range, and the planned size stays open until it has been.

After the timing changes of the window, admission and intake, and with the
synthesis delay target at 700 ps, the slice comes to 78,202 cells with
11,065 flip-flops and 11,695 um2 at the floorplan (run S6 of the run table),
and the outline to 233.3 x 155.5 um at 45.3 % starting utilization. The
signoff size check counts 71,352 cells without buffers and ties on the
netlist of run S6.

The frozen RTL (section 15) synthesizes to 83,758 cells with 11,075
flip-flops and 11,743 um2 at the floorplan (run P13). The slice outline is
154.2 x 231.1 um, standing tall as section 10 gives, at 46.3 % starting
utilization.

14 Protocol models
==================

14.1 Coverage
-------------

The window, fill and return-slot protocol was model-checked in Murphi before
its RTL was written. Two models run under ``make model`` outside CI, and
``make -C model faults`` puts each fault of section 14.2 back into a copy of
its model and requires the checker to find it. The message model covers
requests, credits, misses, staging, fills and broadcasts between lanes, banks
and L2. The bank model covers one bank cycle by cycle, with its window entries,
older-than and same-line relations, lane queues, tags, replacement bits, fill
register, cancel and bypass. Both check the data of every descriptor, per-lane
order, request conservation and freedom from hangs. The message model also
checks that credits are conserved and that an idle lane holds all of them.

The sizes and results are listed below, from runs of the models of commit
753ac50 with 2 verifier threads.

=======  ==============================================  ========  =======  =========================
Model    Size                                            States    Time     Result
=======  ==============================================  ========  =======  =========================
Message  2 lanes, 2 banks, 3-entry windows, lane queues  815,501   61 s     No error, liveness proved
         2 deep, 1 credit per lane and bank, 2 return
         slots per lane, 2 staging entries, 2 lines per
         bank
Bank     1 bank, 2 lanes, 3-entry window, lane queues 3  641,770   109 s    No error, every state
         deep, 1 set of 2 ways, 4 lines in that set,                        drains within 40 edges
         lane 0 with 3 slots and any line, lane 1 with
         1 slot and 2 of the lines
=======  ==============================================  ========  =======  =========================

``make model`` takes about 3.5 minutes in all, compilation included. The
liveness check of rumur did not finish for the bank model, so that model runs
each state forward with no new requests and every fill returned at once, and
requires every request to be answered within 40 edges.

14.2 Findings
-------------

The faults put back and what the checker reports are listed below. Each
counterexample is a directed case in the testbench's ``+test=directed`` run.

==========================================  =======  ==========================  ==================================
Fault put back                              Model    Found as                    Directed case
==========================================  =======  ==========================  ==================================
Cancel applies to the next pick only (R10)  Bank     Descriptors out of order    bank_fill_after_cancelled_pick
No fill bypass                              Bank     Hang                        bank_lookup_races_fill
Out-of-bounds request takes a credit (R3)   Message  Credit never returned       lane_out_of_bounds_between
==========================================  =======  ==========================  ==================================

The swap of finding R10 needs one lane with three requests in the bank and
four lines in one set, and the bank model was enlarged to four lines to reach
it. Lane 0 asks for A, C, A and D and lane 1 for B, all in set 0. The fill of
A serves lane 0, and its second A hits and is parked behind the waiting C. The
fill of C then evicts A, and lane 0's head becomes the parked A entry. That
lookup misses, and in the next cycle the fill of D finds lane 0 at the D entry
and would deliver D ahead of A. The cancel of section 5.2 removes lane 0 from
that fill broadcast. A testbench case with only three tags in one set cannot
reach the swap.

The fill bypass of section 5.3 is required. Without it, a lookup that read the
SRAMs before the fill write of its own line misses and sends no miss, because
the entries that the fill serves still count as waiting. Those entries are then
parked by the fill, and the lookup's entries wait with no miss outstanding and
hang. Serving the missed lookup's entries in the fill write itself also passes,
but it puts the compare result into the entry update of the same cycle, so the
bypass is kept.

The bank model follows the RTL in two rules of the window and the tags. A
parked entry is eligible only while it is in the first slot of a lane queue.
That slot moves at the lookup result, not at the pick, so a parked entry that
a lane's advanced head has reached is picked one edge later. The testbench's
directed case parked_entry_picked_two_edges_after checks that edge. The case
parked_after_hit_and_fill checks it where a hit and a fill write release two
slots of one lane at one edge. The case fill_beside_missed_lookup checks that
a fill write at the edge of another lane's missed lookup still moves its own
lane's slot. The case reopened_line_every_group checks the same-line relation of
a line reopened beside its waiting entry, for every entry and window group. A fill
write takes its way from the replacement bit as it stood before the edge, so
the line that hits at the same edge can be the one that the fill evicts. In the
message model the landing heads of both lanes for one line can also open one
entry together.

With the rules of sections 4 and 5 neither model finds an error at its size.

14.3 What the models leave out
------------------------------

The models were cut down to finish within five minutes. Left out are:

* samplers, the second set of the bank model, and sets and ways in the message
  model, where any cached line may be evicted at any moment;
* resets, the tag sweep and invalidation, so findings R4 and R5 are covered by
  the testbench only;
* the credit counters in the bank model, so the lost credit of finding R1 is
  not checked cycle by cycle;
* a full lane queue, descriptor back-pressure, and the order between landing
  heads and between banks at the top;
* starvation of a fill in revision A (section 5.3), which the drain check hides
  by stopping new requests;
* the full sizes of 24 entries, 16 lanes, 4 banks and 64 staging entries.

15 Revisions
============

The RTL of revision A is frozen at commit 3b9d213. Its one change from the
first freeze (0095708) makes STATUS.INIT_BUSY and the slice's ``fill_ready``
follow a reset from its first cycle, for two failing reset cases of the bench.
Every later change to it needs a reason from a report, a review finding or a
failing test. The outlines
measured at the freeze are listed below.

=====================  ====================  ====================  ===========  ==========
Level                  Die (um)              Core (um)             Utilization  Run
=====================  ====================  ====================  ===========  ==========
``dfu_slice``          154.224 x 231.120     153.144 x 230.040     46.3 %       P13
``dfu_top``            333.504 x 510.840     332.424 x 509.760     n/a          F14
=====================  ====================  ====================  ===========  ==========

Revision A is the design above. Revision B adds two ECOs on the routed
database of revision A, each with at most 200 cells added or moved per level.
The first adds, in each slice, a 5-bit wait counter on the fill register and a
stall term at ``pick_enable`` that lets a fill held 16 cycles take the bank's
next cycle. The second adds at the top a sticky bit in STAGING_OVERFLOW, set
when ``l2_fill_valid`` is high while the staging is full and cleared by writing
1. The fill register, the counter site and the pick logic are placed together
with room for about 40 cells.
