Closing sign-off and release 1.1
================================

Run
---

Release 1.1 carries the fix of the run record "Port budgets read before the wires": the top's route and ECO stages read the constraints again on the extracted wires.
On a clean clone of commit bbe4e29, with ``build/`` empty and at four threads a tool, ``make signoff`` and then ``make release`` ran one after the other:

- ``make signoff`` built both levels from the RTL to GDS, ran the sign-off command at the bank and then at the top, and then the project's own checks; it ended with exit 0 after 36 min 46 s;
- ``make release`` ran the sign-off command under its release bars at the bank and then at the top, on the same build; it ended with exit 0 after 21 min 3 s.

Both levels gave SIGNOFF PASS in both runs, and the release runs' reports say ``release: true``.
The bank is the bank of release 1.0, its figures unchanged.
At the top, sign-off reads setup +21.5 ps at SS (release 1.0: +30.3 ps), hold +24.4 ps at SS and +11.2 ps at FF (+3.8 and +5.8 ps), static IR drop 0.704% on VDD and 0.852% on VSS, and 255.7 mW at the workload.
Flat timing reads func setup +14.6 ps and hold +24.8 ps at SS and hold +10.9 ps at FF on the flow's extraction, and setup +20.8 ps, hold +22.7 ps at SS and +10.2 ps at FF on the sign-off's own; the summaries and worst paths are in ``flat-timing.txt`` and ``flat-timing-signoff.txt`` beside this file, written by ``make flat-excerpts`` in this run.
The top's hold cells are 6.4% of its cell area (5.6% in release 1.0), and its clock tree measures as before.
A further whole run of the top with ``--record`` on the same build wrote the top's figures into ``signoff.csv``.

Excerpts
--------

The summary lines of the log.
The self-tests' own lines are given; the FAIL lines that each self-test expects from its bad input are left out here.

hsr_bank, signoff run in make signoff::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  macros       7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    4 of 4 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  corners      11 of 11 items passed, 154 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  routing      6 of 6 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  bench        15 of 15 items passed, 359 s
    PASS  exceptions   3 of 3 items passed, 361 s
    PASS  clocks       10 of 10 items passed, 361 s
    PASS  constrained  19 of 19 items passed, 361 s
    PASS  sdc          20 of 20 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  drc          3 of 3 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  power        3 of 3 items passed, 540 s
    PASS  ir           2 of 2 items passed, 621 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

