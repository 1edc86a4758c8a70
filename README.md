# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 at the slow corner as two products from one RTL: four mirrored bucket-bank partitions (`hsr_bank`) around a flat spine (`hsr_spine`) in the top level `hsr_top`.
The released unit has four directory ways a bank (12 register-file macros, 48 in the unit) on a die of 187.596 x 281.61 um, timed at 950 MHz and 850 MHz on one layout.
The eight-way derivative has eight ways a bank (16 macros, 64 in the unit) on a die of 228.42 x 342.63 um, at 850 MHz.

![The routed top level of release 3.3 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the released unit's routed top level of release 3.3, drawn by `make picture-top-floorplan` from the closing build with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The derivative's routed top is `doc/pictures/hsr_top-w8_floorplan.png` and its placed bank `doc/pictures/hsr_bank-w8_macros.png`; the released supply grid, spare groups and register file clock gates are drawn in `doc/pictures/`.

**Status: release 3.3, not signed off.** The AXI4-Lite ready flops now take the falling edge of `axi_clk`, so each ready is low at the first `axi_clk` edge after a `clk` edge that samples `rst_n` low while the ready path keeps the unchanged AXI output budget, and both products' top levels are new layouts; the banks are unchanged (the released bank's routed DEF is the same file as release 3.2's). In the closing runs on a clean clone of commit 03d22fb (fast-forwarded to 0a227cc, a change of the reset X check's bench alone, before the project's own checks; run record "Closing sign-off of release 3.3"), the sign-off command passed at `hsr_bank`, `hsr_bank-950`, `hsr_top` and `hsr_top-950`; the derivative stands open as in release 3.2 (`hsr_bank-w8` on its bank IR drop, `hsr_top-w8` on that run), both run again in the same clone after the first run of `hsr_bank-w8` was ended for memory. Every own check passed (the hand-off's grade check after its change in commit ac04707, run again in the clone) but flat timing on the sign-off's extraction, which misses setup at SS by 6.7 ps at the three ready ports at 950 MHz and by 7.9 ps at one L1 output in the derivative (both pass on the flow's extraction, and the released unit passes at 850 MHz); the miss is listed in `signoff/pending` with its cause, so neither product is signed off. The released top's hold buffers are back to 9.3% of its cell area and the derivative's skew to 86.1 ps. `make bench-seeds` passed 3,300 of 3,300 runs at each way count, the landing check passed 34 of 34 steps on commit ac04707 in 27 min 21 s, after the closing runs (the later commits change documents, run records and pending rows only), and `make release` was not run for this release.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty, from the closing runs of release 3.3.
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
The released unit's clock, cell and layout figures belong to its one layout and hold at both grades.

| item | limit | released, 950 MHz | released, 850 MHz | derivative, 850 MHz | from |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | `hsr_bank-950`, `hsr_top-950` PASS | `hsr_bank`, `hsr_top` PASS | `hsr_bank-w8`, `hsr_top-w8` open (bank IR drop) | closing runs |
| directory ways (`bench_directory_ways`) | 4 / 8 | 4 | 4 | 8 | bench |
| sustained records per cycle | at least 4.0 | 4.000 | 4.000 | 4.000 | bench `workload` |
| record filling a bucket to warp out | 18 cycles | 16 | 16 | 16 | bench `latency` |
| synthesized bank cells | 48,000 / 29,000 to 72,000 | 22,657 | same | 35,601 | sign-off `size`, `goals` |
| bank setup, hold (sign-off) | 0 | +57.8 ps SS, +9.5 ps FF | +120.6 ps SS, +9.5 ps FF | +43.8 ps SS, +2.6 ps FF | bank sign-offs |
| top setup, hold, banks by their views (sign-off) | 0 | +12.9 ps SS, +5.0 ps FF | +45.6 ps SS, +5.0 ps FF | +18.5 ps SS, +13.1 ps FF | top sign-offs |
| flat timing, both levels, flow's extraction, func | 0 | +6.2 ps setup SS; hold +22.5 ps SS, +8.9 ps FF | +18.3 ps setup SS | +1.8 ps setup SS; hold +27.6 ps SS, +5.4 ps FF | `make flat-timing` |
| flat timing, both levels, sign-off's extraction, func | 0 | **-6.7 ps** setup SS (ready ports); hold +2.9 ps SS, +4.1 ps FF | +5.5 ps setup SS | **-7.9 ps** setup SS (`l1_out_data[137]`); hold +26.8 ps SS, +3.2 ps FF | `make flat-timing-signoff` |
| H-tree taps matched, SS and FF | 20 ps | 0.8 ps, 0.7 ps | same layout | 5.9 ps, 5.6 ps | `make measure-top` |
| insertion delay, any flop or macro clock pin | 595 ps | 579.9 ps SS, 342.7 ps FF | same | 570.0 ps SS, 364.5 ps FF | `make measure-top` |
| skew across the unit, each clock | 100 ps | `clk` 71.4 ps SS, 56.9 ps FF; `axi_clk` 55.7 ps, 44.9 ps | same | `clk` 86.1 ps SS, 77.6 ps FF; `axi_clk` 56.2 ps, 34.0 ps | `make measure-top` |
| hold buffers | 10% of cell area | bank 3.8%, top 9.3% | same | bank 4.5%, top 5.9% | `make measure-bank measure-top` |
| SLVT share | 25% of cells | bank 2.7%, top 8.5% | same | bank 2.0%, top 2.4% | same |
| utilization, routed, of the free core | stated | bank 51.8%, top 36.2% | same | bank 49.3%, top 28.4% | same |
| bank Liberty power at the workload (goal) | 30 mW / 40 mW | 23.32 mW | 21.03 mW | 31.58 mW | bank sign-offs |
| bank total power, with 1.5 mW a register file for the grid | none | 43.48 mW | 39.03 mW | 55.58 mW | bank sign-offs |
| unit total power | none | 182.32 mW | 163.63 mW | 229.48 mW | top sign-offs |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.447% | 0.401% | **0.885%** VDD, 0.663% VSS (open) | bank sign-offs |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.788% | 0.706% | 0.833% | top sign-offs |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top 27 of 30, 18 of 20 | same | bank 28 of 30, 19 of 20; top 26 of 30, 19 of 20 | sign-offs |
| seed regression, every run | all pass | 3,300 of 3,300 | same RTL | 3,300 of 3,300 | `make bench-seeds` |

