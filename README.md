# ROOIBOS-DFU

ROOIBOS-DFU is the texture descriptor fetch unit of one GPU texture processor.
Sixteen texture-addresser lanes present 32-bit bindless handles and each gets
back a 160-bit unpacked image or sampler descriptor. Four identical hard
partitions (`dfu_slice`), each holding one cache bank and four lanes, sit 2x2
around a top-level spine (`dfu_top`) that holds the L2 miss and fill path, the
fill staging memories, the AXI4-Lite configuration port and a two-stage texel
bus pipeline. The design is built in ASAP7 at 940 ps (1.064 GHz) at the slow
corner.

![Routed top](runs/route_top_e53.png)

The picture is the routed top of run E53 (run table in `runs/`): four
slices around the spine and channel, the north band with the staging
macros, the texel bus in two columns over the outer part of each column
of slices, and the links between slices, which run over the slices'
inner halves. The routed slice of run E50 is `runs/route_slice_e50.png`,
standing tall with the SRAM cluster in its north-east corner, and the
placed slice and top are `runs/place_slice_p13.png` and
`runs/place_top_p14.png` (runs P13 and P14). The RTL is frozen at commit
`3b9d213`, whose one change from the first freeze (`0095708`) makes
STATUS.INIT_BUSY and the slice's `fill_ready` follow a reset from its
first cycle.

Every layout figure below comes from the RTL of `0095708`, before that
change, unless it names run E56. The slice has been rebuilt from
`3b9d213` to its GDS and views (E56, `runs/reset_mends.rst`, picture
`runs/route_slice_e56.png`): 37 router violations, setup -196.1 ps at SS
and hold -12.9 ps at FF on the flow's extraction. Sign-off has not judged
it, and the top's layout on it is still to run.

On the earlier RTL, the slice's layout E50 (its ECO stage's route) has
had a whole sign-off run, X51, in which every group passed but routing,
DRC and LVS at its SRAM cluster, slack and slew. The top is built on E50's routed views with
a fixed buffer at both ends of every link between slices (`1264c1e`),
which took the global route's overflow from 33,930 (R46) to 1,711 (R53)
and the links off the worst paths. Its detailed route and the ECO
stage's route left no violation (D53, K53), and sign-off passes the
layout E53 on LVS, routing and the slice's abstract (X52, every group
but DRC). The top's setup, output setup, shift-mode hold, slew, port
skew and IR drop stay open, and its DRC has never been judged. Each open
item has its cause in `signoff/pending`. The design is **not signed
off**. The record of the latest runs is `runs/reset_mends.rst`, and of
those before `runs/link_buffers.rst`, `runs/links_and_whole_runs.rst`,
`runs/texel_columns.rst`, `runs/shared_nets.rst`, `runs/slice_and_top.rst`, `runs/paired_pins.rst`,
`runs/routed_slice.rst` and `runs/tall_slice.rst`.

## Targets and results

The table compares the targets of the requirements with what has been measured
so far. Function figures come from CI on commit `0ab3e64` (RTL `3b9d213`),
layout figures from the runs named, whose commits the run table gives.
Timing figures are estimates: the SRAMs have a typical view only, which
sign-off and the flow derate by 10 %, and the top's figures rest on the
slice's abstract and timing views. None of the worst paths named below
starts or ends at an SRAM; how many of the other failing endpoints do was
not counted. CI (`.ci/run`, with an empty HOME, from a clean clone)
passed on commit `0ab3e64` in 18.2 minutes (1,093 s, against the aim of
20 minutes), and before on `e224c36` and `c6e7317` (1,054 s and 1,069 s),
each time beside other runs; the commits after `0ab3e64` add only the
report excerpts `runs/route_d56_e56.txt` and this line.

