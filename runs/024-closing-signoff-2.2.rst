Closing sign-off and release 2.2
================================

One ``make signoff``, then ``make release``, ``make bench-seeds`` and ``make layout-identity`` ran on a clean clone of commit 2bb2f6e with an empty ``build/``, at four threads a tool (the seed regression 14 runs at a time).
``make signoff`` built the bank and release 2.1's top to GDS, then ECO 2 on that top, signed off ``hsr_bank``, ``hsr_top`` and ``hsr_top-eco2``, and ran the project's own checks, the pool checker and its self-test among them.
The landing check (``.ci/run``, emptied environment) ran beside it for its first 24 minutes, which slowed both, and passed 25 steps of 25 in 24 min 18 s.

Verdicts
--------

=========================  ===================================================  ===================================================
configuration              ``make signoff`` (exit 0, 67 min 56 s)               ``make release`` (exit 0, 36 min 34 s)
=========================  ===================================================  ===================================================
``hsr_bank``               SIGNOFF PASS, 29 checks                              SIGNOFF PASS, release run, 29 checks
``hsr_top``                SIGNOFF PASS, 30 checks                              SIGNOFF PASS, release run, 30 checks
``hsr_top-eco2``           SIGNOFF PASS, 31 checks (frozen and goals among      SIGNOFF PASS, release run, 31 checks
                           them)
=========================  ===================================================  ===================================================

Every own check passed: flat timing on both extractions for release 2.1's top and for the ECO's, the cell and clock measurements, the reset X check on the RTL and the routed netlists, the scan shift on the placed, routed and ECO netlists, the bank's and the ECO's equivalence, the macro clock check, the pool checker in all twelve runs, the port duties, the hand-off with its read-back checks, and each self-test.
The summaries are in ``signoff-hsr_bank-2.2.txt``, ``signoff-hsr_top-2.2.txt`` and ``signoff-hsr_top-eco2-2.2.txt`` beside this record; they hold the same checks and items as release 2.1's, but the lock, which now compares only the two locked limit files.

.. code-block:: none

   SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hsr_top-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   flat: func SS setup WNS 23.4 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps, 0 nets without parasitics PASS   (ECO top, sign-off's extraction)
   flat: func FF setup WNS 232.4 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps, 0 nets without parasitics PASS
   pool-check: +test=reset_both@+seed=12@+seeds=21,84 passed

The seed regression
-------------------

``make bench-seeds`` (exit 0, 21 min 13 s, both builds included) ran every bench run over seeds 1 to 500 (reset runs) and 1 to 200 (the rest), with the pool checker bound, on both RTLs.
Every run's line reads 0 failed:

.. code-block:: none

   release RTL: test=reset_both,seed=N: seeds 1 to 500: 500 passed, 0 failed
   bench-seeds: release RTL: 3300 of 3300 runs passed: PASS
   ECO 2 RTL: test=evict,seed=N,then=limit_zero: seeds 1 to 200: 200 passed, 0 failed
   ECO 2 RTL: test=reset_both,seed=N: seeds 1 to 500: 500 passed, 0 failed
   bench-seeds: ECO 2 RTL: 3300 of 3300 runs passed: PASS

No disagreement was found, so no RTL fault stands in ``signoff/pending``, which stays empty.

The layouts
-----------

``make layout-identity`` (exit 0) compared the routed DEFs and GDS with release 2.1's clean build of 1391cc2 (``runs/layouts-2.1.sha256``).
A GDS can't be byte-identical, since the writer stamps its library and structure headers with the time of the run; every other record is equal.

.. code-block:: none

   build/hsr_bank/final.def: byte-identical
   build/hsr_bank/final.gds: identical except the GDS write dates
   build/hsr_top/final.def: byte-identical
   build/hsr_top/final.gds: identical except the GDS write dates
   build/hsr_top-eco2/final.def: byte-identical
   build/hsr_top-eco2/final.gds: identical except the GDS write dates
   layout-identity: 6 of 6 match: PASS

Figures
-------

Every figure of the sign-off and of the project's measurements equals release 2.1's closing run on 1391cc2: bank setup +68.5 ps SS and hold +7.1 ps FF, top setup +27.0 ps (ECO top +27.4 ps) and hold +11.1 ps FF, flat timing of the ECO top +22.3 / +26.7 / +7.5 ps on the flow's extraction and +23.4 / +24.0 / +7.1 ps on the sign-off's, insertion 559.5 / 326.8 ps, skew 63.1 / 59.9 ps, hold cells 2.3% and 5.4%, SLVT 2.2% and 2.4%, utilization 50.2% and 35.3%, bank power 20.67 mW (Liberty) and 38.67 mW, unit 161.80 mW.
``runs/signoff.csv`` was not recorded again, since no figure moved.

The mutation bars are met as before: bank 27 of 30 and 19 of 20, top and ECO top 26 of 30 and 17 of 20.
The bank's survivors are the four of run record "Bench of release 2.2".
The top's and the ECO top's are the same seven as in release 2.1: a macro gate's SE stuck at 1 (caught by the macro clock check), ``favour_se`` stuck at 0, three in the free-page pool of one bank (an index bit of the lowest free page, the vector's keep term, a prefetch valid term), a reset constant of one age counter and one counter bit of the registers.
Those seven were not analysed in this release; the pool's three lie in the logic whose balance the pool checker asserts.

Not checked or open
-------------------

- The bank's mutants 18 and 20 stay open (run record "Bench of release 2.2").
- The top's seven survivors above were not taken up.
- The other open items of the README stand as in release 2.1.
