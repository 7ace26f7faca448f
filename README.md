# ROOIBOS-DFU

ROOIBOS-DFU is the texture descriptor fetch unit of one GPU texture processor.
Sixteen texture-addresser lanes present 32-bit bindless handles and each gets
back a 160-bit unpacked image or sampler descriptor. Four identical hard
partitions (`dfu_slice`), each holding one cache bank and four lanes, sit 2x2
around a top-level spine (`dfu_top`) that holds the L2 miss and fill path, the
fill staging memories, the AXI4-Lite configuration port and a two-stage texel
bus pipeline. The design is built in ASAP7 at 940 ps (1.064 GHz) at the slow
corner.

![Routed top](runs/route_top_e58.png)

The picture is the routed top of run E58 (run table in `runs/`): four
slices around the spine and channel, the north band with the staging
macros, the texel bus in two columns over the outer part of each column
of slices, and the links between slices, which run over the slices'
inner halves. The routed slice of run E56 is `runs/route_slice_e56.png`,
standing tall with the SRAM cluster in its north-east corner, and the
placed slice and top are `runs/place_slice_p13.png` and
`runs/place_top_p14.png` (runs P13 and P14). The RTL is frozen at commit
`3b9d213`, whose one change from the first freeze (`0095708`) makes
STATUS.INIT_BUSY and the slice's `fill_ready` follow a reset from its
first cycle.

Both levels are built from `3b9d213`: the slice to its GDS and views
(E56), and the top on E56's routed views (E58). Sign-off has judged the
slice whole (X58) and every group of the top but DRC (X60). In X58 every
failing item is on the pending list (verdict OPEN): routing, DRC and LVS
at the SRAM cluster, setup, output setup, hold and slew. In X60 the top
fails LVS on a VDD to VSS short that gives no place and that X52 on the
earlier top did not show, and its setup, output setup, shift-mode hold,
slew, port skew, IR drop and the slice's level stay open. The top's DRC
has never been judged. Each open item has its cause in `signoff/pending`.
The design is **not signed off**.

Since then the slice's ECO stage runs in two rounds (commit `9e7c56f`):
hold repair with 5 ps of margin again and delay cells where it stops,
then a second round on the first round's route with strong drivers on
the nets over the slew limit, buffers at failing clock gate enables and
the wires of the nets left on a supply taken out. On D56 (runs K62 and
K63, flow extraction) hold passes at both corners (+8.6 ps SS, +1.4 ps
FF) and setup TNS falls from -143.1 to -113.1 ns, but the worst setup
path stays at -193.3 ps and the net that joins VDD and VSS at the SRAM
cluster stays. E63 streams K63 (picture `runs/route_slice_e63.png`,
report lines `runs/route_k62_k63.txt`); it has not been judged by
sign-off, and the top has not been built on it, so the figures below are still those of
E56, E58, X58 and X60. The record of the latest runs is
`runs/eco_rounds.rst`, and of those before `runs/reset_mends.rst`, `runs/link_buffers.rst`,
`runs/links_and_whole_runs.rst`, `runs/texel_columns.rst`,
`runs/shared_nets.rst`, `runs/slice_and_top.rst`, `runs/paired_pins.rst`,
`runs/routed_slice.rst` and `runs/tall_slice.rst`.

## Targets and results

