Closing sign-off and release 2.1
================================

One ``make signoff`` and then one ``make release`` ran on a clean clone of commit 1391cc2 with an empty ``build/``, at four threads a tool.
``make signoff`` built the bank and release 2.1's top to GDS, then ECO 2 on that top, signed off ``hsr_bank``, ``hsr_top`` and ``hsr_top-eco2``, and ran the project's own checks, with those of the ECO's top; ``make release`` ran the sign-off's release bars at the three configurations.
The routed ECO top's DEF is byte for byte the one of the dev build whose figures ``runs/signoff.csv`` records.

Verdicts
--------

=========================  ===================================================  ===================================================
configuration              ``make signoff`` (exit 0, 55 min 44 s)               ``make release`` (exit 0, 30 min 25 s)
=========================  ===================================================  ===================================================
``hsr_bank``               SIGNOFF PASS, 29 checks                              SIGNOFF PASS, release run
``hsr_top``                SIGNOFF PASS, 30 checks                              SIGNOFF PASS, release run
``hsr_top-eco2``           SIGNOFF PASS, 31 checks (frozen and goals among      SIGNOFF PASS, release run
                           them)
=========================  ===================================================  ===================================================

Every own check passed: flat timing on both extractions for release 2.1's top and for the ECO's, the cell and clock measurements of both levels and of the ECO's top, the reset X check on the RTL and on the routed netlists of both levels and of the ECO, the scan shift on the placed and routed netlists and on the ECO's, the bank's equivalence and the ECO's (``EQUIVALENT`` from both resets, and release 2.1's netlist refused), the macro clock check, the port duties, the hand-off with its read-back checks, and each self-test.
The summaries are in ``signoff-hsr_bank-2.1.txt``, ``signoff-hsr_top-2.1.txt``, ``signoff-hsr_top-eco2-2.1.txt`` and the four flat timing excerpts beside this record.
The landing check (``.ci/run``, emptied environment) passed 23 steps of 23 on 1391cc2 in 17 min 44 s, beside the closing run.

.. code-block:: none

   SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hsr_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   eco2 change: 5 spare cells used in groups spare_r2_c1 and spare_r2_c0, 19 nets routed again, 0 router violations
   masks: 19 nets with changed routing; layers changed: V1 M2 V2 M3 V3 M4 V4 M5
   spares: hsr_top at final.def, 480 cells in 32 groups, 5 used, listed in build/handoff/hsr_top/hsr_top_spares.csv
   flat: func SS setup WNS 23.4 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps, 0 nets without parasitics PASS   (ECO top, sign-off's extraction)
   flat: func FF setup WNS 232.4 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps, 0 nets without parasitics PASS

Figures
-------

Release 2.0's are from its closing run on 56b93d0; release 2.1's from this run, the top's being the ECO's unless named.

=========================================  =======================  =============================
figure                                     release 2.0              release 2.1
=========================================  =======================  =============================
bank setup SS / hold FF, sign-off          +60.2 / +8.8 ps          +68.5 / +7.1 ps
top setup SS, sign-off                     +4.8 ps                  +27.4 ps (+27.0 before ECO 2)
setup into favour_se, sign-off             +4.8 ps                  +71.6 ps
top hold SS / FF, sign-off                 +20.2 / +9.2 ps          +22.0 / +11.1 ps
flat, flow's extraction, SS setup / hold   +10.3 / +8.6 ps          +22.3 / +26.7 ps
flat, flow's extraction, FF hold           +9.5 ps                  +7.5 ps
flat, sign-off's extraction, SS            +4.4 / +6.9 ps           +23.4 / +24.0 ps
flat, sign-off's extraction, FF hold       +7.7 ps                  +7.1 ps
insertion SS / FF (limit 595 ps)           573.9 / 336.2 ps         559.5 / 326.8 ps
skew SS / FF (limit 100 ps)                67.6 / 59.8 ps           63.1 / 59.9 ps
taps SS / FF (limit 20 ps)                 3.6 / 3.4 ps             1.5 / 1.4 ps
hold cells, bank / top                     2.3% / 8.2%              2.3% / 5.4%
SLVT share, bank / top                     2.5% / 2.2%              2.2% / 2.4%
utilization, bank / top                    49.7% / 35.2%            50.2% / 35.3% (49.8% / 34.7% without spares)
spares, bank / top                         none                     270 cells, 31.8 um2 / 480 cells, 56.5 um2
bank Liberty / total power                 20.73 / 38.73 mW         20.67 / 38.67 mW
unit total power                           161.85 mW                161.80 mW
IR drop, bank, VDD / VSS                   0.399% / 0.376%          0.399% / 0.376%
IR drop, top, VDD / VSS                    0.676% / 0.745%          0.632% / 0.702%
mutants, bank                              27 of 30, 19 of 20       27 of 30, 19 of 20
mutants, top / ECO top                     26 of 30, 17 of 20       26 of 30, 17 of 20 at both
=========================================  =======================  =============================

Power and IR drop rest on the register file's typical view and are estimates.

The ECO's frozen figures
------------------------

========================  ======  =====
figure                    goal    run
========================  ======  =====
cells_added               0       0
cells_removed             0       0
cells_resized             0       0
cells_moved               0       0
nets_rerouted             19      19
========================  ======  =====

The frozen check held ports, pins, pin order, outline, the clock tree, the placement, the base layers and the masks V5 to M9 (15 items).

Not checked or open
-------------------

- A probe of the bench with seeds beyond its own (1 to 200) fails ``reset_both`` at seeds 21 and 84 on the committed RTL, release 2.0's too: after both resets the reference model expects two same-key records on two lanes to merge, while one lane still holds an older record for another bank at its head, which the specification's S1 rule keeps from merging. The RTL follows the specification; the model's merge window is too narrow. The fix (the model remembers which banks a lane fed since the last sync) passed all 12 runs and seeds 1 to 200 of the reset runs in a scratch copy, but it is not in this release, whose bench and mutant results were taken without it.
- The other open items of the README stand as in release 2.0, except the two on the top's timing, which this release closes.
