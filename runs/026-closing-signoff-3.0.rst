Closing sign-off and release 3.0
================================

One ``make signoff``, then ``make release``, ran on a clean clone of commit aac822d with an empty ``build/``, at four threads a tool; ``make bench-seeds`` (6 runs at a time) ran beside the first 21 minutes of ``make signoff``, and the landing check (``.ci/run``, emptied environment) on commit f0547c9 beside its middle 26 minutes.
``make signoff`` built both levels to GDS at 1.052 ns, signed off ``hsr_bank``, ``hsr_bank-950``, ``hsr_top`` and ``hsr_top-950`` in that order, and ran the project's own checks at both grades.

Verdicts
--------

=========================  ===================================================  ===================================================
configuration              ``make signoff`` (exit 0, 71 min 45 s)               ``make release`` (exit 0, 43 min 52 s)
=========================  ===================================================  ===================================================
``hsr_bank``               SIGNOFF PASS, 29 checks                              SIGNOFF PASS, release run, 29 checks
``hsr_bank-950``           SIGNOFF PASS, 29 checks                              SIGNOFF PASS, release run, 29 checks
``hsr_top``                SIGNOFF PASS, 30 checks                              SIGNOFF PASS, release run, 30 checks
``hsr_top-950``            SIGNOFF PASS, 30 checks                              SIGNOFF PASS, release run, 30 checks
=========================  ===================================================  ===================================================

Every own check passed: flat timing at both grades on both extractions and its self-test, the cell and clock measurements at both grades and their self-test, the reset X check on the RTL and on the routed netlists, the scan shift on the placed and routed netlists of both levels, the bank's equivalence (placed) and both levels' equivalence on the routed netlists with their self-tests, the ECO stage's self-test, the macro clock check, the pool checker in all twelve runs, the port duties, the hand-off with its read-back checks and the check that its views are the same at both periods, and each self-test.
The summaries are in ``signoff-hsr_bank-3.0.txt``, ``signoff-hsr_bank-950-3.0.txt``, ``signoff-hsr_top-3.0.txt`` and ``signoff-hsr_top-950-3.0.txt``, the flat excerpts in ``flat-timing-3.0-950.txt``, ``flat-timing-3.0-850.txt``, ``flat-timing-signoff-3.0-950.txt`` and ``flat-timing-signoff-3.0-850.txt`` beside this record.
The ``record`` check passed at all four against ``runs/signoff.csv``, which ``signoff run --record`` of each configuration wrote on the development build of the same flow.

.. code-block:: none

   SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_bank-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hsr_top-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: func SS setup WNS 11.5 ps TNS 0.0 ps, hold WNS 25.6 ps TNS 0.0 ps, 0 nets without parasitics PASS   (950 MHz, sign-off's extraction)
   flat: func FF setup WNS 207.6 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps, 0 nets without parasitics PASS
   flat: func SS setup WNS 79.4 ps TNS 0.0 ps, hold WNS 25.6 ps TNS 0.0 ps, 0 nets without parasitics PASS   (850 MHz, sign-off's extraction)
   flat: func SS setup WNS 4.2 ps TNS 0.0 ps, hold WNS 26.1 ps TNS 0.0 ps, 0 nets without parasitics PASS    (950 MHz, flow's extraction)
   flat: func SS setup WNS 78.6 ps TNS 0.0 ps, hold WNS 26.1 ps TNS 0.0 ps, 0 nets without parasitics PASS   (850 MHz, flow's extraction)

Figures at both grades
----------------------

==============================================  ======================  ======================
figure                                          950 MHz                 850 MHz
==============================================  ======================  ======================
bank setup / hold at FF (sign-off)              +57.8 / +9.5 ps         +120.6 / +9.5 ps
top setup / hold at FF (sign-off, bank views)   +15.4 / +13.8 ps        +88.9 / +13.8 ps
flat setup at SS, sign-off's / flow's           +11.5 / +4.2 ps         +79.4 / +78.6 ps
flat hold at FF, sign-off's / flow's            +9.5 / +8.9 ps          the same
bank Liberty power / total                      23.32 / 43.48 mW        21.03 / 39.03 mW
unit total power                                182.40 mW               163.70 mW
IR drop bank / top                              0.447% / 0.817%         0.401% / 0.731%
insertion SS / FF, skew SS / FF, taps SS / FF   579.9 / 342.8, 63.6 / 55.7, 0.8 / 0.7 ps (one layout)
hold cells, SLVT, utilization (bank / top)      3.8% / 5.9%, 2.7% / 4.6%, 51.8% / 37.1% (one layout)
mutants all / control (bank; top)               27 of 30 / 19 of 20; 26 of 30 / 17 of 20 (both grades)
==============================================  ======================  ======================

``hsr_top`` ran after ``hsr_bank-950`` and counted each bank at ``hsr_bank``'s 39.03 mW (163.70 mW for the unit), and ``hsr_top-950`` at ``hsr_bank-950``'s 43.48 mW (182.40 mW), so each top read its own grade's bank report (design review DR-19).
The bank's survivors are mutants 18, 20, 30 and 105 as in release 2.2.

The seed regression
-------------------

``make bench-seeds`` (exit 0, 20 min 42 s, the build included) on aac822d ran every bench run over seeds 1 to 500 (reset runs) and 1 to 200 (the rest), with the pool checker bound, on the new RTL:

.. code-block:: none

   release RTL: test=evict,seed=N,then=limit_zero: seeds 1 to 200: 200 passed, 0 failed
   release RTL: test=reset_both,seed=N: seeds 1 to 500: 500 passed, 0 failed
   bench-seeds: release RTL: 3300 of 3300 runs passed: PASS

The layouts
-----------

The clean build's routed DEFs are byte-identical to those of the development build on which the figures and ``runs/signoff.csv`` were taken, and its GDS identical except the write dates; ``runs/layouts-3.0.sha256`` lists them for the next metal-only change.
The unit's outline, pins and bank places equal release 2.2's; inside the bank the middle macro column stands 0.096 um further east and 266 of its 559 pins were placed again along its west edge.

The landing check
-----------------

``.ci/run`` on a clean clone of f0547c9 in an emptied environment: 26 passed, 0 failed, in 25 min 30 s, beside ``make signoff``.
