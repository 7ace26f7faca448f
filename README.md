# ROOIBOS-DFU

ROOIBOS-DFU is the texture descriptor fetch unit of one GPU texture processor.
Sixteen texture-addresser lanes present 32-bit bindless handles and each gets
back a 160-bit unpacked image or sampler descriptor. Four identical hard
partitions (`dfu_slice`), each holding one cache bank and four lanes, sit 2x2
around a top-level spine (`dfu_top`) that holds the L2 miss and fill path, the
fill staging memories, the AXI4-Lite configuration port and a two-stage texel
bus pipeline. The design is built in ASAP7 at 940 ps (1.064 GHz) at the slow
corner.

![Routed top](runs/route_top_e67.png)

The picture is the routed top of run E67 (run table in `runs/`): four
slices around the spine and channel, the north band with the staging
macros, the texel bus in two columns over the outer part of each column
of slices, and the links between slices, which run over the slices'
inner halves. The routed slice of run E64 is `runs/route_slice_e64.png`,
standing tall with the SRAM cluster in its north-east corner, and the
placed slice and top are `runs/place_slice_p13.png` and
`runs/place_top_p14.png` (runs P13 and P14). The RTL is frozen at commit
`3b9d213`, whose one change from the first freeze (`0095708`) makes
STATUS.INIT_BUSY and the slice's `fill_ready` follow a reset from its
first cycle.

Both levels are built from `3b9d213`: the slice to its GDS and views
(E64, after three ECO rounds), and the top on E64's routed views (E67).
Sign-off has judged the slice whole (X64) and every group of the top but
DRC (X67). The top's LVS passes again: the VDD to VSS short lay in the
slice, where a net crossed an SRAM on M4 over its supply pins, and the
slice's third ECO round routes every such net down the channels and
under the cluster (`flow/eco_guides.tcl`). The slice's verdict in X64 is
FAIL on a new port skew miss of 0.8 ps and on the pending row of the
short, which matched nothing and has been removed; routing, DRC, setup,
output setup, hold and slew stay open. The top's setup, output setup,
shift-mode hold, slew, port skew, IR drop and the slice's level stay
open, and its DRC has never been judged. Each open item has its cause in
`signoff/pending`. The design is **not signed off**.

