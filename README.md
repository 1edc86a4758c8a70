# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 for 850 MHz at the slow corner: four mirrored bucket-bank partitions (`hsr_bank`, each with 12 register-file macros) around a flat spine (`hsr_spine`) in the top level `hsr_top`, on a die of 187.596 x 281.61 um.

![The routed top level: four banks, the spine column, the channel with the H-tree and the L1 bus on M6](doc/pictures/hsr_top_final.png)

The picture is the routed top level of commit ad1d072, drawn by `scripts/picture.tcl`; the banks show as their abstracts.

**Status: not signed off.** Both levels are routed to GDS and have had a whole sign-off run (bank at commit 353fc04, top at commit a414f20). The bank's run fails only its mutation bar; the top's fails static IR drop and the `levels` check that waits for a passing bank. These misses stand in `signoff/pending` with their figures.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it is an estimate.
Clock figures are the project's own measurement (`make measure-bank measure-top`) on the routed layouts, with parasitics estimated on the flat layout.

| item | limit | measured | from |
|---|---|---|---|
| sustained records per cycle | at least 4.0 | 4.000 | bench `workload`, top sign-off at a414f20 |
| record filling a bucket to warp out, no contention | 18 cycles | 16 (15 north, 16 south) | bench `latency`, same run |
| H-tree taps matched, SS and FF | 20 ps | 4.6 ps SS, 4.3 ps FF | `make measure-top`, a414f20 |
| insertion delay, any flop or macro clock pin | 595 ps | 579.3 ps SS, 343.1 ps FF | same |
| skew across the unit | 100 ps | 61.1 ps SS, 52.5 ps FF | same |
| hold buffers | 10% of cell area | bank 2.1%, top level 6.7% | `make measure-bank measure-top`, 353fc04 and a414f20 |
| SLVT share | 25% of cells | bank 2.3%, top level 1.8% | same |
| starting utilization | 52% | 51.98% of the die at RTL freeze | run record "RTL freeze: the outline from the scan-inserted area" |
| bank setup and hold, sign-off | 0 | +65.3 ps SS setup, +10.2 ps FF hold | bank sign-off, 353fc04 |
| top setup and hold, sign-off (bank by its views) | 0 | +106.5 ps setup, +9.6 ps hold | top sign-off, a414f20 |
| flat timing, both levels extracted | 0 | func SS setup +54.2 ps, func FF hold +10.6 ps, shift met | `make flat-timing`, a414f20 |
| hit-record, warp, L1 and AXI4-Lite budgets | 470, 640, 590 / 470, 1,060 ps | constrained and met at sign-off | constraints/ |
| static IR drop, bank | 1% | 0.35% VDD, 0.31% VSS | bank sign-off, 353fc04 |
| static IR drop, top | 2% | 23.9% VDD, 22.9% VSS (open) | top sign-off, a414f20 |
| DIR_WAYS | 2 to 8, nearest 24,000 bank cells | 4 (22,524 cells) | run record "Directory ways from the first synthesis" |

## What is closed and what is open

Closed:
- Specification, interface specification and design review table (`doc/`).
- RTL of both levels, frozen with the outline computed from the scan-inserted area (run record "RTL freeze: the outline from the scan-inserted area"); the reference model and the self-checking bench, whose twelve runs pass in both simulators; coverage above 90% of lines and branches; the top's mutation bars (27 of 30, 17 of 20).
- Both levels synthesized, scan-inserted and stitched, placed, clock-tree built (H-tree at the top), routed with no violation, filled and streamed to GDS; DRC and LVS pass at both levels, and every other sign-off check passes but those below.
- The project's own checks, each seen to fail on a bad input: floorplan and scan targets, equivalence of the placed bank netlist, the reset X check, the scan shift through every chain, the cell and clock measurements, and flat timing.

Open:
- Static IR drop at the top: 23.9% on VDD with each bank counted at its own run's 80.16 mW, most of it in the register files' Liberty power plus the 1.5 mW that the locked limits add to each macro (the specification counts 1.5 mW a macro). The straps over the banks and the banks' M5 supply pins need a design of their own (run record "Top supply grid: M5 at half pitch, wide M8 and M9 pairs").
- The bank's own mutation bar: 25 of 30 over its modules, 26 needed.
- The top's `levels` check, which waits for a passing bank run.
- Hold at FF is thin at both levels (about 10 ps).
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | every level to GDS, the sign-off command at the bank and then the top, and the project's own checks |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat at SS and FF in both modes |
| `make equivalence-bank`, `make reset-xcheck`, `make scan-shift-bank`, `make measure-bank` | the project's own checks |

The test command is `make ci`.
It needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD, KLayout, Python 3 and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst` names them with their versions and the step each runs.
`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the project's model of the register-file macro |
| `tb/` | the reference model and the top-level testbench; `tb/models/` a simulation model of the clock-gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, common and per level |
| `tools/` | the make include and scripts that hold the team tools' command lines |
| `scripts/` | the floorplan, constraint, measurement, flat timing and landing checks, GDS merge and pictures |
| `tests/` | the project's own check benches; `tests/cases/` their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and run records |
