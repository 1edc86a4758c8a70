# Zvolen-HSR

Zvolen-HSR is the hit shader reordering unit of a GPU ray-tracing core, one in each streaming multiprocessor.
It takes up to four hit records per cycle, collects records with the same shader key and coherence hint into buckets, and sends each full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It is built in ASAP7 at the slow corner as two products from one RTL: four mirrored bucket-bank partitions (`hsr_bank`) around a flat spine (`hsr_spine`) in the top level `hsr_top`.
The released unit has four directory ways a bank (12 register-file macros, 48 in the unit) on a die of 187.596 x 281.61 um, timed at 950 MHz and 850 MHz on one layout.
The eight-way derivative has eight ways a bank (16 macros, 64 in the unit) on a die of 228.42 x 342.63 um, at 850 MHz.

![The routed top level of release 3.4 with the layers above M7 hidden: four banks, the spine column, the channel, the pins on each edge, the H-tree (green) and the L1 bus (cyan)](doc/pictures/hsr_top_floorplan.png)

The picture is the released unit's routed top level of release 3.4, drawn by `make picture-top-floorplan` from the closing build with M8, M9, the supply nets and the plain signal wires hidden; the banks show as their abstracts. The derivative's routed top is `doc/pictures/hsr_top-w8_floorplan.png` and its placed bank `doc/pictures/hsr_bank-w8_macros.png`; the released supply grid, spare groups and register file clock gates are drawn in `doc/pictures/`.

**Status: release 3.4; the released unit is signed off at both grades, the derivative is not.** The routed stages of both levels now judge, repair and save on an extraction equal to the sign-off's (the layout tool's own extraction had read the long clock leaves lighter and most other nets heavier), the AXI ready flops' falling edge is set 95 ps ahead on global routes (62 ps on the extracted layout), and both products' top levels and the derivative's bank are new layouts; the released bank's routed DEF is the same file as release 3.3's. In the closing runs on the development build (layouts from the files of commit 6e46a47, `make release` at 8027876; run record "Closing sign-off of release 3.4"), the sign-off command passed at `hsr_bank`, `hsr_bank-950`, `hsr_top` and `hsr_top-950`, also under its release bars, and flat timing of both levels passed on the sign-off's extraction at both grades and in the derivative. The derivative stays open on its bank's static IR drop, as since release 3.1 (`hsr_bank-w8` open on `ir`, `hsr_top-w8` on that run), and fails the release bars on it. Every own check of both products passed; `make bench-seeds` was not run again, since the RTL is release 3.3's, on which it passed 3,300 of 3,300 runs at each way count. The landing check (`.ci/run` on a clean clone with an emptied environment) passed 34 of 34 steps on commit f88dd5a in 23 min 58 s; the later commits change documents and run records only.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) and FF with 5% derates and 35 ps setup, 8 ps hold uncertainty, from the closing runs of release 3.4 (run record "Closing sign-off of release 3.4").
The register-file macro has a typical view only, so every figure that times it, and the power and IR drop that rest on its Liberty power, are estimates.
The released unit's clock, cell and layout figures belong to its one layout and hold at both grades.
The flow's extraction and the sign-off's are made by the same engine with the same rules, so flat timing reads the same on both.

