# ROOIBOS-DFU

ROOIBOS-DFU is the texture descriptor fetch unit of one GPU texture processor.
Sixteen texture-addresser lanes present 32-bit bindless handles and each gets
back a 160-bit unpacked image or sampler descriptor. Four identical hard
partitions (`dfu_slice`), each holding one cache bank and four lanes, sit 2x2
around a top-level spine (`dfu_top`) that holds the L2 miss and fill path, the
fill staging memories, the AXI4-Lite configuration port and a two-stage texel
bus pipeline. The design is built in ASAP7 at 940 ps (1.064 GHz) at the slow
corner.

![Slice placement](runs/place_slice.png)

The picture is the slice after placement (run P1 of the run table in `runs/`); the top's placement is `runs/place_top.png`.
The design is not routed yet and is **not signed off**.

## Targets and results

The table compares the targets of the requirements with what has been measured
so far. Figures come from commit `a63b0cd` unless the run says otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Merged handles per cycle | >= 16.0 | 16.0 (also 16.0 with 13/1/1/1 and 7/3/3/3 splits) | signoff bench, `+test=workload` |
| Distinct handles per cycle | >= 4.0 | 4.0 | signoff bench, `+test=workload` |
| Hit latency | <= 9 cycles | 8 cycles | signoff bench, `+test=latency` |
| Bench runs | all pass | 7 of 7 pass | signoff `--only lock,design,bench` |
| Mutants | 26 of 30, 14 of 20 | passed, 7 survivors listed | signoff `--only mutants` |
| Coverage | 90 % lines and branches | passed | signoff `--only coverage` |
| Cells per slice | about 26,000 (ceiling 52,000) | 73,519 synthesized, 84,939 placed | runs S1, P1 |
| Cells at the top | about 14,000 (ceiling 28,000) | 11,226 synthesized | run S1 |
| Slice outline | 3:2 at 46 % starting utilization | 223.8 x 149.0 um | run P1 |
| Slice setup slack at SS, placed | >= -47 ps (trial), >= 0 (sign-off) | -605 ps | run P1 |
| Top setup slack at SS, placed | >= -47 ps (trial), >= 0 (sign-off) | -386 ps (own logic -33 ps) | run P2 |
| SLVT share per level | <= 28 % | 5.9 % slice, 0 % top | runs P1, S1 |
| Routing, DRC, LVS, IR drop, hold | sign-off | not run yet | |

## Status

Closed: the specification and interface documents, the design review table,
both Murphi protocol models (`make model`), the complete RTL of both levels,
the self-checking bench with its seven runs, the constraints of both levels
in both modes, synthesis, floorplan and placement of the slice, and synthesis
and floorplan of the top.

Open:

- Timing. The slice misses 940 ps by 605 ps after placement, in the window's
  admission and in the pick loop; the top's worst path ends at the slices'
  `miss_ready` pins. Both need RTL changes, listed in the run record "First
  placement of the slice and the top".
- Size. A slice synthesizes to about 2.8 times the planned 26,000 cells, and
  beyond the 52,000 ceiling of its limits once placed. A window depth of 16
  would leave the staging unable to overflow (four banks of 16 entries cannot
  outnumber 64 staging entries), so W stays at the planned 24 for now; W = 17
  synthesized to 65,551 cells. The corrected size is recorded in the
  specification, section 13 (Sizes and margins).
- Top placement, scan stitching, clock trees, routing and the whole sign-off
  run of both levels have not been done.
- The slice's `slice_index` paths carry a two-cycle bound because the index
  is tied at the top; the netlist check that proves the tie is not written
  yet.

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
| `tests/cases/` | Stimulus files written for the bench and the checks |
| `runs/` | Run table, run records, layout pictures |