The layouts of the first freeze (the slice E50 and the top E53, judged
in X51 and X52) were better than these on several figures: the slice's
worst setup path (-120.2 ps against -188.2 ps), output setup (-14.5
against -16.5 ps) and hold (-5.8 against -6.5 ps), and the top's setup
(-243.4 against -247.8 ps), slew (up to 573 against 619 ps), port skew
(120 against 135 ps) and placed setup (-39.3 against -76.1 ps). Both
levels' worst path is `lane_desc_ready[1]` into lane 1's descriptor
clock gate in the slice, whose routed wires give back what each repair
gains. The record of the latest runs is `runs/eco_round3.rst`, with
their report lines in `runs/route_k64_e64.txt` and
`runs/route_k67_e67.txt`, and of
those before `runs/eco_rounds.rst`, `runs/reset_mends.rst`,
`runs/link_buffers.rst`, `runs/links_and_whole_runs.rst`,
`runs/texel_columns.rst`, `runs/shared_nets.rst`,
`runs/slice_and_top.rst`, `runs/paired_pins.rst`,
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
HOME, from a clean clone) passed on commit `8f2a56e` in 22.4 minutes
(1,346 s, against the aim of 20 minutes), and before on `52d9c98`
(1,659 s, with the top's build on 8 threads beside it); the commits
after `8f2a56e` change only records and this file.

| Target | Required | Measured | Run |
|---|---|---|---|
| Merged handles per cycle | >= 16.0 | 16.0 (also 16.0 with 13/1/1/1 and 7/3/3/3 splits) | CI, bench `+test=workload` |
| Distinct handles per cycle | >= 4.0 | 4.0 | CI, bench `+test=workload` |
| Hit latency | <= 9 cycles | 8 cycles | CI, bench `+test=latency` |
| Bench | all pass | 10 of 10 items; `make bench` 7 of 7 runs with the monitors bound into the RTL | CI |
| Gate simulation, equivalence, RTL match | all pass | slice: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E64; top: gatesim 14 of 14, equiv 6 of 6, rtl 6 of 6 on E67 | X64, X67 |
| Mutants | 85 % of 30, 70 % of 20 in control | top: 29 of 30 and 20 of 20 in CI; the slice's and top's draws pass both bars in X64 and X67; the one survivor is equivalent (see below) | CI, X64, X67 |
| Coverage | 90 % lines and branches | 100 % of 673 lines and 100 % of 328 branches (top, all RTL) | CI |
| Cells per slice | about 26,000 (signoff size bar 78,000 without buffers and ties) | 83,421 at the floorplan, 99,813 routed, size check 2 of 2 | F56, E64, X64 |
| Cells at the top | about 14,000 (ceiling 28,000) | 11,122 logic cells in synthesis, 28,250 routed with the link buffers, size check 2 of 2 | X67, E67 |
| Slice outline | 3:2 at 46 % starting utilization | 154.224 x 231.120 um (stood tall), 46.2 %, kept in the final layout | E64, `make targets-slice` 4 of 4 |
| Top channels | <= 12 um | 11.976 um, spine and channel | E67, `make targets-top` 5 of 5 |
| SLVT share per level | <= 28 % | 17.3 % slice, 3.2 % top (final) | E64, E67, `make targets-slice` |
| Placed setup slack at SS (estimate) | within about 5 % (-47 ps) | slice +0.0 ps; top -76.1 ps on E64's routed views, at `lane_desc_ready[1]` into the slices | P56, P65 |
| Global route overflow | 0 | slice 431 over the SRAM cluster; top 1,684 | R56, R67 |
| Detailed route | 0 violations | slice 2 after the third ECO round (M4 spacing at two SRAM corners), no short; top 0 after detailed route and after the ECO stage's route | K64, D67, K67 |
| Setup slack at SS (estimate) | >= 0 | slice -188.2 ps, top -247.8 ps at sign-off; flat -293.9 ps (SS) at lane 1's descriptor gate in the south-west slice and -16.1 ps (FF) at the same gate in the north-west slice | X64, X67, `make flat-timing` |
| Hold slack (estimate) | >= 0 | slice -6.5 ps (FF); top passes in the functional mode at every corner and misses by 61.0 ps in the shift mode (SS) at sign-off; flat +11.9 ps (SS) and +1.0 ps (FF), at a window entry's scan input in the north-east slice | X64, X67, `make flat-timing` |
| Clock arrival, slice flops against top registers (estimate) | within 47 ps | +6.4 to +16.0 ps (slow), +20.1 to +24.4 ps (fast), the eastern slices latest | `make clock-levels` on E64 and E67 |
| Static IR drop | 3 % shared: slice 1 %, top 2 % | slice 0.73 % (VDD) and 0.61 % (VSS); top 3.71 % and 4.95 % with the slices' 57.9 mW each; added 4.44 % and 5.56 % | X64, X67, `make ir-levels` |
| DRC, LVS | sign-off | slice: 80 DRC markers (V1.S.3, across the logic area), LVS passes; top: LVS passes, DRC not judged (354 windows) | X64, X67 |
| Scan flush, four-state reset | own checks | four-state 12 of 12 on `3b9d213`; scan flush of the slice 16 of 16 on E64, of the top 76 of 76 on E67 (38 chains through the slices) | `make checks` |

## Status

Closed: the specification and interface documents, the design review table
with both reviews and the floorplan changes R17 to R19, both Murphi protocol models
(`make model`), the complete RTL of both levels, frozen at `3b9d213`, the
self-checking bench with its seven runs, its monitors and the cases of both
reviews, coverage and mutants in CI, the constraints of both levels in
both modes, synthesis, floorplan, slice placement within the 5 % target
(+0.0 ps in P56), scan and clock trees of both levels, both levels routed
and streamed on the frozen RTL (E64, E67), the top's detailed route
without a violation (D67, K67), the slice's route without a short and
the top's LVS (X67), a whole sign-off run of the slice on E64 (X64) with
its audit groups passing, every group of the top but its DRC on E67
(X67), in which routing, LVS, the slice's abstract and the audit groups
pass, both mutant draws, and the project's own checks, which all run
(flat timing and the IR drop across the levels fail, see below).

Open:

- Revision B (ECO 1 in the slices, ECO 2 at the top, at both levels) is
  not begun.
- Slice timing (X64 on E64). Setup at SS is -188.2 ps (417 of 22,650
  endpoints, 8.65 ns in all; X51 on E50: -120.2 ps and 3,706), from
  `lane_desc_ready[1]` into lane 1's descriptor clock gate enable, whose
  gate is clocked 200 ps before the flops' mean and whose path runs from
  the port at the west edge through logic 40 um east and back: four
  routed wires of 66 to 134 um take 180 ps. The third ECO round's
  repeaters read -94.6 ps on estimated wires, and the route took them
  back. Output setup is -16.5 ps on 15 outputs (X51: -14.5 ps on 24), hold
  -6.5 ps at FF on three fill line select registers (X51: -5.8 ps on 11),
  and one pin stands at the 320 ps slew limit (X51: 22 pins).
- Slice clocks. Port skew reads 47.8 ps at SS against 47 ps (4 of 7,697
  port registers), new in X64: the third round's threshold voltage step
  swapped 131 clock buffers on the launching branches of failing paths
  to SLVT, which moved the flops' mean arrival 20 ps earlier. Swapping
  them back needs no new routing.
- Slice routing and DRC. Two M4 spacings of tag SRAM read data nets at
  the corners where two SRAMs meet remain (K64, X64), and 80 V1.S.3 via
  corner spacing markers spread over the logic area, which the router
  does not check and whose cause was not traced.
- Top timing (X67 on E67). Placement reads -76.1 ps at SS (P65), outside
  the 5 % target, against -39.3 ps on E50's views (P53), at
  `lane_desc_ready[1]` into the slices. Setup at SS is -247.8 ps on the
  same input (326 of 9,941 endpoints), whose slice view carries the
  slice's own path. Output setup is -145.6 ps on the slices' `scan_out`,
  whose pins stand at the crossing, 270 um from the top's scan ports.
  Hold passes in the functional mode at every corner and misses by
  61.0 ps in the shift mode on the AXI4-Lite address into the
  configuration registers. The ECO stage repairs hold at the fast corner
  alone (the configuration clock's latency is wrong in a session with
  both corners), so its 803 hold buffers are placed without regard to
  setup at SS.
- Top clocks. Port skew reads 135.2 ps at SS at `texel_out_valid_reg`
  (X67), and 257 of 1,204 port registers stand more than 47 ps from the
  mean at SS (8 at TT, 2 at FF). A step that moved port registers to
  nearer leaves after the tree (E65) missed that register and broke the
  clock slew limit, so it was taken out (`runs/eco_round3.rst`).
- Top slew. 502 pins over 320 ps at SS (X67), up to 619 ps at the
  stage-2 gate copy's scan enable, a net of 62 loads over 260 um behind
  one BUFx24; most of the rest lie at the ends of the M7 texel wires,
  which cross a slice and are kept from repair. The kit's M7 has no
  legal width between 0.032 and 0.16 um, so repeater rows beside the
  slices are the way for the texel bus.
- Top IR drop. With each slice's 57.9 mW from X64 the top reads 3.71 % on
  VDD and 4.95 % on VSS at the slices' centres (limit 2 %), and the levels
  add to 4.44 % and 5.56 % against 3 %. The M8 and M9 mesh and its via
  stacks down to the slices' M5 straps need more metal over the slices.
- The top's DRC has never been judged. Sign-off checks it in 354 windows;
  X30's deck part, alone on two cores, took two minutes each and 46.3 GB
  with two at once. It needs a session with the machine given to it.
- Flat timing across the levels (`make flat-timing` on X64's and X67's
  netlists and parasitics) reads -293.9 ps of setup at SS at lane 1's
  descriptor gate enable in the south-west slice, 46.0 ps worse than
  either level alone, and -16.1 ps at FF at the same gate in the
  north-west slice, where both levels alone pass. Hold passes flat at
  both corners (+11.9 ps at SS, +1.0 ps at FF), where the slice alone
  misses by 6.5 ps at FF: the top's paths reach those inputs later than
  the input budgets allow for.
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
| `make eco-slice`, `make eco-top` | The ECO stage on a routed level: slew, setup and hold repair and a detailed route, in three rounds on the slice (stages 5_3 to 5_5, the third with repairs judged on routed wires and guides round the SRAM cluster); the final stage of each level streams its database (`FINAL_INPUT_*` in `flow/flow.mk`) |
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
