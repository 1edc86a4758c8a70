# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 for 850 MHz at the slow corner: four mirrored bucket-bank partitions (`hsr_bank`, each with 12 register-file macros) around a flat spine (`hsr_spine`) in the top level `hsr_top`, on a die of 187.596 x 281.61 um.

![The routed top level of release 1.2 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the routed top level of release 1.2 (commit 25b40c5), drawn by `make picture-top-floorplan` with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The supply grid is drawn alone in `doc/pictures/hsr_top_supply.png`.

**Status: signed off, release 1.2.** Release 1.2 changes one rule, by a functional ECO on the routed top of release 1.1: STALL_CYCLES counts only the cycles in which a lane is held off by its full input buffer, with ENABLE set and no flush running (interface specification, "Stall cycles"). The ECO adds five gates and routes 25 nets again; the bank, the pins, the clock tree and every start cell's place are those of release 1.1 (run record "ECO 1: STALL_CYCLES counts back-pressure only"). One `make signoff` from a clean checkout of commit 25b40c5, with `build/` empty, built the bank, release 1.1's top and the ECO's top and gave SIGNOFF PASS at `hsr_bank`, `hsr_top` and `hsr_top-eco1`, and every own check of the project passed, in 47 min 20 s; `make release` then gave SIGNOFF PASS under the release bars at all three (run record "Closing sign-off and release 1.2", release note in `doc/release-1.2.rst`). The open items below stay listed; none of them fails a check.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
All figures are from the runs named in the last column, on the layouts that one `make signoff` built from a clean checkout of 25b40c5; the top's figures are of the ECO's top (release 1.2), and clock figures are the project's own measurement on the routed layouts.

| item | limit | measured | from |
|---|---|---|---|
| sustained records per cycle | at least 4.0 | 4.000 | bench `workload`, the sign-offs of `make signoff` on 25b40c5 |
| record filling a bucket to warp out, no contention | 18 cycles | 16 (15 north, 16 south) | bench `latency`, same runs |
| H-tree taps matched, SS and FF | 20 ps | 4.6 ps SS, 4.3 ps FF | `make measure-eco1` in `make signoff`, 25b40c5 |
| insertion delay, any flop or macro clock pin | 595 ps | 579.2 ps SS, 343.1 ps FF | same |
| skew across the unit | 100 ps | 59.0 ps SS, 65.9 ps FF | same |
| hold buffers | 10% of cell area | bank 2.1%, top level 6.4% | `make measure-bank measure-eco1` in `make signoff`, 25b40c5 |
| SLVT share | 25% of cells | bank 1.4%, top level 1.9% | same |
| starting utilization | 52% | 51.98% of the die at RTL freeze | run record "RTL freeze: the outline from the scan-inserted area" |
| bank setup and hold, sign-off | 0 | +60.6 ps SS setup, +10.2 ps FF hold | bank sign-off in `make signoff` and `make release`, 25b40c5 |
| top setup and hold, sign-off (bank by its views) | 0 | +21.5 ps SS setup, +24.4 ps SS and +11.1 ps FF hold | ECO sign-off in `make signoff` and `make release`, 25b40c5 |
| flat timing, both levels extracted | 0 | func SS setup +14.6 ps, hold +24.7 ps SS and +10.9 ps FF, shift met | `make flat-timing-eco1` in `make signoff`, 25b40c5 |
| flat timing on the sign-off's own extraction | 0 | func SS setup +20.8 ps, hold +22.8 ps SS and +10.2 ps FF, shift met | `make flat-timing-signoff-eco1` in `make signoff`, 25b40c5 |
| hit-record, warp, L1 and AXI4-Lite budgets | 470, 640, 590 / 470, 1,060 ps | constrained and met at sign-off | constraints/ |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.367% VDD, 0.334% VSS at 62.16 mW | bank sign-off in `make signoff` and `make release`, 25b40c5 |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.705% VDD, 0.852% VSS, each bank at its own 62.16 mW | ECO sign-off in `make signoff` and `make release`, 25b40c5 |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; ECO top on the patched RTL 27 of 30, 17 of 20 | bank and ECO sign-offs in `make signoff`, 25b40c5 |
| ECO: start cells moved, removed or resized | 0 | 0 | ECO sign-off's `frozen` and `goals` |
| ECO: cells added, nets routed again | 5 and 25, derived from the change | 5 and 25 | same |
| DIR_WAYS | 2 to 8, nearest 24,000 bank cells | 4 (22,502 cells) | run record "Directory ways from the first synthesis" |

## What is closed and what is open

Closed:
- Specification, interface specification, design review table and integration notes (`doc/`).
- RTL of both levels, frozen with the outline computed from the scan-inserted area; the reference model and the self-checking bench, whose twelve runs pass in both simulators; coverage of 100% of lines and 99% of branches; mutation bars met at both levels.
- The supply grid as one structure across both levels: the bank's supply pins are the pieces of its M5 straps under the top's M6 landing rows (run record "Supply grid across both levels").
- Both levels synthesized, scan-inserted and stitched, placed, clock-tree built (H-tree at the top), routed with no violation, judged by an ECO stage, filled and streamed to GDS.
- The project's own checks, each seen to fail on a bad input: floorplan and scan targets (with every M1 and M2 rail's cuts), equivalence of the placed bank netlist and of the ECO's netlist, the reset X check on the RTL and on the ECO's routed netlists, the scan shift through every chain, the cell and clock measurements, flat timing, the ECO stage and the hand-off views.
- ECO 1 (release 1.2): the STALL_CYCLES rule in the specification, the RTL and bench patch in `eco/eco1/`, the scripted change of five gates on release 1.1's routed top (`flow/hsr_top/eco1.tcl`), its own sign-off configuration with `[frozen]` and goals, SIGNOFF PASS at it, and the top's hand-off views from it.
- `make handoff`: GDS, LEF, functional and shift-mode Liberty at SS, TT and FF, netlists, the sign-off's SPEF at each corner and SDC of both levels, with a manifest that correlates the flow's extraction to the sign-off's.
- The closing `make signoff` from a clean checkout of 25b40c5 and `make release` at all three configurations: release 1.2 (`doc/release-1.2.rst`); releases 1.1 and 1.0 before it (`doc/release-1.1.rst`, `doc/release-1.0.rst`).

