Closing sign-off and release 2.0
================================

Run
---

Release 2.0 gates the register files' clocks (run record "Register file clock gating (release 2.0)").
On a clean clone of commit 56b93d0, with ``build/`` empty and at four threads a tool, ``make signoff`` and then ``make release`` ran one after the other:

- ``make signoff`` built the bank and the top from the RTL to GDS, ran the sign-off command at ``hsr_bank`` and ``hsr_top``, and then the project's own checks; it ended with exit 0 after 38 min 12 s;
- ``make release`` ran the sign-off command under its release bars at both levels, on the same build; it ended with exit 0 after 22 min 25 s.

Both levels gave SIGNOFF PASS in both runs (29 checks at the bank, 30 at the top with ``levels`` on that bank run, ``record`` passing at both), and the release runs' reports say ``release: true``. Every own check of the project passed, with the self-tests of each.

The routed DEFs of both levels are byte for byte those of the dev build on which the main figures were recorded (commit 137ae34).
At the top, sign-off reads setup +4.8 ps at SS, hold +20.2 ps at SS and +9.2 ps at FF, static IR drop 0.676% on VDD and 0.745% on VSS, and 161.85 mW of total power at the workload; at the bank, setup +60.2 ps, hold +8.8 ps at FF, 0.399% and 0.376%, 20.73 mW of Liberty power against the 30 mW goal and 38.73 mW of total power.
Flat timing of both levels reads func setup +10.3 ps and hold +8.6 ps at SS and +9.5 ps at FF on the flow's extraction, and setup +4.4 ps, hold +6.9 ps at SS and +7.7 ps at FF on the sign-off's own; the summaries and worst paths are in ``flat-timing-2.0.txt`` and ``flat-timing-signoff-2.0.txt`` beside this file, written by ``make flat-excerpts`` in this run.

Excerpts
--------

The summary lines of the log.
The self-tests' own lines are given; the FAIL lines that each self-test expects from its bad input are left out here.

hsr_bank, signoff run in make signoff::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  macros       7 of 7 items passed, 40 s
    PASS  crossings    4 of 4 items passed, 88 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  corners      11 of 11 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 154 s
    PASS  bench        15 of 15 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  routing      6 of 6 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  clocks       10 of 10 items passed, 325 s
    PASS  constrained  19 of 19 items passed, 325 s
    PASS  sdc          20 of 20 items passed, 326 s
    PASS  drc          3 of 3 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  power        3 of 3 items passed, 525 s
    PASS  ir           2 of 2 items passed, 610 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

