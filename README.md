# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 for 850 MHz at the slow corner: four mirrored bucket-bank partitions (`hsr_bank`, each with 12 register-file macros) around a flat spine (`hsr_spine`) in the top level `hsr_top`, on a die of 187.596 x 281.61 um.

![The routed top level of release 2.1 (ECO 2's top) with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the routed top level of release 2.1 with ECO 2 (commit 1391cc2, whose layouts release 2.2 rebuilds unchanged), drawn by `make picture-top-floorplan` with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The supply grid is drawn alone in `doc/pictures/hsr_top_supply.png`, the spare groups in `doc/pictures/hsr_bank_spares.png` and `doc/pictures/hsr_top_spares.png`, ECO 2's cells in `doc/pictures/hsr_top_eco2.png`, and the bank's register file clock gates in `doc/pictures/hsr_bank_gates.png`.

**Status: signed off, release 2.2.** Release 2.2 changes the testbench alone: the reference model now follows the S1 rule after both resets, `reset_both` repeats the two seeds that found that fault, `make bench-seeds` runs every bench run over wide seed ranges on both RTLs, and a checker bound to every bank's free-page pool asserts the page bank balance that hides two of the bank's four surviving mutants. The RTL, constraints, layout scripts and layouts are release 2.1's: both levels carry spare cells for metal fixes (18 groups of 15 cells in each bank, 32 at the top), and the delivered top is release 2.1's routed top with ECO 2, a metal-only change of five spares after which timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0. One `make signoff` from a clean checkout of commit 2bb2f6e, with `build/` empty, rebuilt release 2.1's routed DEFs byte for byte and its GDS record for record (write dates aside), gave SIGNOFF PASS at `hsr_bank`, `hsr_top` and `hsr_top-eco2` with every own check of the project passed, in 67 min 56 s; `make release` then gave SIGNOFF PASS under the release bars at all three, and `make bench-seeds` passed 3,300 of 3,300 seeds on each RTL (run record "Closing sign-off and release 2.2", release note in `doc/release-2.2.rst`). The open items below stay listed; none of them fails a check.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
All figures are from the runs named in the last column, on the layouts that one `make signoff` built from a clean checkout of 2bb2f6e (release 2.2, whose layouts are release 2.1's); the top's are those of ECO 2's top, and clock figures are the project's own measurement on the routed layouts.

| item | limit | measured | from |
|---|---|---|---|
| sustained records per cycle | at least 4.0 | 4.000 | bench `workload`, the sign-offs of `make signoff` on 2bb2f6e |
| record filling a bucket to warp out, no contention | 18 cycles | 16 (15 north, 16 south) | bench `latency`, same runs |
| bench seed regression: every run, seeds 1 to 500 (reset runs) and 1 to 200 (the rest) | every seed passes | 3,300 of 3,300 on the release RTL and on ECO 2's | `make bench-seeds` after `make release`, 2bb2f6e |
| H-tree taps matched, SS and FF | 20 ps | 1.5 ps SS, 1.4 ps FF | `make measure-eco2` in `make signoff`, 2bb2f6e |
| insertion delay, any flop or macro clock pin | 595 ps | 559.5 ps SS, 326.8 ps FF | same |
| skew across the unit | 100 ps | 63.1 ps SS, 59.9 ps FF | same |
| hold buffers | 10% of cell area | bank 2.3%, top level 5.4% | `make measure-bank measure-eco2` in `make signoff`, 2bb2f6e |
| SLVT share | 25% of cells | bank 2.2%, top level 2.4% | same |
| starting utilization | 52% | 51.98% of the die at RTL freeze; routed 50.2% of the bank's free core and 35.3% of the top's with spares (49.8% and 34.7% without) | run record "RTL freeze: the outline from the scan-inserted area"; `make measure-bank measure-eco2` |
| spare cells | about 1% of the bank, 2% to 3% of the top | bank 270 cells (0.9%), top 480 cells (2.1%) | floorplan check and `make measure-bank measure-eco2` |
| bank setup and hold, sign-off | 0 | +68.5 ps SS setup, +7.1 ps FF hold | bank sign-off in `make signoff` and `make release`, 2bb2f6e |
| top setup and hold, sign-off (bank by its views) | 0 | +27.4 ps SS setup, +22.0 ps SS and +11.1 ps FF hold (release 2.1's top before ECO 2: +27.0, +21.5, +11.1 ps) | ECO and top sign-offs, same runs |
| register file gates' enables, clock-gating checks | 0 | met at SS and FF in both modes | bank sign-off `slack` |
| flat timing, both levels extracted | 0 | func SS setup +22.3 ps, hold +26.7 ps SS and +7.5 ps FF, shift met | `make flat-timing-eco2` in `make signoff`, 2bb2f6e |
| flat timing on the sign-off's own extraction | 0 | func SS setup +23.4 ps, hold +24.0 ps SS and +7.1 ps FF, shift met | `make flat-timing-signoff-eco2`, same run |
| hit-record, warp, L1 and AXI4-Lite budgets | 470, 640, 590 / 470, 1,060 ps | constrained and met at sign-off | constraints/ |
| bank Liberty power at the workload (goal) | 30 mW | 20.67 mW | bank sign-off's `liberty_power_mw`, 2bb2f6e |
| bank total power, with 1.5 mW a register file for the grid | none | 38.67 mW | bank sign-off's `power_mw` |
| unit total power, each bank at its total | none | 161.80 mW | ECO top sign-off's `power_mw` |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.399% VDD, 0.376% VSS | bank sign-off in `make signoff` and `make release`, 2bb2f6e |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.632% VDD, 0.702% VSS, each bank at its own 38.67 mW | top and ECO sign-offs, same runs |
| ECO 2: cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 19 | 0, 0, 0, 0; 19, masks V1 to M5 changed, V5 to M9 frozen | ECO sign-off's `frozen` and `goals`, 2bb2f6e |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top and ECO top 26 of 30, 17 of 20 | sign-offs in `make signoff`, 2bb2f6e |
| DIR_WAYS | 2 to 8, nearest 24,000 bank cells | 4 (22,502 cells) | run record "Directory ways from the first synthesis" |

## What is closed and what is open

Closed:
- Specification, interface specification, design review table (with the reviews of the clock gating and of the spares and ECO 2) and integration notes (`doc/`).
- RTL of both levels, with ECO 1's stall rule and the register file clock gates; the reference model and the self-checking bench, whose twelve runs pass, `reset_both` with the two seeds that once failed among them; coverage of 100% of lines and 99% of branches; mutation bars met at all three configurations.
- The reference model's merge window after both resets, which now follows the S1 rule (a head that waits for its bank's credit holds back its lane).
- The seed regression `make bench-seeds`: every bench run over seeds 1 to 500 (reset runs) and 1 to 200 (the rest), on the release RTL and on ECO 2's patched RTL, 3,300 of 3,300 seeds passed on each, with a self-test that fails on release 2.1's model at seed 21.
- The pool checker (`make pool-check`, in CI), bound to every bank's free-page pool in every bench run and every seed of the regression, which asserts the page bank balance of the specification; with it, the bank's mutants 30 and 105 are hidden by a stated invariant.
- `make layout-identity`: the routed DEFs of the bank, the top and ECO 2's top equal release 2.1's byte for byte and their GDS record for record, the write dates in the headers aside.
- Spare cell groups at both levels, on grids found from each level's bands, fixed, tied and off every chain; the floorplan check counts and places them, and the hand-off lists them with their state.
- ECO 2 as a metal-only stage on release 2.1's routed top (`flow/hsr_top/eco2.tcl`), with its RTL and bench patches in `eco/eco2`, proved equal to the patched RTL from both resets, and its own sign-off configuration with a frozen table and goals.
- The top's setup margin on `warp_ready` and its hold cells (run record "Top timing of release 2.1").
- The supply grid as one structure across both levels, unchanged since release 1.2.
- Both levels synthesized, scan-inserted and stitched, placed, clock-tree built, routed with no violation, judged by an ECO stage, filled and streamed to GDS; ECO 2 on the top.
- The project's own checks, each seen to fail on a bad input: floorplan, spare and scan targets, the constraint check, equivalence of the placed bank and of the ECO's top, the reset X check on the RTL and on the routed netlists, the scan shift through every chain, the macro clock check, the cell and clock measurements, flat timing, the ECO stage and the hand-off views.
- `make handoff` from ECO 2's top: GDS, LEF, functional and shift-mode Liberty at SS, TT and FF, netlists, the sign-off's SPEF, SDC and spare lists of both levels, with a manifest.
- The closing `make signoff` from a clean checkout of 2bb2f6e, `make release` at the three configurations and `make bench-seeds`: release 2.2 (`doc/release-2.2.rst`); releases 2.1, 2.0, 1.2, 1.1 and 1.0 before it.

Open:
- The spine's registers as a whole come 16 ps before the banks' mean at SS, and only the leaf that `warp_ready` reaches is delayed, a choice made by the port's reach rather than by slack. The smallest hold is +7.1 ps at FF, in flat timing on the sign-off's extraction and inside the bank.
- The bank's spares are 0.9% of its cells in one column of the spine-side band, so a six-bit compare fix there would need three groups 50 um apart. The floorplan check can't see don't-touch in DEF, nor judge the height of the top's channel row of spares.
- At the top and the ECO top, the sign-off's mutant of a macro gate's SE stuck at 1 survives, since an open gate leaves the function unchanged; the project's macro clock check catches it. Of the bank's four survivors, mutants 30 and 105 are hidden by the page bank balance, which the pool checker asserts; mutants 18 (`beaten_by[3][2]` stuck at 0) and 20 (bank 1's free bit 61 inverted) stay open, with neither a run that shows them nor a proof that none can. The mutation bars are met.
- The top's and the ECO top's mutant survivors are the same seven as in release 2.1 (a macro gate's SE stuck at 1, `favour_se` stuck at 0, three in one bank's free-page pool, an age counter's reset constant and one counter bit of the registers); only the first has been analysed.
- The pool checker runs in the project's simulator and in the seed regression, not in the sign-off's bench, which may not reach inside the design. Its rule on alternative draws (four free pages or more) is argued from searches of the page choice, not proved.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval, since no port shows the edge on which it takes effect.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.
- A drain reads all four directory ways and uses one; at the workload that is 0.17% of cycles (about 0.01 mW a bank), so it was left as it is.

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | both levels to GDS, ECO 2 on the top, the sign-off command at the bank, the top and the ECO, and the project's own checks |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make release` | after `make signoff`: the sign-off command under its release bars at the bank, the top and the ECO |
| `make eco2`, `make equivalence-eco2`, `make eco2-checks` | ECO 2's patched copy, synthesis and stage on the routed top, its proof and its own checks |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat at SS and FF in both modes |
| `make flat-timing-signoff` | the same on the sign-off's own extraction, after its whole runs |
| `make port-reference` | where the top's input budgets start, read before or after the wires, with one corner or both |
| `make handoff` | the views that chip integration receives, into `build/handoff/` |
| `make picture-top-floorplan`, `make picture-top-supply`, `make picture-bank-gates` | the document pictures |
| `make picture-bank-spares`, `make picture-top-spares`, `make picture-eco2` | each routed level's spare groups over its die and ECO 2's cells, into `build/` |
| `make bench-seeds`, `make bench-seeds-selftest` | the bench over wide seed ranges on the release RTL and on ECO 2's, and its self-test on release 2.1's model |
| `make layout-identity`, `make layout-identity-selftest` | the routed DEFs and GDS of all three layouts against release 2.1's clean build |
| `make pool-check`, `make pool-check-selftest` | every bench run with the pool checker bound, and its self-test on two broken copies of the RTL |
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
| `signoff/` | sign-off configurations (the bank, the top and ECO 2), the locked limits and the open items |
| `eco/` | ECO 2's RTL and bench patches, which make applies to a copy |
| `designs/` | the design descriptions that the sign-off reads |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | the run table and run records |