| Target | Required | Measured | Run |
|---|---|---|---|
| Merged handles per cycle | >= 16.0 | 16.0 (also 16.0 with 13/1/1/1 and 7/3/3/3 splits) | CI, bench `+test=workload` |
| Distinct handles per cycle | >= 4.0 | 4.0 | CI, bench `+test=workload` |
| Hit latency | <= 9 cycles | 8 cycles | CI, bench `+test=latency` |
| Bench | all pass | 10 of 10 items; `make bench` 7 of 7 runs with the monitors bound into the RTL | CI |
| Gate simulation, equivalence, RTL match | all pass | slice: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E50; top: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E53 | X51, X52 |
| Mutants | 85 % of 30, 70 % of 20 in control | top: 29 of 30 and 20 of 20 on `3b9d213`; slice and top draws passed both bars on `0095708`; the one survivor is equivalent (see below) | CI, X51, X52, X30 |
| Coverage | 90 % lines and branches | 100 % of 673 lines and 100 % of 328 branches (top, all RTL) | CI |
| Cells per slice | about 26,000 (signoff size bar 78,000 without buffers and ties) | 83,758 at the floorplan, 100,423 routed, size check 2 of 2 | S17, E50, X51 |
| Cells at the top | about 14,000 (ceiling 28,000) | 11,147 logic cells at the floorplan and 5,920 link buffers, 28,140 routed, size check 2 of 2 | F53, E53, X52 |
| Slice outline | 3:2 at 46 % starting utilization | 154.224 x 231.120 um (stood tall), 46.3 %, kept in the final layout | E27, `make targets-slice` 4 of 4 |
| Top channels | <= 12 um | 11.976 um, spine and channel | F14, floorplan check 38 of 38 |
| SLVT share per level | <= 28 % | 6.1 % slice, 3.3 % top (final) | E50, E53 |
| Placed setup slack at SS (estimate) | within about 5 % (-47 ps) | slice +0.0 ps; top -39.3 ps on E50's routed views with the link buffers | P38, P53 |
| Global route overflow | 0 | slice 445 over the SRAM cluster (304 in R29); top 1,711 with the link buffers (M6 1,565), against 33,930 with the links buffered by placement and 3,440 unbuffered | R38, R53, R46, R40 |
| Detailed route | 0 violations | slice 57 after the ECO stage's pass 16 (65 in D38), M4 shorts at the SRAM cluster; top 0 after seven passes and 0 after the ECO stage's route | K38, D38, D53, K53 |
| Setup slack at SS (estimate) | >= 0 | slice -120.2 ps, top -243.4 ps at sign-off; flat -426.1 ps on E38 and E41 (not repeated on E50 and E53) | X51, X52, flat timing check on X42 and X43 |
| Hold slack (estimate) | >= 0 | slice -5.8 ps (FF); top passes in the functional mode at every corner and misses by 39.3 ps in the shift mode (FF) at sign-off; flat -164.0 ps (SS) and -139.8 ps (FF) on E38 and E41 | X51, X52, flat timing check |
| Clock arrival, slice flops against top registers (estimate) | within 47 ps | -1.7 to +27.0 ps (slow), +9.3 to +26.4 ps (fast), the south-west slice latest | `make clock-levels` on E27 and E30 |
| Static IR drop | 3 % shared: slice 1 %, top 2 % | slice 0.75 % (VDD) and 0.55 % (VSS) on E50; top 3.66 % and 4.89 % on E53, now with the slices' 57.2 mW each; added 4.41 % and 5.44 % | X51, X52, `checks/ir_levels.py` on their reports |
| DRC, LVS | sign-off | slice: 83 DRC markers (77 V1.S.3) and one LVS short, at the router's leftover shorts; top: LVS passes on E53, DRC not judged (354 windows) | X51, X52 |
| Scan flush, four-state reset | own checks | four-state 12 of 12 on `3b9d213`; scan flush of the slice 16 of 16 on E56 (and E38), of the top 76 of 76 on E41 (38 chains through the slices) | `make checks`, `make scan-flush-slice`, `make scan-flush-top` |

## Status