hsr_top, signoff run in make signoff::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  macros       7 of 7 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    4 of 4 items passed, 89 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  rtl          6 of 6 items passed, 104 s
    PASS  corners      11 of 11 items passed, 108 s
    PASS  slack        36 of 36 items passed, 109 s
    PASS  bench        16 of 16 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  routing      6 of 6 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 256 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 297 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  sdc          21 of 21 items passed, 298 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  drc          3 of 3 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 722 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in make signoff, in the order they ran::

    flat: func SS setup WNS 10.3 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 227.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 2922.0 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4502.6 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func SS setup WNS 4.4 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 223.7 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 2977.5 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4523.1 ps TNS 0.0 ps, hold WNS 7.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat-timing-selftest: the cut parasitics were refused
    measure: cell_area_um2 3932.4 4756.9 PASS
    measure: hold_area_um2 88.9 393.2 PASS
    measure: hold_area_pct 2.3 10.0 PASS
    measure: slvt_cells_pct 2.5 25.0 PASS
    measure: utilization_pct 49.7 60.0 PASS
    measure cells of hsr_bank: passed
    measure: clk_insertion_max_SS_ps 309.1 595.0 PASS
    measure: clk_insertion_min_SS_ps 277.7 595.0 PASS
    measure: clk_skew_SS_ps 31.3 100.0 PASS
    measure clock of hsr_bank at SS: passed
    measure: clk_insertion_max_FF_ps 165.2 595.0 PASS
    measure: clk_insertion_min_FF_ps 144.7 595.0 PASS
    measure: clk_skew_FF_ps 20.5 100.0 PASS
    measure clock of hsr_bank at FF: passed
    measure: cell_area_um2 3242.3 5582.0 PASS
    measure: hold_area_um2 266.6 324.2 PASS
    measure: hold_area_pct 8.2 10.0 PASS
    measure: slvt_cells_pct 2.2 25.0 PASS
    measure: utilization_pct 35.2 60.0 PASS
    measure cells of hsr_top: passed
    measure: axi_clk_insertion_max_SS_ps 537.2 595.0 PASS
    measure: axi_clk_insertion_min_SS_ps 536.0 595.0 PASS
    measure: axi_clk_skew_SS_ps 1.1 100.0 PASS
    measure: clk_insertion_max_SS_ps 573.9 595.0 PASS
    measure: clk_insertion_min_SS_ps 506.3 595.0 PASS
    measure: clk_skew_SS_ps 67.6 100.0 PASS
    measure: tap_spread_SS_ps 3.6 20.0 PASS
    measure clock of hsr_top at SS: passed
    measure: axi_clk_insertion_max_FF_ps 309.6 595.0 PASS
    measure: axi_clk_insertion_min_FF_ps 308.0 595.0 PASS
    measure: axi_clk_skew_FF_ps 1.6 100.0 PASS
    measure: clk_insertion_max_FF_ps 336.2 595.0 PASS
    measure: clk_insertion_min_FF_ps 276.5 595.0 PASS
    measure: clk_skew_FF_ps 59.8 100.0 PASS
    measure: tap_spread_FF_ps 3.4 20.0 PASS
    measure clock of hsr_top at FF: passed
    measure-selftest: the extra hold buffers and the late clock pin were refused
    reset-xcheck: PASS, 11 control outputs known from the first reset edge through 16 idle cycles, 485 clock gate latches known after reset
    reset-xcheck-selftest: the lost reset, the unknown gate enables and the run without gates were caught
    reset-xcheck: PASS, 11 control outputs known from the first reset edge through 16 idle cycles, 485 clock gate latches known after reset
    reset-xcheck-routed-selftest: the damaged netlist and the unknown gate enable were caught
    scan-shift: PASS, 8 chains, 1192 shifts, 120 clock gate latches known from the first shift
    scan-shift: PASS, 8 chains, 1206 shifts, 5 clock gate latches known from the first shift
    scan-shift-selftest: the broken chain was refused by the trace and by the shift, the unknown gate and the shift without gates by the shift
    scan-shift: PASS, 8 chains, 1192 shifts, 120 clock gate latches known from the first shift
    scan-shift: PASS, 8 chains, 1206 shifts, 5 clock gate latches known from the first shift
    eco-selftest: the repairable copy was repaired and the frozen one failed
    equivalence: EQUIVALENT, exit 0, 7.5 s on 4 threads
    equivalence: NOT-EQUIVALENT, exit 1, 33.0 s on 4 threads
    equivalence: the faulty netlist was refused
    BENCH PASS
    macro-clock-check-selftest: the open write gate was caught
    port-duties: 12 register files, clock pin energy 2.690 pJ a cycle, 2.29 mW a port enabled every cycle, predicted 9.10 mW of reads and 4.68 mW of writes, 13.78 mW in all
    handoff-check: hsr_top abstract PASS, 1425 signal pins on M5 M6 M7, obstructions on M1 to M7, supply pins on M8 M9 (VDD 58, VSS 58 shapes, 116 straps above the signal layers)
    handoff-check: hsr_top models PASS, 1425 ports at SS, TT and FF, arc clk -> warp_valid SS 721.1 ps, TT 505.1 ps, FF 382.1 ps
    handoff-check: hsr_top_shift models PASS, 1425 ports at SS, TT and FF, arc clk -> scan_out[0] SS 900.3 ps, TT 631.9 ps, FF 480.3 ps, setup on scan_en SS 2443.3 ps, TT 1599.4 ps, FF 1142.7 ps
    handoff-check: hsr_bank abstract PASS, 557 signal pins on M4 M5, obstructions on M1 to M5, supply pins on M5 (VDD 468, VSS 468 shapes, 0 straps above the signal layers)
    handoff-check: hsr_bank models PASS, 557 ports at SS, TT and FF, arc clk -> wrp_valid SS 551.2 ps, TT 376.6 ps, FF 279.2 ps
    handoff-check: hsr_bank_shift models PASS, 557 ports at SS, TT and FF, arc clk -> scan_out[0] SS 436.6 ps, TT 300.7 ps, FF 224.4 ps, setup on scan_en SS 1543.2 ps, TT 1007.1 ps, FF 714.9 ps
    handoff-selftest: the damaged abstract, the mixed models, the functional shift models, the other bank view and the stale sign-off report were refused

make signoff ended::

    signoff exit=0, real 38m12.462s

hsr_bank, signoff run --release in make release::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  macros       7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    4 of 4 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  electrical   13 of 13 items passed, 109 s
    PASS  slack        36 of 36 items passed, 110 s
    PASS  corners      11 of 11 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 143 s
    PASS  routing      6 of 6 items passed, 157 s
    PASS  bench        15 of 15 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  exceptions   3 of 3 items passed, 266 s
    PASS  clocks       10 of 10 items passed, 266 s
    PASS  constrained  19 of 19 items passed, 266 s
    PASS  sdc          20 of 20 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 344 s
    PASS  drc          3 of 3 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  power        3 of 3 items passed, 477 s
    PASS  ir           2 of 2 items passed, 556 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

hsr_top, signoff run --release in make release::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  macros       7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 97 s
    PASS  corners      11 of 11 items passed, 97 s
    PASS  rtl          6 of 6 items passed, 104 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 234 s
    PASS  routing      6 of 6 items passed, 253 s
    PASS  power        4 of 4 items passed, 295 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  sdc          21 of 21 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  ir           2 of 2 items passed, 427 s
    PASS  drc          3 of 3 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 774 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make release ended::

    release exit=0, real 22m24.783s

