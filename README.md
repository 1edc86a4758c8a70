# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 at the slow corner as two products from one RTL: four mirrored bucket-bank partitions (`hsr_bank`) around a flat spine (`hsr_spine`) in the top level `hsr_top`.
The released unit has four directory ways a bank (12 register-file macros, 48 in the unit) on a die of 187.596 x 281.61 um, signed off at 950 MHz and 850 MHz on one layout.
The eight-way derivative has eight ways a bank (16 macros, 64 in the unit) on a die of 228.42 x 342.63 um, at 850 MHz.

![The routed top level of release 3.0 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the released unit's routed top level (release 3.0, commit aac822d, whose layouts release 3.1 rebuilds byte for byte), drawn by `make picture-top-floorplan` with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The derivative's routed top is `doc/pictures/hsr_top-w8_floorplan.png` and its placed bank `doc/pictures/hsr_bank-w8_macros.png`; the released supply grid, spare groups and register file clock gates are drawn in `doc/pictures/`.

**Status: release 3.1.** The released unit stays as release 3.0 signed it off and is signed off again: SIGNOFF PASS at `hsr_bank`, `hsr_bank-950`, `hsr_top` and `hsr_top-950` in the closing runs on a clean clone of commit 7a5f567 (fast-forwarded to 3b5d305 for run records and documents), with its routed layouts byte-identical to release 3.0's. The eight-way derivative is built, routed and checked beside it from the same scripts, and is **not signed off**: its bank's static IR drop is 0.885% against 0.5%, listed in `signoff/pending` under `hsr_bank-w8` alone, so `hsr_bank-w8` and `hsr_top-w8`, which reads the bank's run, stand open; every other check of both derivative configurations passed. `make release` and `make bench-seeds` were not run for this release. The verdicts, times and the course of the closing runs are in the run record "Closing sign-off and release 3.1" and the release note `doc/release-3.1.rst`; the landing check passed 34 of 34 steps in 32 min 39 s beside the closing runs.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
The released unit's clock, cell and layout figures belong to its one layout and hold at both grades.

| item | limit | released, 950 MHz | released, 850 MHz | derivative, 850 MHz | from |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | `hsr_bank-950`, `hsr_top-950` PASS | `hsr_bank`, `hsr_top` PASS | `hsr_bank-w8`, `hsr_top-w8` open (bank IR drop) | closing runs, clean clone of 7a5f567 |
| directory ways (`bench_directory_ways`) | 4 / 8 | 4 | 4 | 8 | bench |
| sustained records per cycle | at least 4.0 | 4.000 | 4.000 | 4.000 | bench `workload` |
| record filling a bucket to warp out | 18 cycles | 16 | 16 | 16 | bench `latency` |
| synthesized bank cells | 48,000 / 29,000 to 72,000 | 22,657 | same | 35,601 | sign-off `size`, `goals` |
| bank setup, hold (sign-off) | 0 | +57.8 ps SS, +9.5 ps FF | +120.6 ps SS, +9.5 ps FF | +43.8 ps SS, +2.6 ps FF | bank sign-offs |
| top setup, hold, banks by their views (sign-off) | 0 | +15.4 ps SS, +13.8 ps FF | +88.9 ps SS, +13.8 ps FF | +18.5 ps SS, +12.0 ps FF | top sign-offs |
| flat timing, both levels, flow's extraction, func | 0 | setup +4.2 ps SS; hold +8.9 ps FF | setup +78.6 ps SS | setup +9.8 ps SS; hold +27.6 ps SS, +5.4 ps FF | `make flat-timing` |
| flat timing, both levels, sign-off's extraction, func | 0 | setup +11.5 ps SS; hold +9.5 ps FF | setup +79.4 ps SS | setup +12.1 ps SS; hold +23.6 ps SS, +3.2 ps FF | `make flat-timing-signoff` |
| H-tree taps matched, SS and FF | 20 ps | 0.8 ps, 0.7 ps | same layout | 5.9 ps, 5.6 ps | `make measure-top` |
| insertion delay, any flop or macro clock pin | 595 ps | 579.9 ps SS, 342.8 ps FF | same | 570.0 ps SS, 364.5 ps FF | `make measure-top` |
| skew across the unit | 100 ps | 63.6 ps SS, 55.7 ps FF | same | 70.9 ps SS, 64.0 ps FF | `make measure-top` |
| hold buffers | 10% of cell area | bank 3.8%, top 5.9% | same | bank 4.5%, top 7.9% | `make measure-bank measure-top` |
| SLVT share | 25% of cells | bank 2.7%, top 4.6% | same | bank 2.0%, top 1.9% | same |
| utilization, routed, of the free core | stated | bank 51.8%, top 37.1% | same | bank 49.3%, top 28.7% | same |
| bank Liberty power at the workload (goal) | 30 mW / 40 mW | 23.32 mW | 21.03 mW | 31.58 mW | bank sign-offs |
| bank total power, with 1.5 mW a register file for the grid | none | 43.48 mW | 39.03 mW | 55.58 mW | bank sign-offs |
| unit total power | none | 182.40 mW | 163.70 mW | 229.45 mW | top sign-offs |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.447% | 0.401% | **0.885%** VDD, 0.663% VSS (open) | bank sign-offs |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.817% | 0.731% | met | top sign-offs |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top 27 of 30, 17 of 20 | same | bank 28 of 30, 19 of 20; top 26 of 30, 18 of 20 | sign-offs |
| layout identity of the released unit | release 3.0's clean build | 4 of 4 files match `runs/layouts-3.0.sha256` | same layout | | `make layout-identity` |

## What is closed and what is open

Closed:
- The eight-way derivative from the same RTL, with the way count from the define `HSR_DIR_WAYS` that its design descriptions set (`designs/hsr_bank-w8.json`, `designs/hsr_top-w8.json`) and the configurations `hsr_bank-w8` and `hsr_top-w8` with their locked limits; the released product needs no define and keeps release 3.0's layouts byte for byte.
- One set of layout scripts for both products, with each product's settings in `flow/products/` and `make PRODUCT=w8` building the derivative in folders of its own; the derivative's outline from its first synthesis (run record "Eight-way derivative: first synthesis and outline") and its floorplan and closing attempts ("Eight-way derivative: floorplan and closing attempts").
- The bench and reference model take the way count from the define, every run passes at four and at eight ways and prints `FIGURE directory_ways N`, and every own check of a product shows the way count it ran at.
- The top's survivors of release 3.0 (mutant 14 killed by the `warp_turns` follow-up; 24, 104, 107 and 110 answered in the design review) and the derivative's (mutant 29 killed by the eviction order case; 5 and 7 answered).
- Specification, design review (DR-23 to DR-26, R-43 to R-51), integration notes and release note `doc/release-3.1.rst`.

Open:
- The derivative's bank misses its static IR drop (0.885% VDD, 0.663% VSS against 0.5%). The worst points are the first directory column's four macros: where that column's centre strap pair would overlap a regular strap, the power grid generator left out its VDD strap. The VSS point stands beside the clock tree's west buffers. The fix (the centre pair moved clear of the regular straps, wider straps over the directory columns) was found after the closing build and is not yet tried, so the three attempts that a pending row needs were not made. Both derivative configurations stand open on it.
- The derivative's bank clock tree takes up to 306.8 ps in the flow's report, over the 300 ps that the specification gives the bank, while the unit's insertion is 570.0 ps at SS against 595 ps; its bank hold margin at sign-off is +2.6 ps at FF.
- `make release` and `make bench-seeds` were not run for release 3.1: the closing runs of six configurations, with one configuration run again, took the session's time. The seed regression runs at either way count (`make bench-seeds`, `make PRODUCT=w8 bench-seeds`); seeds 1 to 20 of every run passed at four and at eight ways on the bench before its two newest cases were added, and not since.
- The released product's open items of release 3.0 stand: thin fast-grade margins, insertion 579.9 ps of 595, no logic restructured, bank mutants 18 and 20 and top mutant 23 with neither a test nor a proof, the pool checker outside the sign-off's bench, one column of spares, the CLEAR-alone interval, current density not judged, power and IR on the typical-only register file view.
- The landing check took 32 min 39 s beside the closing runs, against its aim of 20 minutes; it runs the derivative's steps beside the released ones.

## Using the repository

| command | what it does |
|---|---|
| `make` | both levels from RTL through placement, with their checks and pictures |
| `make PRODUCT=w8 ...` | any target below for the eight-way derivative, in folders of its own (`build/hsr_bank-w8`, `build/hsr_top-w8`, `build/handoff-w8`, ...) |
| `make ci` | the landing check that CI runs (`.ci/run`), ending with a pass and fail count |
| `make signoff` | both products' layouts to GDS side by side, the sign-off command at `hsr_bank`, `hsr_bank-950`, `hsr_top`, `hsr_top-950`, `hsr_bank-w8` and `hsr_top-w8`, one at a time, and the project's own checks of each product |
| `make route-bank gds-bank`, `make route-top gds-top` | one level to GDS |
| `make release` | after `make signoff`: the sign-off command under its release bars at the six configurations |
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
| `flow/` | the layout scripts, common and per level, and each product's settings in `flow/products/` |
| `tools/` | the make include and scripts that hold the team tools' command lines |
| `scripts/` | the floorplan, constraint, measurement, flat timing, cause class and landing checks, GDS merge and pictures |
| `tests/` | the project's own check benches; `tests/cases/` their bad inputs |
| `signoff/` | sign-off configurations of both grades, their shared parts in `signoff/levels/`, the locked limits and the open items |
| `designs/` | the design descriptions that the sign-off reads, one for each level and grade |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the run table and run records |
