# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 for 850 MHz at the slow corner: four mirrored bucket-bank partitions (`hsr_bank`, each with 12 register-file macros) around a flat spine (`hsr_spine`) in the top level `hsr_top`, on a die of 187.596 x 281.61 um.

![The routed top level of release 2.0 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the routed top level of release 2.0 (commit 56b93d0), drawn by `make picture-top-floorplan` with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The supply grid is drawn alone in `doc/pictures/hsr_top_supply.png`, and the bank's register file clock gates in `doc/pictures/hsr_bank_gates.png`.

**Status: signed off, release 2.0.** Release 2.0 gates the register files' clocks: each of a bank's 24 register file ports gets its clock through a strong clock gate (`ICGx8DC_ASAP7_75t_R`) enabled by the port's enable, so a bank's Liberty power at the workload fell from 62.16 mW to 20.73 mW (estimates on the register file's typical view; run record "Register file clock gating (release 2.0)"). Function, ports, pins, registers and latency are those of release 1.2, whose STALL_CYCLES rule now stands in the RTL. Both levels were implemented again from the RTL on release 1.2's outline, pins, macro places, supply grid and H-tree. One `make signoff` from a clean checkout of commit 56b93d0, with `build/` empty, gave SIGNOFF PASS at `hsr_bank` and `hsr_top` and every own check of the project passed, in 38 min 12 s; `make release` then gave SIGNOFF PASS under the release bars at both (run record "Closing sign-off and release 2.0", release note in `doc/release-2.0.rst`). The open items below stay listed; none of them fails a check.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
All figures are from the runs named in the last column, on the layouts that one `make signoff` built from a clean checkout of 56b93d0 (release 2.0); clock figures are the project's own measurement on the routed layouts.

| item | limit | measured | from |
|---|---|---|---|
| sustained records per cycle | at least 4.0 | 4.000 | bench `workload`, the sign-offs of `make signoff` on 56b93d0 |
| record filling a bucket to warp out, no contention | 18 cycles | 16 (15 north, 16 south) | bench `latency`, same runs |
| H-tree taps matched, SS and FF | 20 ps | 3.6 ps SS, 3.4 ps FF | `make measure-top` in `make signoff`, 56b93d0 |
| insertion delay, any flop or macro clock pin | 595 ps | 573.9 ps SS, 336.2 ps FF | same |
| skew across the unit | 100 ps | 67.6 ps SS, 59.8 ps FF | same |
| hold buffers | 10% of cell area | bank 2.3%, top level 8.2% | `make measure-bank measure-top` in `make signoff`, 56b93d0 |
| SLVT share | 25% of cells | bank 2.5%, top level 2.2% | same |
| starting utilization | 52% | 51.98% of the die at RTL freeze; the 96 macro gates add 67 um2 | run record "RTL freeze: the outline from the scan-inserted area" |
| bank setup and hold, sign-off | 0 | +60.2 ps SS setup, +8.8 ps FF hold | bank sign-off in `make signoff` and `make release`, 56b93d0 |
| top setup and hold, sign-off (bank by its views) | 0 | +4.8 ps SS setup, +20.2 ps SS and +9.2 ps FF hold | top sign-off in `make signoff` and `make release`, 56b93d0 |
| register file gates' enables, clock-gating checks | 0 | setup +84.3 ps SS, hold +73.1 ps FF, both modes | the bank's ECO stage (`final.gates.txt`) and sign-off `slack`, 56b93d0 |
| slew at the register files' clock pins | 60 ps | 40.3 ps SS, 18.2 ps FF | same |
| flat timing, both levels extracted | 0 | func SS setup +10.3 ps, hold +8.6 ps SS and +9.5 ps FF, shift met | `make flat-timing` in `make signoff`, 56b93d0 |
| flat timing on the sign-off's own extraction | 0 | func SS setup +4.4 ps, hold +6.9 ps SS and +7.7 ps FF, shift met | `make flat-timing-signoff` in `make signoff`, 56b93d0 |
| hit-record, warp, L1 and AXI4-Lite budgets | 470, 640, 590 / 470, 1,060 ps | constrained and met at sign-off | constraints/ |
| bank Liberty power at the workload (goal) | 30 mW | 20.73 mW (62.16 mW in release 1.2) | bank sign-off's `liberty_power_mw`, 56b93d0 |
| bank total power, with 1.5 mW a register file for the grid | none | 38.73 mW | bank sign-off's `power_mw` |
| unit total power, each bank at its total | none | 161.85 mW, of which 89.85 mW Liberty power (255.7 mW in release 1.2) | top sign-off's `power_mw` |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.399% VDD, 0.376% VSS at 38.73 mW | bank sign-off in `make signoff` and `make release`, 56b93d0 |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.676% VDD, 0.745% VSS, each bank at its own 38.73 mW | top sign-off, same runs |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top 26 of 30, 17 of 20 | sign-offs in `make signoff`, 56b93d0 |
| DIR_WAYS | 2 to 8, nearest 24,000 bank cells | 4 (22,502 cells) | run record "Directory ways from the first synthesis" |

## What is closed and what is open

Closed:
- Specification, interface specification, design review table (with the review of the clock gating) and integration notes (`doc/`).
- RTL of both levels, with ECO 1's stall rule and the register file clock gates; the reference model and the self-checking bench, whose twelve runs pass; coverage of 100% of lines and 99% of branches; mutation bars met at both levels.
- The supply grid as one structure across both levels (run record "Supply grid across both levels"), unchanged since release 1.2.
- Both levels synthesized, scan-inserted and stitched, placed, clock-tree built (each register file gate in place of its macro pin's leaf buffer, the H-tree at the top), routed with no violation, judged by an ECO stage, filled and streamed to GDS.
- The project's own checks, each seen to fail on a bad input: floorplan and scan targets (with every M1 and M2 rail's cuts), equivalence of the placed bank netlist, the reset X check on the RTL and on the routed netlists with every clock gate latch known after reset, the scan shift through every chain with every gate latch known, the macro clock check (no register file clock edge in a cycle whose port is idle), the cell and clock measurements, flat timing, the ECO stage and the hand-off views.
- `make handoff`: GDS, LEF, functional and shift-mode Liberty at SS, TT and FF, netlists, the sign-off's SPEF at each corner and SDC of both levels, with a manifest that correlates the flow's extraction to the sign-off's.
- The closing `make signoff` from a clean checkout of 56b93d0 and `make release` at both levels: release 2.0 (`doc/release-2.0.rst`); releases 1.2, 1.1 and 1.0 before it.

Open:
- Top setup at sign-off is +4.8 ps at SS, on `warp_ready` into the south pair's `favour_se` register, an input whose budget counts from the registers' mean arrival while that register's clock comes 81 ps earlier; in flat timing the same path has +10.3 ps on the flow's extraction and +4.4 ps on the sign-off's. Release 1.2 had +21.5 ps at sign-off.
- The smallest hold is +6.9 ps at SS in flat timing on the sign-off's extraction (`l1_in_data[51]` into the first L1 register) and +8.8 ps at FF inside the bank at sign-off; the top's balance, which keeps one more delay cell ahead of the spine so that flat setup is met, took the top's hold cells from 5.2% to 8.0% of its cell area.
- At the top, the sign-off's mutant of a macro gate's SE stuck at 1 survives, since an open gate leaves the function unchanged; the project's macro clock check catches it (`make macro-clock-check` and its self-test), but the sign-off's bench may not bind a checker inside the design. The mutation bars are met.
- Three bank mutants survive (page-bank ranking, one free-vector bit, one ranking mask bit); each needs one page bank far fuller than the other seven, which the ranking rules keep out of reach at the ports, by a counting argument rather than a proof.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval, since no port shows the edge on which it takes effect.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.
- A drain reads all four directory ways and uses one; at the workload that is 0.17% of cycles (about 0.01 mW a bank), so it was left as it is.

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | both levels to GDS, the sign-off command at the bank and the top, and the project's own checks |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make release` | after `make signoff`: the sign-off command under its release bars at the bank and the top |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat at SS and FF in both modes |
| `make flat-timing-signoff` | the same on the sign-off's own extraction, after its whole runs |
| `make port-reference` | where the top's input budgets start, read before or after the wires, with one corner or both |
| `make handoff` | the views that chip integration receives, into `build/handoff/` |
| `make picture-top-floorplan`, `make picture-top-supply`, `make picture-bank-gates` | the document pictures |
| `make equivalence-bank`, `make reset-xcheck`, `make reset-xcheck-routed`, `make macro-clock-check`, `make scan-shift-bank`, `make scan-shift-bank-routed`, `make measure-bank`, `make port-duties` | the project's own checks and figures |

The test command is `make ci`.
It needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD, KLayout, Python 3, patch and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst` names them with their versions and the step each runs.
`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the project's model of the register-file macro |
| `tb/` | the reference model and the top-level testbench; `tb/models/` simulation models of the two clock-gate cells |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, common and per level |
| `tools/` | the make include and scripts that hold the team tools' command lines |
| `scripts/` | the floorplan, constraint, measurement, flat timing and landing checks, GDS merge and pictures |
| `tests/` | the project's own check benches; `tests/cases/` their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the run table and run records |