| item | limit | released, 950 MHz | released, 850 MHz | derivative, 850 MHz | from |
|---|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | `hsr_bank-950`, `hsr_top-950` PASS | `hsr_bank`, `hsr_top` PASS | `hsr_bank-w8`, `hsr_top-w8` open (bank IR drop) | closing runs |
| release bars (`make release`) | pass | `hsr_bank-950`, `hsr_top-950` pass | `hsr_bank`, `hsr_top` pass | both fail (bank IR drop listed as open) | `make release` |
| directory ways (`bench_directory_ways`) | 4 / 8 | 4 | 4 | 8 | bench |
| sustained records per cycle | at least 4.0 | 4.000 | 4.000 | 4.000 | bench `workload` |
| record filling a bucket to warp out | 18 cycles | 16 | 16 | 16 | bench `latency` |
| synthesized bank cells | 48,000 / 29,000 to 72,000 | 22,657 | same | 35,601 | sign-off `size`, `goals` |
| bank setup, hold (sign-off) | 0 | +57.8 ps SS, +9.5 ps FF | +120.6 ps SS, +9.5 ps FF | +42.4 ps SS, +9.3 ps FF | bank sign-offs |
| top setup, hold, banks by their views (sign-off) | 0 | +49.6 ps SS, +5.7 ps FF | +74.6 ps SS, +5.7 ps FF | +25.4 ps SS, +6.1 ps FF | top sign-offs |
| flat timing, both levels, sign-off's extraction, func | 0 | +17.1 ps setup SS (ready ports); hold +23.1 ps SS, +5.7 ps FF | +29.2 ps setup SS | +33.2 ps setup SS (ready ports); hold +17.5 ps SS, +6.2 ps FF | `make flat-timing-signoff` |
| flat timing, both levels, flow's extraction, func | 0 | the same | the same | the same | `make flat-timing` |
| ready ports' clock ahead of the other `axi_clk` registers' mean, SS | 5% of the `axi_clk` period (105.2 ps, 117.6 ps) | 62.0 ps | same | 70.0 ps | sign-off `clocks` |
| H-tree taps matched, SS and FF | 20 ps | 0.8 ps, 0.7 ps | same layout | 5.9 ps, 5.6 ps | `make measure-top` |
| insertion delay, any flop or macro clock pin | 595 ps | 579.9 ps SS, 342.7 ps FF | same | 570.0 ps SS, 364.5 ps FF | `make measure-top` |
| skew across the unit, each clock | 100 ps | `clk` 69.7 ps SS, 55.3 ps FF; `axi_clk` 90.2 ps, 59.9 ps | same | `clk` 90.1 ps SS, 76.9 ps FF; `axi_clk` 88.8 ps, 49.0 ps | `make measure-top` |
| hold buffers | 10% of cell area | bank 3.8%, top 6.6% | same | bank 4.5%, top 8.6% | `make measure-bank measure-top` |
| SLVT share | 25% of cells | bank 2.7%, top 3.6% | same | bank 2.0%, top 2.3% | same |
| utilization, routed, of the free core | stated | bank 51.8%, top 34.3% | same | bank 49.3%, top 28.8% | same |
| bank Liberty power at the workload (goal) | 30 mW / 40 mW | 23.32 mW | 21.03 mW | 31.58 mW | bank sign-offs |
| bank total power, with 1.5 mW a register file for the grid | none | 43.48 mW | 39.03 mW | 55.58 mW | bank sign-offs |
| unit total power | none | 181.93 mW | 163.28 mW | 229.33 mW | top sign-offs |
| static IR drop, bank (from its M5 pins) | 0.5% | 0.447% | 0.401% | **0.885%** VDD, 0.663% VSS (open) | bank sign-offs |
| static IR drop, top (from the bumps to the banks' pins) | 2.5% | 0.817% | 0.732% | 0.852% | top sign-offs |
| mutation bars, all and control | 85% and 70% | bank 27 of 30, 19 of 20; top 27 of 30, 18 of 20 | same | bank 28 of 30, 19 of 20; top 26 of 30, 19 of 20 | sign-offs |
| seed regression, every run | all pass | 3,300 of 3,300 (release 3.3's RTL, unchanged) | same RTL | 3,300 of 3,300 (the same) | `make bench-seeds` |

## What is closed and what is open

Closed:
- Flat timing across both levels on the sign-off's extraction, at SS and FF, setup and hold, at both grades and in the derivative (figures above; `runs/flat-timing-signoff-3.4-*.txt`). The cause of release 3.3's misses was the flow's extraction: the ECO stages of both levels now extract the routed layout with the sign-off's engine, rules and via resistances (the open layout tool, `flow/common/extract.tcl`; on release 3.3's top its SPEF equalled the sign-off's line for line) and judge, repair and save on it, and the bank's views, flat timing and the hand-off's bank models read the same parasitics. Only the route stages' repair rounds still read the layout tool's extraction, within their margins.
- The AXI ready flops' falling edge is set 95 ps ahead of the other `axi_clk` registers' mean on global routes, which the extraction reads as 62.0 ps of the 105.2 ps allowed at 950 MHz (70.0 ps of 117.6 ps in the derivative); the ready ports meet flat timing by 17.1 ps at 950 MHz. Each ready is still a flop on the falling edge of `axi_clk`, low at the first `axi_clk` edge after a `clk` edge that samples `rst_n` low in either phase; the bench's `reset_phase` case and its check of every AXI handshake against `rst_n` pass at four and eight ways (`make pool-check`), and the four-state reset check on the routed netlists passes at both.
- The derivative's `l1_out_data[137]` and every other L1 output meet flat timing: its worst setup ends are the ready ports at +33.2 ps, and a diagnostic flat run read the worst L1 output at +165.7 ps (run record "The flow's extraction made equal to the sign-off's, and the top layouts of release 3.4").
- The derivative's receive gate that keeps its place in the tree is brought to the spine's mean when its registers come early (bank se's did, which put the unit's skew at 107.2 ps on the first layout of this release; now 90.1 ps). The derivative's bank hold at sign-off is +9.3 ps (+2.6 ps in release 3.3), the released top's +5.7 ps, and the released top's hold buffers take 6.6% of its cell area (9.3%).
- Design review R-56, the specification's ready lead, the integration notes' figures and parasitics, release note `doc/release-3.4.rst`, run records "The flow's extraction made equal to the sign-off's, and the top layouts of release 3.4" and "Closing sign-off of release 3.4".
- The earlier ECOs' patches, stage scripts and configurations are kept in `eco/`, outside the build and the landing check; `eco/README.rst` names the commits at which they run (ECO 1 at d981234, ECO 2 at fc1a1e4). The check of the layouts against release 3.0's clean build (`make layout-identity`) runs at 539e913. This release needed no ECO or metal change script.

Open:
- The derivative's bank still misses its static IR drop (0.885% VDD, 0.663% VSS against 0.5%), whose fix, the first directory column's centre strap pair moved clear of the regular straps, is not yet tried; its bank clock tree takes up to 306.8 ps in the flow's report, over the bank's 300 ps share. Neither derivative configuration is signed off, and their release bars fail on it.
- The released top's hold at sign-off and in flat timing is +5.7 ps at FF, and its `axi_clk` skew 90.2 ps of 100 ps, which the ready flops' lead takes up.
- The released product's open items of release 3.0 stand: thin fast-grade margins, no logic restructured, bank mutants 18 and 20 and top mutant 23 with neither a test nor a proof, the pool checker outside the sign-off's bench, one column of spares, the CLEAR-alone interval, current density not judged, power and IR on the typical-only register file view.
- The landing check took 23 min 58 s, against its aim of 20 minutes.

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