## What is closed and what is open

Closed:
- The AXI4-Lite readies: each ready port is a flop on the falling edge of `axi_clk`, the `clk` edge between two `axi_clk` edges, that takes its `axi_clk` flop gated by `core_ready`, so a ready is low at the first `axi_clk` edge after a `clk` edge that samples `rst_n` low in either phase, and seen at the `axi_clk` edges nothing else changes (specification, sections "Registers and counters" and "Resets"). The port no longer changes right after an `axi_clk` edge, so the ready path has half the period less the AXI budget for setup and half a period of hold, counted from `axi_clk`'s mean like the other AXI outputs (section "Timing budgets"). The bench's `reset_phase` case and its check of every AXI handshake against `rst_n` pass at four and eight ways.
- The ready flops are SDFLx4 at SLVT on a leaf of the `axi_clk` tree set by its falling edge, which the tree passes some 60 ps more slowly than the rising one; they open scan chain 39 (`make scan-shift-top`). The top sign-offs pass their port timing (+33.4 ps at 950 MHz at SS) and port skew (33.6 ps of the 105 ps allowed).
- The released top's hold buffers: the clock stage no longer repairs hold on global routes, which read the long wires to the receive registers' clock gates at twice their extracted delay, and the released product's receive gates have leaves of their own 20 ps ahead; 9.3% of the cell area (12.4% in release 3.2). The derivative keeps its receive gates in place, and its skew is 86.1 ps (100.8 ps). The top's ECO stage fails on any negative slack again.
- The specification states the scanner's step while a drain request waits for room in P0, and the four-state reset check expects the readies known from the first falling edge of `axi_clk`.
- Design review DR-29 (the second timed path of a ready flop on every `clk` edge), R-54 (the tree's slow falling edge) and R-55 (hold repaired on global routes); DR-27 and DR-28 state the present fix; integration notes and release note `doc/release-3.3.rst`.
- The earlier ECOs' patches, stage scripts and configurations are kept in `eco/`, outside the build and the landing check; `eco/README.rst` names the commits at which they run (ECO 1 at d981234, ECO 2 at fc1a1e4). The check of the layouts against release 3.0's clean build (`make layout-identity`) runs at 539e913.

Open:
- Flat timing across both levels on the sign-off's extraction misses setup at SS by 6.7 ps at the three ready ports in the released unit at 950 MHz, and by 7.9 ps at `l1_out_data[137]` in the derivative; both pass on the flow's extraction and in each level's sign-off, and the released unit passes at 850 MHz. The ready flops' lead, set at 65 ps on global routes, came to 33.6 ps on the extraction; a 95 ps lead met flat timing at 950 MHz on a development build, but that layout's top then missed hold by 1.1 ps at FF on bank ne's warp bits, so it is not yet taken. The derivative's `l1_out_data[137]` runs through eleven buffers and an inverter from its register to the pin.
- The derivative's bank still misses its static IR drop (0.885% VDD, 0.663% VSS against 0.5%), whose fix, the first directory column's centre strap pair moved clear of the regular straps, is not yet tried; its bank clock tree takes up to 306.8 ps, over the bank's 300 ps share, and its bank hold at sign-off is +2.6 ps at FF.
- The released top's hold at sign-off is +5.0 ps at FF, on the flow's 15 ps routed margin.
- The released product's open items of release 3.0 stand: thin fast-grade margins, no logic restructured, bank mutants 18 and 20 and top mutant 23 with neither a test nor a proof, the pool checker outside the sign-off's bench, one column of spares, the CLEAR-alone interval, current density not judged, power and IR on the typical-only register file view.
- The landing check took 27 min 21 s, against its aim of 20 minutes.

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
| `eco/` | the earlier ECOs' patches and scripts, kept outside the build, with the commits that run them |