hsr_top, signoff run in make signoff::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  macros       7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    4 of 4 items passed, 72 s
    PASS  rtl          6 of 6 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 84 s
    PASS  slack        36 of 36 items passed, 85 s
    PASS  corners      11 of 11 items passed, 86 s
    PASS  bench        16 of 16 items passed, 195 s
    PASS  routing      6 of 6 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  clocks       16 of 16 items passed, 326 s
    PASS  constrained  19 of 19 items passed, 326 s
    PASS  sdc          21 of 21 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  power        4 of 4 items passed, 354 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks in make signoff::

    flat: func SS setup WNS 14.6 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 272.3 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3259.3 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4647.0 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func SS setup WNS 20.8 ps TNS 0.0 ps, hold WNS 22.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 265.6 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3296.1 ps TNS 0.0 ps, hold WNS 22.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4658.4 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat-timing-selftest: the cut parasitics were refused
    measure: cell_area_um2 3923.8 4756.9 PASS
    measure: hold_area_um2 83.8 392.4 PASS
    measure: hold_area_pct 2.1 10.0 PASS
    measure: slvt_cells_pct 1.4 25.0 PASS
    measure: utilization_pct 49.6 60.0 PASS
    measure: clk_insertion_max_SS_ps 316.5 595.0 PASS
    measure: clk_insertion_min_SS_ps 288.2 595.0 PASS
    measure: clk_skew_SS_ps 28.3 100.0 PASS
    measure: clk_insertion_max_FF_ps 171.2 595.0 PASS
    measure: clk_insertion_min_FF_ps 153.2 595.0 PASS
    measure: clk_skew_FF_ps 18.0 100.0 PASS
    measure: cell_area_um2 3195.3 5582.0 PASS
    measure: hold_area_um2 204.9 319.5 PASS
    measure: hold_area_pct 6.4 10.0 PASS
    measure: slvt_cells_pct 1.9 25.0 PASS
    measure: utilization_pct 34.7 60.0 PASS
    measure: axi_clk_insertion_max_SS_ps 545.8 595.0 PASS
    measure: axi_clk_insertion_min_SS_ps 544.6 595.0 PASS
    measure: axi_clk_skew_SS_ps 1.3 100.0 PASS
    measure: clk_insertion_max_SS_ps 579.2 595.0 PASS
    measure: clk_insertion_min_SS_ps 520.3 595.0 PASS
    measure: clk_skew_SS_ps 59.0 100.0 PASS
    measure: tap_spread_SS_ps 4.6 20.0 PASS
    measure: axi_clk_insertion_max_FF_ps 313.9 595.0 PASS
    measure: axi_clk_insertion_min_FF_ps 312.4 595.0 PASS
    measure: axi_clk_skew_FF_ps 1.5 100.0 PASS
    measure: clk_insertion_max_FF_ps 343.1 595.0 PASS
    measure: clk_insertion_min_FF_ps 277.1 595.0 PASS
    measure: clk_skew_FF_ps 65.9 100.0 PASS
    measure: tap_spread_FF_ps 4.3 20.0 PASS
    measure-selftest: the extra hold buffers and the late clock pin were refused
    reset-xcheck: PASS, 11 control outputs known from the first reset edge through 16 idle cycles
    scan-chains: hsr_bank, 4633 scan flops
    scan-shift: PASS, 8 chains, 1192 shifts
    scan-chains: hsr_top, 4197 scan flops
    scan-chains: chains 0 to 7 are shifted inside u_bank_nw
    scan-chains: chains 8 to 15 are shifted inside u_bank_ne
    scan-chains: chains 16 to 23 are shifted inside u_bank_sw
    scan-chains: chains 24 to 31 are shifted inside u_bank_se
    scan-shift: PASS, 8 chains, 1206 shifts
    scan-chains: hsr_bank, 4633 scan flops
    scan-shift: PASS, 8 chains, 1192 shifts
    scan-chains: hsr_top, 4197 scan flops
    scan-chains: chains 0 to 7 are shifted inside u_bank_nw
    scan-chains: chains 8 to 15 are shifted inside u_bank_ne
    scan-chains: chains 16 to 23 are shifted inside u_bank_sw
    scan-chains: chains 24 to 31 are shifted inside u_bank_se
    scan-shift: PASS, 8 chains, 1206 shifts
    eco-selftest: the repairable copy was repaired and the frozen one failed
    handoff-check: hsr_top abstract PASS, 1425 signal pins on M5 M6 M7, obstructions on M1 to M7, supply pins on M8 M9 (VDD 58, VSS 58 shapes, 116 straps above the signal layers)
    handoff-check: hsr_top models PASS, 1425 ports at SS, TT and FF, arc clk -> warp_valid SS 772.2 ps, TT 533.3 ps, FF 398.0 ps
    handoff-check: hsr_bank abstract PASS, 557 signal pins on M4 M5, obstructions on M1 to M5, supply pins on M5 (VDD 468, VSS 468 shapes, 0 straps above the signal layers)
    handoff-check: hsr_bank models PASS, 557 ports at SS, TT and FF, arc clk -> wrp_valid SS 470.6 ps, TT 321.7 ps, FF 237.2 ps
    handoff-selftest: the damaged abstract and the mixed models were refused
    real	36m45.945s
    make signoff exit 0

make release::

    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real	21m2.563s
    make release exit 0