The table compares the targets of the requirements with what has been measured
so far. Function figures come from CI on commit `a2bfa98` (RTL `3b9d213`),
layout figures from the runs named, all of the RTL of `3b9d213`, whose
flow commits the run table gives. Timing figures are estimates: the SRAMs
have a typical view only, which sign-off and the flow derate by 10 %, and
the top's figures rest on the slice's abstract and timing views. None of
the worst paths named below starts or ends at an SRAM; how many of the
other failing endpoints do was not counted. CI (`.ci/run`, with an empty
HOME, from a clean clone) passed on commit `b3ccce7` in 15.9 minutes
(956 s, against the aim of 20 minutes), and before on `9e7c56f` (1,361 s,
with the slice's ECO route on 8 threads beside it); the commits after
`b3ccce7` change only records, pictures and this file.

| Target | Required | Measured | Run |
|---|---|---|---|
| Merged handles per cycle | >= 16.0 | 16.0 (also 16.0 with 13/1/1/1 and 7/3/3/3 splits) | CI, bench `+test=workload` |
| Distinct handles per cycle | >= 4.0 | 4.0 | CI, bench `+test=workload` |
| Hit latency | <= 9 cycles | 8 cycles | CI, bench `+test=latency` |
| Bench | all pass | 10 of 10 items; `make bench` 7 of 7 runs with the monitors bound into the RTL | CI |
| Gate simulation, equivalence, RTL match | all pass | slice: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E56; top: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E58 | X58, X60 |
| Mutants | 85 % of 30, 70 % of 20 in control | top: 29 of 30 and 20 of 20 in CI; the slice's and top's draws pass both bars in X58 and X60; the one survivor is equivalent (see below) | CI, X58, X60 |
| Coverage | 90 % lines and branches | 100 % of 673 lines and 100 % of 328 branches (top, all RTL) | CI |
| Cells per slice | about 26,000 (signoff size bar 78,000 without buffers and ties) | 83,421 at the floorplan, 99,345 routed, size check 2 of 2 | F56, E56, X58 |
| Cells at the top | about 14,000 (ceiling 28,000) | 11,122 logic cells in synthesis, 28,176 routed with the link buffers, size check 2 of 2 | X60, E58 |
| Slice outline | 3:2 at 46 % starting utilization | 154.224 x 231.120 um (stood tall), 46.3 %, kept in the final layout | E56, `make targets-slice` 4 of 4 |
| Top channels | <= 12 um | 11.976 um, spine and channel | E58, `make targets-top` 5 of 5 |
| SLVT share per level | <= 28 % | 5.8 % slice, 3.4 % top (final) | E56, E58 |
| Placed setup slack at SS (estimate) | within about 5 % (-47 ps) | slice +0.0 ps; top -71.0 ps on E56's routed views | P56, P58 |
| Global route overflow | 0 | slice 431 over the SRAM cluster; top 1,745 (M6 1,587) | R56, R58 |
| Detailed route | 0 violations | slice 37 after the ECO stage's pass 16 (40 in D56), M4 shorts at the SRAM cluster; top 0 after detailed route and after the ECO stage's route | K56, D56, D58, K58 |
| Setup slack at SS (estimate) | >= 0 | slice -195.2 ps, top -263.9 ps at sign-off; flat -301.8 ps (SS) and -3.4 ps (FF) at lane 1's descriptor gate in the north-west slice | X58, X60, `make flat-timing` |
| Hold slack (estimate) | >= 0 | slice -14.3 ps (FF); top passes in the functional mode at every corner and misses by 35.8 ps in the shift mode (FF) at sign-off; flat +11.0 ps (SS) and -0.9 ps (FF), at a return slot's scan input in the south-east slice | X58, X60, `make flat-timing` |
| Clock arrival, slice flops against top registers (estimate) | within 47 ps | +5.1 to +14.9 ps (slow), +14.7 to +19.1 ps (fast), the eastern slices latest | `make clock-levels` on E56 and E58 |
| Static IR drop | 3 % shared: slice 1 %, top 2 % | slice 0.71 % (VDD) and 0.53 % (VSS); top 3.66 % and 4.88 % with the slices' 57.1 mW each; added 4.37 % and 5.41 % | X58, X60, `make ir-levels` |
| DRC, LVS | sign-off | slice: 83 DRC markers (77 V1.S.3) and one LVS short, at the router's leftover shorts; top: one LVS short, VDD to VSS, DRC not judged (354 windows) | X58, X60 |
| Scan flush, four-state reset | own checks | four-state 12 of 12 on `3b9d213`; scan flush of the slice 16 of 16 on E56, of the top 76 of 76 on E58 (38 chains through the slices) | `make checks`, `make scan-flush-slice`, `make scan-flush-top` |

## Status

Closed: the specification and interface documents, the design review table
with both reviews and the floorplan changes R17 to R19, both Murphi protocol models
(`make model`), the complete RTL of both levels, frozen at `3b9d213`, the
self-checking bench with its seven runs, its monitors and the cases of both
reviews, coverage and mutants in CI, the constraints of both levels in
both modes, synthesis, floorplan, slice placement within the 5 % target
(+0.0 ps in P56), scan and clock trees of both levels, both levels routed
and streamed on the frozen RTL (E56, E58), the top's detailed route
without a violation (D58, K58), a whole sign-off run of the slice on E56
(X58, verdict OPEN) with its audit groups passing, every group of the top
but its DRC on E58 (X60), in which routing, the slice's abstract and the
audit groups pass, both mutant draws, and the project's own checks, which
all run (flat timing and the IR drop across the levels fail, see below).

Open:

- Revision B (ECO 1 in the slices, ECO 2 at the top, at both levels) is
  not begun.
- Slice timing. Sign-off reads -195.2 ps of setup at SS on E56 (X58),
  from `lane_desc_ready[1]` into lane 1's descriptor clock gate enable
  first, whose gate is clocked about 200 ps before the flops' mean (75 ps
  worse than E50 on the same path); -37.2 ps of output setup on own
  outputs, each driven by a `BUFx2`; hold -14.3 ps at FF on 37 endpoints,
  17 of them fill registers on `fill_data`, whose clock leaves stand about
  43 ps after the mean arrival and where the ECO stage's hold repair
  stopped gaining; and 191 slew pins (up to 477 ps) on eight nets of
  placement and wire buffers with 10 to 58 loads, which the ECO stage's
  `repair_design` on global-route parasitics left. Splitting the
  descriptor gates by location reached -55.8 ps after the tree (C28) on
  the earlier RTL but broke the clock slew, and a second split (C31) lost
  hold and raised overflow; neither was committed.
