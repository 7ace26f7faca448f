# ROOIBOS-DFU

ROOIBOS-DFU is the texture descriptor fetch unit of one GPU texture processor.
Sixteen texture-addresser lanes present 32-bit bindless handles and each gets
back a 160-bit unpacked image or sampler descriptor. Four identical hard
partitions (`dfu_slice`), each holding one cache bank and four lanes, sit 2x2
around a top-level spine (`dfu_top`) that holds the L2 miss and fill path, the
fill staging memories, the AXI4-Lite configuration port and a two-stage texel
bus pipeline. The design is built in ASAP7 at 940 ps (1.064 GHz) at the slow
corner.

![Slice placement](runs/place_slice_p8.png)

The picture is the slice after placement (run P8 of the run table in
`runs/`), with the SRAM cluster in the north-east corner and its keep-out.
The top's placement on the slice's clock-tree views is
`runs/place_top_p9.png` (run P9), and the report excerpts of these runs
are `runs/route_slice_p8.txt` (runs P8 to D8) and `runs/route_top_p9.txt`
(runs P9 to D9). Neither level is routed clean, and the design is **not
signed off**.

## Targets and results

The table compares the targets of the requirements with what has been measured
so far. Bench and mutant figures come from CI (`.ci/run`) on commit `59fb030`, the others
from the runs named, whose commits the run table gives.

| Target | Required | Measured | Run |
|---|---|---|---|
| Merged handles per cycle | >= 16.0 | 16.0 (also 16.0 with 13/1/1/1 and 7/3/3/3 splits) | signoff bench, `+test=workload` |
| Distinct handles per cycle | >= 4.0 | 4.0 | signoff bench, `+test=workload` |
| Hit latency | <= 9 cycles | 8 cycles | signoff bench, `+test=latency` |
| Bench runs | all pass | 10 of 10 items pass | signoff `--only lock,design,bench` |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30, 20 of 20; one survivor, equivalent | signoff `--only mutants` |
| Coverage | 90 % lines and branches | 100 % of 664 lines, 100 % of 327 branches (commit `fe67ce9`) | signoff `--only coverage` |
| Cells per slice | about 26,000 (signoff size bar 78,000 without buffers and ties) | 71,352 without buffers and ties, 92,587 placed, 101,827 with the tree | signoff `--only size` (run S6), runs P8, C8 |
| Cells at the top | about 14,000 (ceiling 28,000) | 11,147 synthesized, 19,944 with the tree | runs S4, C9 |
| Slice outline | 3:2 at 46 % starting utilization | 233.3 x 155.5 um, 45.3 % | run P6 (P8 the same) |
| Slice setup slack at SS, placed | >= -47 ps (trial), >= 0 (sign-off) | -93.5 ps (P6), -173.4 ps with the routable floorplan (P8) | runs P6, P8 |
| Top setup slack at SS, placed | >= -47 ps (trial), >= 0 (sign-off) | -55.2 ps on the slice's clock-tree views | run P9 |
| SLVT share per level | <= 28 % | 3.9 % slice, 2.8 % top, placed | runs P8, P9 |
| Slice clock tree, slow corner | none stated | flops 438 ps mean, skew 53.6 ps; SRAM clocks 120 to 170 ps later | run C8 |
| Clock arrival, slice flops against top registers | within 47 ps | 179 ps (slow), 55 ps (fast) | run C9 on the views of run C8 |
| Global route overflow | 0 | slice 39,604 (run R8), top 37,668 (run R9) | runs R8, R9 |
| Detailed route | 0 violations | slice 136,355, top 34,749 after the first pass (not saved) | runs D8, D9 |
| DRC, LVS, IR drop, whole sign-off runs | sign-off | not run: no level is routed | |

## Status

Closed: the specification and interface documents, the design review table
with the plan's second review (R14 to R16), both Murphi protocol models
(`make model`, now following the RTL's pick, replacement and admission rules),
the complete RTL of both levels, the self-checking bench with its seven runs
and the cases of both reviews, the constraints of both levels in both modes,
synthesis, floorplan and placement of both levels, scan stitching by location
(8 chains per slice, 6 at the top), clock trees of both levels, and the
project's own checks (`make checks`, each shown to fail on a bad input by
`make checks-fails`).

Open:

- Routing. The slice's SRAM cluster blocks M2 to M4 and M5 runs only north to
  south, so no route can cross it. The cluster now stands in the north-east
  corner inside a placement keep-out, with the east pins under it, which took
  global-route overflow from 63,442 (run R3) to 29,669 placed and 39,604 after
  the tree (run R8). The rest lies under the data channel and in crossings of
  the way 0 column. Detailed routing's first pass left 136,355 violations on
  the slice (run D8), so the slice does not route at this density on M2 to
  M5, and neither level has a final layout. The record is "Slice floorplan
  for global routing", which lists what the next runs should judge. Run P8
  was placed with the keep-out's taps removed; the floorplan now cuts the
  rows there instead, which signoff's placement check needs, and P8 has not
  been rebuilt with it.
- Sign-off. No whole `signoff run` of either level has been made, because
  neither is routed, so no `signoff/pending` rows are written yet, and the checks
  that need routed layouts (flat timing, clock and IR drop across the levels,
  the scan flush of final netlists) fail for want of their inputs.
- Timing. The routable floorplan costs the slice 80 ps: -173.4 ps placed (run
  P8), -343.2 ps after the tree (run C8), where the SRAM clock pins stand up
  to 96 um from the nearest register leaf and arrive 120 to 170 ps late. The
  top's tree is balanced to the latest clock pin in the slice's view (an
  SRAM) instead of its flip-flops, and puts the `cfg_clk` gate on that delayed
  branch, so hold misses by up to 381 ps at the top (run C9) and the slice's
  flip-flops arrive 179 ps before the top's registers.
- Hold after global route is left to an ECO stage on the routed database,
  which is not written yet.
- The RTL is not frozen.

## Using the repository

The tools are those of the ASAP7 flow on the build machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, rumur and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: signoff's lock, design, bench and mutant checks of the top, the slice through global placement with its constraint and floorplan checks, and `signoff --early` on both levels |
| `make bench` | The bench's runs with Verilator, outside signoff |
| `make model` | Both Murphi models (outside CI, about 3 minutes) |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of one level |
| `make floorplan-check` | The floorplan and scan targets held against both placed levels |
| `make layout` | Both levels through clock tree, routing and GDS, with the slice's hand-off views |
| `make route-top SLICE_VIEWS=build/dfu_slice/cts_views` | The top on the slice's clock-tree views, while the slice is routed |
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