Open:
- The bank's route and ECO stages still read their constraints before the wires; its port paths are not its thin ones (its worst hold, +10.2 ps at FF, is on internal scan hops), so it was left as it was. The smallest hold at the top is +11.1 ps at FF, on a register path into the AXI4-Lite slave.
- Three bank mutants survive (page-bank ranking, one free-vector bit, one ranking mask bit); each needs one page bank far fuller than the other seven, which the ranking rules keep out of reach at the ports, by a counting argument rather than a proof.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval, since no port shows the edge on which it takes effect.
- The ECO stage has no repair step of its own (none was needed), and the proof of the ECO's netlist starts from both resets with the glitch rule off.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | every level to GDS with ECO 1, the sign-off command at the bank, release 1.1's top and the ECO, and the project's own checks |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make release` | after `make signoff`: the sign-off command under its release bars at the bank, the top and the ECO |
| `make eco1` | ECO 1: the patched copy, its synthesis, and the scripted change of release 1.1's routed top to GDS |
| `make eco1-checks` | the project's own checks on the ECO's top, with the equivalence proof and its self-test |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat at SS and FF in both modes |
| `make flat-timing-signoff` | the same on the sign-off's own extraction, after its whole runs |
| `make port-reference` | where the top's input budgets start, read before or after the wires, with one corner or both |
| `make handoff` | the views that chip integration receives, into `build/handoff/` |
| `make picture-top-floorplan`, `make picture-top-supply`, `make picture-eco1` | the document pictures |
| `make equivalence-bank`, `make reset-xcheck`, `make scan-shift-bank`, `make scan-shift-bank-routed`, `make measure-bank` | the project's own checks |

The test command is `make ci`.
It needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD, KLayout, Python 3, patch and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst` names them with their versions and the step each runs.
`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the project's model of the register-file macro |
| `tb/` | the reference model and the top-level testbench; `tb/models/` a simulation model of the clock-gate cell |
| `eco/` | the RTL and bench patches of each ECO, applied by make to a copy under `build/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, common and per level |
| `tools/` | the make include and scripts that hold the team tools' command lines |
| `scripts/` | the floorplan, constraint, measurement, flat timing and landing checks, GDS merge and pictures |
| `tests/` | the project's own check benches; `tests/cases/` their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the run table and run records |