- Slice routing. The ECO stage's route ends with 37 violations at pass 16
  (K56), and sign-off reads 41 routing markers (39 M4 shorts), 11 shorts,
  83 DRC markers and one LVS short at the SRAM cluster (X58). Most sit on
  nets that join pins of two SRAMs and must cross the cluster on M4. A
  buffer at each SRAM's pins on every such net (D35) crowded the rows
  below the cluster and left 1,397 violations, so it was taken out
  (`runs/shared_nets.rst`).
- The slice's link pins. Every own output is driven by a `BUFx2`, and a
  broadcast input loads its link with up to 38 fF of the slice's own wire,
  because its buffer stands up to 142 um inside the slice. The top's link
  buffers serve both, at the cost of some 5,900 cells in the spine and
  channel.
- Top LVS. X60 finds one short, VDD to VSS, with no place given. A trace
  of E56's GDS by its metal and vias finds the slice's VDD and VSS one
  net, joined by `net14666`, which the router leaves on M4 along a VDD
  and a VSS pin of the way 1 data SRAM where it crosses the SRAM
  cluster (`runs/eco_rounds.rst`). K63 leaves the same net there, and the
same trace of E63's GDS finds VDD and VSS joined again. The
  slice routes on M2 to M5 and the SRAMs block M1 to M4, so such nets
  need guides round the cluster or the SRAMs' pins faced to each other.
  Why X52 passed on E53 was not checked.
- Top timing (X60 on E58). Placement reads -71.0 ps at SS (P58), outside
  the 5 % target, against -39.3 ps on E50's views (P53). Setup at SS is -263.9 ps on `lane_desc_ready`
  into the slices, whose views carry the slice's own -195.2 ps path, with
  an 88.6 ps hold cell at the port from the ECO stage; then the staging
  memories' write data from `l2_fill_data` (-168.7 ps), the L2 request
  address and the configuration registers behind `cfg_clk` (551 of 9,941
  endpoints). The ECO stage repairs hold at the fast corner alone (the
  configuration clock's latency is wrong in a session with both corners),
  so its 468 hold buffers are placed without regard to setup at SS.
  Output setup is -106.1 ps on the slices' `scan_out`, whose pins stand
  at the crossing, 270 um from the top's scan ports. Hold passes in the
  functional mode at every corner and misses by 35.8 ps in the shift
  mode on the AXI4-Lite address into the configuration registers.
- Top clocks. 2 of 1,204 port registers are more than 47 ps from the
  mean clock arrival at every corner, up to 141 ps at SS at
  `texel_out_valid_reg` (X60), which placement puts at the far east of
  the channel.
- Top slew. 505 pins over 320 ps at SS (X60), up to 777 ps: 483 at the
  ends of the M7 texel wires, which cross a slice and are kept from
  repair (238 stage-2 D pins and 245 `texel_out_data` ports), 20 link
  receivers and the stage-2 gate copy's scan enable. The kit's M7 has no
  legal width between 0.032 and 0.16 um, so repeater rows beside the
  slices are the way for the texel bus.
- Top IR drop. With each slice's 57.1 mW from X58 the top reads 3.66 % on
  VDD and 4.88 % on VSS at the slices' centres (limit 2 %), and the levels
  add to 4.37 % and 5.41 % against 3 %. The M8 and M9 mesh and its via
  stacks down to the slices' M5 straps need more metal over the slices.
- The top's DRC has never been judged. Sign-off checks it in 354 windows;
  X30's deck part, alone on two cores, took two minutes each and 46.3 GB
  with two at once. It needs a session with the machine given to it.
- Flat timing across the levels (`make flat-timing` on X58's and X60's
  netlists and parasitics) reads -301.8 ps of setup at SS at lane 1's descriptor
  gate enable in the north-west slice, 37.9 ps worse than either level
  alone, and -3.4 ps at FF on the same pin, where both levels alone pass.
  Hold reads -0.9 ps at FF at a return slot's scan input in the
  south-east slice and +11.0 ps at SS. The slice's own hold misses on
  its fill and lane inputs pass there, because the top's paths reach
  them later than the input budgets allow for.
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
| `make eco-slice`, `make eco-top` | The ECO stage on a routed level: slew, setup and hold repair and a detailed route, in two rounds on the slice (stages 5_3 and 5_4); the final stage of each level streams its database (`FINAL_INPUT_*` in `flow/flow.mk`) |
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
