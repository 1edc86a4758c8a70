Closing sign-off and release 1.2
================================

Run
---

Release 1.2 carries ECO 1 (run record "ECO 1: STALL_CYCLES counts back-pressure only").
On a clean clone of commit 25b40c5, with ``build/`` empty and at four threads a tool, ``make signoff`` and then ``make release`` ran one after the other:

- ``make signoff`` built the bank and release 1.1's top from the RTL to GDS, then ECO 1 (the patched copy, its synthesis, the scripted change of the routed top and its GDS), ran the sign-off command at ``hsr_bank``, ``hsr_top`` and ``hsr_top-eco1``, and then the project's own checks; it ended with exit 0 after 47 min 20 s;
- ``make release`` ran the sign-off command under its release bars at the same three configurations, on the same build; it ended with exit 0 after 30 min 53 s.

Every configuration gave SIGNOFF PASS in both runs, and the release runs' reports say ``release: true``.

The bank and release 1.1's top came out as in release 1.1: their routed DEFs are byte for byte those that commit ad54b47, whose flow is release 1.1's, built earlier on the same machine, and the ECO's routed DEF is byte for byte that of the dev build on which the ECO configuration was recorded.
At the ECO's top, sign-off reads setup +21.5 ps at SS, hold +24.4 ps at SS and +11.1 ps at FF, static IR drop 0.705% on VDD and 0.852% on VSS, and 255.7 mW at the workload; its frozen check passed with 5 cells added and 25 nets routed again, each at its goal.
Flat timing of the ECO's top with the bank reads func setup +14.6 ps and hold +24.7 ps at SS and hold +10.9 ps at FF on the flow's extraction, and setup +20.8 ps, hold +22.8 ps at SS and +10.2 ps at FF on the sign-off's own; the summaries and worst paths are in ``flat-timing-eco1.txt`` and ``flat-timing-signoff-eco1.txt`` beside this file (and those of release 1.1's top in ``flat-timing.txt`` and ``flat-timing-signoff.txt``), written by ``make flat-excerpts`` in this run.

Excerpts
--------

The summary lines of the log.
The self-tests' own lines are given; the FAIL lines that each self-test expects from its bad input are left out here.

hsr_bank, signoff run in make signoff::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  macros       7 of 7 items passed, 34 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   13 of 13 items passed, 101 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 129 s
    PASS  rtl          6 of 6 items passed, 141 s
    PASS  routing      6 of 6 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  exceptions   3 of 3 items passed, 240 s
    PASS  clocks       10 of 10 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  sdc          20 of 20 items passed, 240 s
    PASS  bench        15 of 15 items passed, 257 s
    PASS  gatesim      24 of 24 items passed, 310 s
    PASS  drc          3 of 3 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  power        3 of 3 items passed, 420 s
    PASS  ir           2 of 2 items passed, 486 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

