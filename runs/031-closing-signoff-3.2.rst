Closing sign-off of release 3.2
===============================

The closing runs were made on a clean clone of commit e68ee90 with an empty ``build/``, at four threads a tool.
``make signoff`` built both products' layouts side by side and ran the sign-off command at the six configurations, one at a time, then the project's own checks of each product, in 113 min.
During the run, after the released configurations and before ``hsr_bank-w8``, the clone was fast-forwarded to e52fa64: the derivative top's sign-off on that build (``--only slack,...``) had refused the pending row of its slack, which the sign-off's slack check passed, and its record rows had moved.
The commits between change the top's ECO stage's failure rule, remove that row and renew the rows; the ECO stage ran again in the own checks' make calls and made no change (the released top's routed DEF is the same file, md5 e70f4ffa).
The released top's routed DEF is also the same file as the development build's, and the released bank's is release 3.0's file (sha256 c96383e7...).

Verdicts
--------

================  ================================================================  ================================
configuration     verdict                                                           summary beside this record
================  ================================================================  ================================
``hsr_bank``      SIGNOFF PASS, 29 checks                                           ``signoff-hsr_bank-3.2.txt``
``hsr_bank-950``  SIGNOFF PASS, 29 checks                                           ``signoff-hsr_bank-950-3.2.txt``
``hsr_top``       SIGNOFF PASS, 30 checks                                           ``signoff-hsr_top-3.2.txt``
``hsr_top-950``   SIGNOFF PASS, 30 checks                                           ``signoff-hsr_top-950-3.2.txt``
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed)              ``signoff-hsr_bank-w8-3.2.txt``
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's run)  ``signoff-hsr_top-w8-3.2.txt``
================  ================================================================  ================================

=============================================  ==================  ================  ==================
figure (sign-off)                              ``hsr_top-950``     ``hsr_top``       ``hsr_top-w8``
=============================================  ==================  ================  ==================
setup at SS, hold at FF, banks by their views  +19.0 / +12.6 ps    +31.1 / +12.6 ps  +9.3 / +7.6 ps
unit power                                     181.99 mW           163.33 mW         229.35 mW
static IR drop, top                            0.784%              0.702%            0.917%
mutants, all and control                       27 of 30, 18 of 20  same              26 of 30, 19 of 20
=============================================  ==================  ================  ==================

The banks' figures equal release 3.1's.
The top's survivors are mutant 11 (R-53) and release 3.1's 23, 24, 104 and 107 under the same numbers; the derivative top's are 4 and 6 (release 3.1's 5 and 7, R-50 and R-51), 23, 24 and 104.

Own checks
----------

``make signoff`` ended with exit 2, on these own checks alone:

.. code-block:: none

   flat: func SS setup WNS -19.7 ps TNS -62.1 ps, hold WNS -32.9 ps TNS -97.0 ps, 0 nets without parasitics FAIL   (950 MHz, flow's extraction)
   flat: func SS setup WNS -7.6 ps TNS -21.6 ps, hold WNS -32.9 ps TNS -97.0 ps, 0 nets without parasitics FAIL    (850 MHz)
   flat: func SS setup WNS -24.9 ps TNS -73.4 ps, hold WNS -28.0 ps TNS -82.3 ps, 0 nets without parasitics FAIL   (950 MHz, sign-off's extraction)
   measure: hold_area_um2 423.6 342.9 FAIL
   measure: hold_area_pct 12.4 10.0 FAIL
   flat: func SS setup WNS -9.8 ps TNS -28.6 ps, hold WNS -22.4 ps TNS -65.8 ps, 0 nets without parasitics FAIL    (derivative)
   measure: clk_skew_SS_ps 100.8 100.0 FAIL                                                                       (derivative)

Each flat miss is the three AXI ready ports, three ends of equal slack, and every bank boundary meets (``flat-timing-3.2-*.txt`` beside this record).
Flat timing takes the port budgets from the mean arrival of every register, the banks' included, and its reference register is a bank register (``u_bank_se/u_ages/...`` at 950 MHz), whose clock shares only the trunk with the ready flops: at SS the ready flop's clock came at 420.8 ps early-derated against the reference's 525.4 ps late-derated, less 19.7 ps of common path.
The derates on the rest leave setup and hold together 52 ps short at 950 MHz, whatever the flops' lead, so the miss stands in ``signoff/pending`` with its cause.

The released top's hold buffers: the clock stage's first hold repair, on placement estimates with a 15 ps margin, put 1,952 buffers on 1,686 ends, and its second, on global routes, 2,748 on 1,321 ends; 1,033 of them stand on bank ne's warp bits into its receive register, whose hold slack before any repair was +29 ps at FF on placement estimates.
A trial without the second pass had 4.8% after the tree, but its route stage stopped on -33.6 ps of hold at FF on global routes.
The derivative's skew is set by its ready flops' leaf (469.2 ps against the latest 570.0 ps at SS).

Every other own check passed for both products: the bank's flat boundaries, the clock measurements but the two above, the reset X check on the RTL and on the routed netlists, scan shift on the placed and routed netlists, the equivalence proofs, the macro clock check, the pool checker, the hand-off and every self-test.

Other runs
----------

- ``make bench-seeds`` on the development tree at e68ee90's RTL and bench: 3,300 of 3,300 runs at four ways (11 min 32 s) and 3,300 of 3,300 at eight ways (32 min 42 s).
- The landing check (``.ci/run`` with an emptied environment on a clean clone of e68ee90): 34 passed, 0 failed, 26 min 5 s beside the closing runs.
- ``make release`` in the same clone after ``make signoff``: SIGNOFF PASS under the release bars at ``hsr_bank``, ``hsr_bank-950``, ``hsr_top`` and ``hsr_top-950``; ``hsr_bank-w8`` SIGNOFF FAIL on ``ir`` (the release bars refuse an open item), where the target stops, so ``hsr_top-w8`` was not run under them (63 min, exit 2).
- The landing check again on commit 6a02592, beside ``make release``: 34 passed, 0 failed, 29 min 33 s.
