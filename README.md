# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 at the slow corner for two speed grades on one layout, 950 MHz and 850 MHz: four mirrored bucket-bank partitions (`hsr_bank`, each with 12 register-file macros) around a flat spine (`hsr_spine`) in the top level `hsr_top`, on a die of 187.596 x 281.61 um.

![The routed top level of release 3.0 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the routed top level of release 3.0 (commit aac822d), drawn by `make picture-top-floorplan` with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The supply grid is drawn alone in `doc/pictures/hsr_top_supply.png`, the spare groups in `doc/pictures/hsr_bank_spares.png` and `doc/pictures/hsr_top_spares.png`, and the bank's register file clock gates in `doc/pictures/hsr_bank_gates.png`.

**Status: signed off, release 3.0, at 950 MHz and 850 MHz on one set of databases.** Release 3.0 adds a 950 MHz grade (`clk` 1.052 ns, `axi_clk` 2.104 ns) to the released 850 MHz block and folds ECO 2's rule (timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0) into the RTL. The function, ports, pins, register map and cycle behaviour are unchanged, and no pipeline stage was added. The layout is built with the fast grade's constraints: the bank's scan flops and the spine's egress receive registers are LVT, the bank's placement keeps its channel mouths at half density, and both functional SDCs leave the setup of the scan inputs untimed, with a proof; every functional budget is a share of the period. One `make signoff` from a clean checkout of commit aac822d, with `build/` empty, gave SIGNOFF PASS at `hsr_bank`, `hsr_bank-950`, `hsr_top` and `hsr_top-950` with every own check of the project passed, in 71 min 45 s; `make release` then gave SIGNOFF PASS under the release bars at all four in 43 min 52 s, and `make bench-seeds` passed 3,300 of 3,300 seeds (run record "Closing sign-off and release 3.0", release note in `doc/release-3.0.rst`). The open items below stay listed; none of them fails a check.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
Where the grades differ, the table gives both; clock, cell and layout figures belong to the one layout and hold at both.
All figures are from the runs named in the last column, in the closing `make signoff` on a clean checkout of aac822d, whose layouts equal those of the development build on which `runs/signoff.csv` was recorded.

| item | limit | 950 MHz | 850 MHz | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | `hsr_bank-950` PASS, `hsr_top-950` PASS | `hsr_bank` PASS, `hsr_top` PASS | `make signoff` and `make release`, aac822d |
| bench seed regression: every run, seeds 1 to 500 (reset runs) and 1 to 200 (the rest) | every seed passes | 3,300 of 3,300 | the same RTL | `make bench-seeds`, aac822d |
| sustained records per cycle | at least 4.0 | 4.000 | 4.000 | bench `workload` |
| record filling a bucket to warp out | 18 cycles | 16 | 16 | bench `latency` |
| bank setup, hold (sign-off) | 0 | +57.8 ps SS, +9.5 ps FF | +120.6 ps SS, +9.5 ps FF | bank sign-offs |
| top setup, hold, banks by their views (sign-off) | 0 | +15.4 ps SS, +13.8 ps FF | +88.9 ps SS, +13.8 ps FF | top sign-offs |
| flat timing, both levels, flow's extraction, func | 0 | setup +4.2 ps SS; hold +26.1 ps SS, +8.9 ps FF | setup +78.6 ps SS; hold as at 950 | `make flat-timing` |
| flat timing, sign-off's extraction, func | 0 | setup +11.5 ps SS; hold +25.6 ps SS, +9.5 ps FF | setup +79.4 ps SS; hold as at 950 | `make flat-timing-signoff` |
| flat timing, shift mode | 0 | met (setup +3,269 ps, hold +8.9 ps FF) | met | `make flat-timing` |
| H-tree taps matched, SS and FF | 20 ps | 0.8 ps SS, 0.7 ps FF | same layout | `make measure-top` (both grades) |
| insertion delay, any flop or macro clock pin | 595 ps | 579.9 ps SS, 342.8 ps FF | same | same |
| skew across the unit | 100 ps | 63.6 ps SS, 55.7 ps FF | same | same |
| hold buffers | 10% of cell area | bank 3.8%, top level 5.9% | same | `make measure-bank measure-top` |
| SLVT share | 25% of cells | bank 2.7%, top level 4.6% | same | same |
| utilization, routed, of the free core | stated | bank 51.8% (51.4% without spares), top 37.1% (36.5%) | same | same |
| bank Liberty power at the workload (goal) | 30 mW | 23.32 mW | 21.03 mW | bank sign-offs' `liberty_power_mw` |
| bank total power, with the register files' full-activity power for the grid | none | 43.48 mW (1.68 mW a register file) | 39.03 mW (1.5 mW) | bank sign-offs' `power_mw` |
| unit total power, each bank at its own grade's run | none | 182.40 mW | 163.70 mW | top sign-offs' `power_mw` |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.447% | 0.401% | bank sign-offs |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.817% | 0.731% | top sign-offs |
| hit, warp, L1 in / out, AXI4-Lite budgets | 40%, 54.5%, 50.2% / 40%, 45.1% of the period | 421, 573, 528 / 421, 949 ps | 470, 641, 590 / 470, 1,061 ps | constraints/, the sign-off's `sdc` check |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top 26 of 30, 17 of 20 | same | sign-offs |
| layout identity for the next metal-only change | the clean build | 4 of 4 files match `runs/layouts-3.0.sha256` | same layout | `make layout-identity` |
| outline, top pins, bank places, supply grid, H-tree | release 2.2's | unchanged (compared in the routed DEFs) | same layout | run record "Cause classes at 1.052 ns and the attempts that closed them" |

## What is closed and what is open

Closed:
- Two grades on one layout: configurations `hsr_bank`, `hsr_bank-950`, `hsr_top`, `hsr_top-950` with the locked limits of the same names; each grade's design description carries its clock, and each top names its own grade's bank report.
- The functional SDCs derive every budget from a share of the period (`CLK_PERIOD_PS`); the shift SDCs keep their absolute budgets.
- ECO 2's rule in the RTL (the RTL is release 2.2's with ECO 2's patch, byte for byte) and in the specification, interface specification and integration notes; the ECO's stage, patches and configuration have left main (release 2.2's commit keeps them buildable).
- The cause classes of every failing endpoint at 1.052 ns and four attempts, recorded with their worst paths (`runs/025-cause-classes-950.rst`).
- The scan inputs' setup exception in the functional mode, proved by the routed levels' equivalence with scan_en at 0 (`make equivalence-routed`, with a self-test).
- The project's own measurements at both grades: flat timing, clock, cells, and the hand-off's views, SDCs of each grade and a check that the timing views are the same files at both periods.
- Specification, interface specification, design review (DR-19 to DR-22, R-39 to R-42), integration notes and release note `doc/release-3.0.rst`.
- The closing `make signoff` from a clean checkout of aac822d (all four configurations SIGNOFF PASS, every own check passed), `make release` at the four configurations, `make bench-seeds` (3,300 of 3,300) and the layout identity list of release 3.0; releases 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 before it.

Open:
- Inside the bank, the floorplan placed the middle macro column 0.096 um further east than release 2.2 and put 266 of its 559 pins at other places along its west edge, since it derives both from the synthesized netlist; the unit's outline, pins, bank places, grid and H-tree taps are release 2.2's.
- The fast grade's margins are thin: flat setup +4.2 ps at SS on the flow's extraction and +11.5 ps on the sign-off's, the top's own +15.4 ps; hold +8.9 ps at FF. The insertion delay is 579.9 ps against the 595 ps limit.
- No logic was restructured: the P1 lookup and the drain choice read state that changes on the edge before the read, so they kept their depth, and the faster flops and the flow's repair closed them.
- The landing check ran 25 min 30 s beside the closing `make signoff`, above the 20 minutes it aims at (about 20 minutes alone in release 2.2).
- At the top, the sign-off's mutant of a macro gate's SE stuck at 1 survives (the project's macro clock check catches it), and six more survive (mutants 14, 23, 24, 104, 107 and 110; release 2.2's list had 22 where this one has 24), not analysed. Of the bank's four survivors, mutants 30 and 105 are hidden by the page bank balance, while mutants 18 and 20 stay open with neither a run that shows them nor a proof that none can. The mutation bars are met.
- The pool checker runs in the project's simulator and in the seed regression, not in the sign-off's bench, which may not reach inside the design; its rule on alternative draws is argued, not proved.
- The bank's spares are about 1% of its cells in one column of the spine-side band. The floorplan check can't see don't-touch in DEF, nor judge the height of the top's channel row of spares.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval.
- Current density in the grid is not judged, since the kit states no limit. A drain reads all four directory ways and uses one (about 0.01 mW a bank).

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | both levels to GDS at the fast grade's period, the sign-off command at `hsr_bank`, `hsr_bank-950`, `hsr_top` and `hsr_top-950`, and the project's own checks at both grades |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make release` | after `make signoff`: the sign-off command under its release bars at the four configurations |
| `make flat-timing`, `make flat-timing-950`, `make flat-timing-850` | both levels' routed netlists and parasitics timed flat at SS and FF in both modes, at each grade |
| `make flat-timing-signoff` | the same on the sign-off's own extraction, after its whole runs |
| `make equivalence-routed`, `make equivalence-routed-selftest` | the routed netlists of both levels proved against the RTL with scan_en at 0, and a netlist with one inverter turned into a buffer refused |
| `make handoff` | the views that chip integration receives, with each grade's SDCs, into `build/handoff/` |
| `make picture-top-floorplan`, `make picture-top-supply`, `make picture-bank-gates` | the document pictures |
| `make picture-bank-spares`, `make picture-top-spares` | each routed level's spare groups over its die, into `build/` |
| `make bench-seeds`, `make bench-seeds-selftest` | the bench over wide seed ranges on the release RTL, and its self-test on release 2.1's model |
| `make layout-identity`, `make layout-identity-selftest` | the routed DEFs and GDS of both levels against release 3.0's clean build |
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
| `constraints/` | SDC by level and mode; the functional ones take the period from `CLK_PERIOD_PS` |
| `flow/` | the layout scripts, common and per level |
| `tools/` | the make include and scripts that hold the team tools' command lines |
| `scripts/` | the floorplan, constraint, measurement, flat timing, cause class and landing checks, GDS merge and pictures |
| `tests/` | the project's own check benches; `tests/cases/` their bad inputs |
| `signoff/` | sign-off configurations of both grades, their shared parts in `signoff/levels/`, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off reads, one for each level and grade |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the run table and run records |