hsr_top (release 1.1's top), signoff run in make signoff::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  macros       7 of 7 items passed, 63 s
    PASS  crossings    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        36 of 36 items passed, 94 s
    PASS  corners      11 of 11 items passed, 98 s
    PASS  rtl          6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  routing      6 of 6 items passed, 245 s
    PASS  power        4 of 4 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 277 s
    PASS  clocks       16 of 16 items passed, 277 s
    PASS  constrained  19 of 19 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  sdc          21 of 21 items passed, 280 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  drc          3 of 3 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 637 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

hsr_top-eco1, signoff run in make signoff::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  frozen       6 of 6 items passed, 81 s
    PASS  corners      11 of 11 items passed, 89 s
    PASS  crossings    4 of 4 items passed, 92 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  rtl          6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  clocks       16 of 16 items passed, 249 s
    PASS  constrained  19 of 19 items passed, 249 s
    PASS  sdc          21 of 21 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  gatesim      24 of 24 items passed, 341 s
    PASS  power        4 of 4 items passed, 368 s
    PASS  ir           2 of 2 items passed, 435 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hsr_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks in make signoff, in the order they ran (release 1.1's top first, then the ECO's top, then the hand-off)::

    flat: func SS setup WNS 14.6 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 272.3 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3259.3 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4647.0 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func SS setup WNS 20.8 ps TNS 0.0 ps, hold WNS 22.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 265.6 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3296.1 ps TNS 0.0 ps, hold WNS 22.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4658.4 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat-timing-selftest: the cut parasitics were refused
    measure cells of hsr_bank: passed
    measure clock of hsr_bank at SS: passed
    measure clock of hsr_bank at FF: passed
    measure cells of hsr_top: passed
    measure clock of hsr_top at SS: passed
    measure clock of hsr_top at FF: passed
    measure-selftest: the extra hold buffers and the late clock pin were refused
    reset-xcheck: PASS, 11 control outputs known from the first reset edge through 16 idle cycles
    scan-shift: PASS, 8 chains, 1192 shifts
    scan-shift: PASS, 8 chains, 1206 shifts
    scan-shift: PASS, 8 chains, 1192 shifts
    scan-shift: PASS, 8 chains, 1206 shifts
    eco-selftest: the repairable copy was repaired and the frozen one failed
    flat: func SS setup WNS 14.6 ps TNS 0.0 ps, hold WNS 24.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 272.1 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3254.5 ps TNS 0.0 ps, hold WNS 24.7 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4644.7 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func SS setup WNS 20.8 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: func FF setup WNS 267.4 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift SS setup WNS 3291.6 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps, 0 nets without parasitics PASS
    flat: shift FF setup WNS 4658.1 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps, 0 nets without parasitics PASS
    measure cells of hsr_top: passed
    measure clock of hsr_top at SS: passed
    measure clock of hsr_top at FF: passed
    scan-shift: PASS, 8 chains, 1206 shifts
    reset-xcheck: PASS, 11 control outputs known from the first reset edge through 16 idle cycles
    equivalence: EQUIVALENT, exit 0, 2.9 s on 4 threads
    equivalence: 782 outputs and 484 macro pins compared, 0 points open
    equivalence: the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, no tick 
    equivalence: NOT-EQUIVALENT, exit 1, 19.6 s on 4 threads
    equivalence: the older netlist was refused
    reset-xcheck-eco1-selftest: the damaged netlist was caught
    handoff-check: hsr_top abstract PASS, 1425 signal pins on M5 M6 M7, obstructions on M1 to M7, supply pins on M8 M9 (VDD 58, VSS 58 shapes, 116 straps above the signal layers)
    handoff-check: hsr_top models PASS, 1425 ports at SS, TT and FF, arc clk -> warp_valid SS 775.1 ps, TT 538.8 ps, FF 403.8 ps
    handoff-check: hsr_top_shift models PASS, 1425 ports at SS, TT and FF, arc clk -> scan_out[0] SS 938.2 ps, TT 655.1 ps, FF 494.9 ps, setup on scan_en SS 2104.3 ps, TT 1383.9 ps, FF 997.1 ps
    handoff-check: hsr_bank abstract PASS, 557 signal pins on M4 M5, obstructions on M1 to M5, supply pins on M5 (VDD 468, VSS 468 shapes, 0 straps above the signal layers)
    handoff-check: hsr_bank models PASS, 557 ports at SS, TT and FF, arc clk -> wrp_valid SS 470.6 ps, TT 321.7 ps, FF 237.2 ps
    handoff-check: hsr_bank_shift models PASS, 557 ports at SS, TT and FF, arc clk -> scan_out[0] SS 458.2 ps, TT 312.2 ps, FF 230.0 ps, setup on scan_en SS 1171.5 ps, TT 772.0 ps, FF 555.6 ps
    manifest: 36 views, commit 25b40c5, tree clean
    handoff-selftest: the damaged abstract, the mixed models, the functional shift models, the other bank view and the stale sign-off report were refused

The release runs in make release ended so (their checks as in the plain runs)::

    SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hsr_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

