Closing sign-off and release 1.0
================================

Run
---

On a clean clone of commit e88025e, with ``build/`` empty and at four threads a tool, ``make signoff`` and then ``make release`` ran one after the other:

- ``make signoff`` built both levels from the RTL to GDS (the bank first, the top in a second make call on the routed bank's views), ran the sign-off command at the bank and then at the top, and then the project's own checks; it ended with exit 0 after 29 min 22 s;
- ``make release`` ran the sign-off command under its release bars at the bank and then at the top, on the same build; it ended with exit 0 after 19 min 18 s.

Both levels gave SIGNOFF PASS in both runs, and the release runs' reports say ``release: true``.
The netlists, the SPEF of both levels and the timing views are byte for byte those that the whole runs on a44f51f read, and every figure equals that run's (setup +60.6 ps at the bank and +30.3 ps at the top at SS, hold +10.2 ps and +3.8 ps, the worst rail's IR drop 0.367% at the bank and 0.853% at the top).
The flat runs' summaries and worst paths are in ``flat-timing.txt`` (the flow's extraction) and ``flat-timing-signoff.txt`` (the sign-off's own extraction at each corner) beside this file, both written by ``make flat-excerpts`` in this run and since replaced by those of release 1.1 (run record "Closing sign-off and release 1.1"); the figures of this run are in the excerpts below.

Two earlier clean runs did not complete: the first built the top on the placed bank's views (fixed in 4a52315), and the second, on 4a52315, passed both sign-offs but failed ``flat-timing-selftest``, whose SPEF cut inside a net was refused by the reader before any net was counted (fixed in 2cf31ed).
A third, on 295afb8, passed everything; e88025e added the scan shift on the routed netlists and the ``release`` target, so the closing run was made again on it.

Excerpts
--------

The summary lines of the log.
The self-tests' own lines are given; the FAIL lines that each self-test expects from its bad input are left out here.

hsr_bank, signoff run in make signoff::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  macros       7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  crossings    4 of 4 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 96 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  corners      11 of 11 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 114 s
    PASS  routing      6 of 6 items passed, 117 s
    PASS  rtl          6 of 6 items passed, 146 s
    PASS  bench        15 of 15 items passed, 214 s
    PASS  exceptions   3 of 3 items passed, 237 s
    PASS  constrained  19 of 19 items passed, 238 s
    PASS  clocks       10 of 10 items passed, 238 s
    PASS  sdc          20 of 20 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 288 s
    PASS  drc          3 of 3 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  power        3 of 3 items passed, 384 s
    PASS  ir           2 of 2 items passed, 447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

hsr_top, signoff run in make signoff::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    4 of 4 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  slack        36 of 36 items passed, 83 s
    PASS  corners      11 of 11 items passed, 86 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 206 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  power        4 of 4 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 262 s
    PASS  clocks       16 of 16 items passed, 262 s
    PASS  constrained  19 of 19 items passed, 262 s
    PASS  sdc          21 of 21 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  ir           2 of 2 items passed, 332 s
    PASS  drc          3 of 3 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 641 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks in make signoff::

    flat: func SS setup WNS 21.9 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 286.8 ps TNS 0.0 ps, hold WNS 8.4 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3332.6 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4685.8 ps TNS 0.0 ps, hold WNS 8.4 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func SS setup WNS 29.7 ps TNS 0.0 ps, hold WNS 1.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 281.9 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3368.9 ps TNS 0.0 ps, hold WNS 1.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4698.9 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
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
    measure: cell_area_um2 3190.3 5582.0 PASS
    measure: hold_area_um2 178.0 319.0 PASS
    measure: hold_area_pct 5.6 10.0 PASS
    measure: slvt_cells_pct 1.8 25.0 PASS
    measure: utilization_pct 34.6 60.0 PASS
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
    handoff-check: hsr_top models PASS, 1425 ports at SS, TT and FF, arc clk -> warp_valid SS 772.0 ps, TT 533.2 ps, FF 397.9 ps
    handoff-check: hsr_bank abstract PASS, 557 signal pins on M4 M5, obstructions on M1 to M5, supply pins on M5 (VDD 468, VSS 468 shapes, 0 straps above the signal layers)
    handoff-check: hsr_bank models PASS, 557 ports at SS, TT and FF, arc clk -> wrp_valid SS 470.6 ps, TT 321.7 ps, FF 237.2 ps
    handoff-selftest: the damaged abstract and the mixed models were refused
    real	29m21.825s
    make signoff exit 0

make release::

    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real	19m18.428s
    make release exit 0