Closed: the specification and interface documents, the design review table
with both reviews and the floorplan changes R17 to R19, both Murphi protocol models
(`make model`), the complete RTL of both levels, frozen at `3b9d213`, the
self-checking bench with its seven runs, its monitors and the cases of both
reviews, coverage and mutants in CI, the
constraints of both levels in both modes, synthesis, floorplan, placement
within the 5 % target at both levels (+0.0 ps in P38, -39.3 ps in P53), scan
and clock trees of both levels, both levels routed and streamed on the
RTL of `0095708` (E50, E53), the top's detailed route without a violation (D53,
K53), a whole sign-off run of the slice on E50 (X51, which renewed the
slice's figures in `runs/signoff.csv`) with its audit groups passing, every
group of the top but its DRC on E53 (X52), in which LVS, routing and the
slice's abstract pass, both mutant draws, and the project's own checks,
which all run (flat timing fails, see below).

Open:

- Both layouts on the frozen RTL. E50 and E53 predate `3b9d213`. The
  slice is rebuilt from it (E56), with setup at SS 75 ps worse than E50
  on the same path and 37 hold misses at FF, 17 of them on `fill_data`
  inputs, where the ECO stage's hold repair places no buffer although
  setup leaves room. The top must still be built on E56's views, and
  both levels judged by sign-off again. The items below are those of E50
  and E53.
- Revision B (ECO 1 in the slices, ECO 2 at the top, at both levels) is
  not begun.
- Slice timing. Sign-off reads -120.2 ps of setup at SS on E50 (X51, X50),
  from `lane_desc_ready[1]` into the descriptor clock gate's enable
  first, whose gate is clocked 200 ps before the flops' mean; -14.5 ps of
  output setup on own outputs, each driven by a `BUFx2`; hold -5.8 ps at
  FF on 11 return-slot scan inputs; and 22 slew pins (up to 381 ps),
  against -194.4 ps, -18.6 ps and 291 pins on E38 before the ECO stage. Splitting
  the gates by location reached -55.8 ps after the tree (C28) but broke
  the clock slew, and a second split (C31) lost hold and raised overflow;
  neither was committed.
- Slice routing. The ECO stage's route ends with 57 violations at pass 16
  (K38), and sign-off reads 75 routing markers (72 M4 shorts), 15 shorts,
  83 DRC markers and one LVS short at the SRAM cluster (X51). Most sit on
  nets that join pins of two SRAMs and must cross the cluster on M4. A
  buffer at each SRAM's pins on every such net (D35) crowded the rows
  below the cluster and left 1,397 violations, so it was taken out
  (`runs/shared_nets.rst`).
- The slice's link pins. Every own output is driven by a `BUFx2`, and a
  broadcast input loads its link with up to 38 fF of the slice's own wire,
  because its buffer stands up to 142 um inside the slice. The top's link
  buffers serve both, at the cost of 5,920 cells in the spine and channel.
- Top timing (X52 on E53). Setup at SS is -243.4 ps from `cfg_rst_n`
  into the configuration clock gate's enable; then lane inputs into the
  slices (-194.3 ps, the worst through one of the ECO stage's hold
  cells), the
  staging allocation, which `fill_ready` reaches from a southern slice
  590 ps after its clock pin, and the L2 request registers (635 of 9,941
  endpoints). The ECO stage repairs hold at the fast corner alone (the
  configuration clock's latency is wrong in a session with both corners),
  and its 566 cells cost 63 ps of setup at SS (K53). Output setup is
  -131.7 ps on the slices' `scan_out`, whose pins stand at the crossing,
  270 um from the top's scan ports. Hold passes in the functional mode at
  every corner and misses by 39.3 ps in the shift mode on the AXI4-Lite
  address into the configuration registers.
- The top's own scan chains now start and end at their ports on the north
  edge (`486da14`): on global-route parasitics no top chain is among the
  worst paths (R55, -146.6 ps against R53's -161.8 ps). E53 was built before that
  change; E55 is the top with it, routed and repaired to no violation
  (D55, K55), and has not been judged by sign-off.
- Top clocks. 16 of 1,206 port registers are more than 47 ps from the
  mean clock arrival at SS, up to 120 ps at the texel valid registers
  (X52), which placement puts at the far east of the channel and the
  east lane strip.
- Top slew. 492 pins over 320 ps at SS (X52), up to 573 ps: 474 at the
  ends of the M7 texel wires, which cross a slice and are kept from
  repair (230 stage-2 D pins and 244 `texel_out_data` ports; 3.47 kOhm
  and 67 fF on the worst bit), 17 link receivers and the stage-2 gate
  copies' scan enable. The kit's M7 has no legal width between 0.032 and
  0.16 um, so repeater rows beside the slices are the way for the texel
  bus.
- Top IR drop. With each slice's 57.2 mW from X51 the top reads 3.66 % on
  VDD and 4.89 % on VSS at the slices' centres (limit 2 %), and the levels
  add to 4.41 % and 5.44 % against 3 %. The top's earlier 1.43 % and
  1.86 % (X47) counted no slice power, because no slice run had finished.
  The M8 and M9 mesh and its via stacks down to the slices' M5 straps
  need more metal over the slices.
- The top's DRC has never been judged. Sign-off checks it in 354 windows;
  X30's deck part, alone on two cores, took two minutes each and 46.3 GB
  with two at once. It needs a session with the machine given to it.
- Flat timing across the levels (`checks/flat_timing.py`) last ran on E38
  and E41, where it failed with -426.1 ps at SS at a slice's bank register
  through the then unbuffered links; it has not run on E50 and E53, nor
  have the scan flush and the clock arrivals across the levels.
- One mutant of the top's draw survives: an inverted input of the admission's
  lane-mapping multiplexer in slice 3, whose select is the tied slice index.
  Slice 3 never selects that input, so the mutant is equivalent. A Yosys
  miter of the admission module against the mutated copy found no differing
  model with the bank index at 3, and found one at 2. Sign-off's own proof of
  it did not finish in its time limit, so it counts as a survivor. The
  slice's survivors (#10, #18, #19 and #20 of run X10, and #21 of X27 and
  X29) now fail directed cases on hand-mutated copies, and #21 is caught in
  sign-off's own draw (X32).

## Using the repository

The tools are those of the ASAP7 flow on the build machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, rumur and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: signoff's lock, design, bench, mutant and coverage checks of the top, the bench with its monitors bound into the RTL (`make bench`), the slice through global placement with its constraint and floorplan checks, and `signoff --early` on both levels |
| `make bench` | The bench's runs with Verilator and the monitors that bind into the RTL (windows, lane queues, slice readies), which signoff's bench leaves out because it also runs on netlists |
| `make model` | Both Murphi models (outside CI, about 3 minutes) |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of one level |
| `make floorplan-check` | The floorplan and scan targets held against both placed levels |
| `make layout` | Both levels through clock tree, routing and GDS, with the slice's hand-off views |
| `make route-top SLICE_VIEWS=build/dfu_slice/cts_views` | The top on the slice's clock-tree views, while the slice is routed |
| `make route-slice ROUTE_END_ITERATIONS=16` | The slice's detailed route cut at pass 16, as in runs D17, D27 and D29 |
| `make eco-slice`, `make eco-top` | The ECO stage on a routed level: slew, setup and hold repair and a detailed route; the final stage of each level streams its database (`FINAL_INPUT_*` in `flow/flow.mk`) |
| `make signoff` | Both levels to GDS, a whole `signoff run` of the slice and then of the top, and `make checks`; its steps have run one by one (runs E10 to X11), not yet as this one command |
| `make checks`, `make checks-fails` | The project's own checks (four-state reset, scan flush, level targets, slice index tie, flat timing, clock and IR drop across the levels), and each check on its bad input |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the behavioural model of `fakeregfile_64x64` |
| `tb/` | Self-checking top-level bench and its reference model |
| `model/` | Murphi models of the request protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, pins, placement, per-level setup |
| `signoff/` | signoff configurations and limits of both levels |
| `doc/` | Specification, interface, design review |
| `checks/` | The project's own checks |
| `tests/cases/` | Stimulus files written for the bench and the checks |
| `runs/` | Run table, run records, layout pictures |
