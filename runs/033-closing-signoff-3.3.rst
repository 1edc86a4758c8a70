Closing sign-off of release 3.3
===============================

The closing runs were made on a clean clone of commit 03d22fb with an empty ``build/``, at four threads a tool.
``make signoff`` built both products' layouts side by side, ran the sign-off command at the six configurations, one at a time, and then the project's own checks of each product, in 141 min.
Before the own checks the clone was fast-forwarded to 0a227cc, which changes only the reset X check's bench (the landing check had found it expecting the readies known one edge too early); the flat excerpts therefore name 0a227cc.
The released top's routed DEF is the same file as the development build's (md5 5736ae1d), and the released bank's the same as release 3.2's (md5 1bba6bef).

While ``hsr_bank-w8`` ran, a landing check ran beside it on the same machine, and the sign-off's process was ended by the kernel for memory (``Killed``) after its ``rtl`` check.
``hsr_top-w8`` then failed ``power``, ``ir`` and ``levels``, which read the bank's report, and ``record``, whose power was not measured; the hand-off of the derivative stopped on the same missing report.
Both configurations were run again in the same clone after ``make signoff``, one at a time with nothing else running (verdicts below), and ``make PRODUCT=w8 handoff`` then passed (38 views).

The released product's hand-off stopped on its grade check: the top's model written at 850 MHz differed from the one written at 950 MHz in one number, the ``axi_clk`` minimum period of the falling-edge ready flops' half-cycle paths (1092.22852 ps against 1092.22803 ps).
The check now allows 0.001 ps between numbers and still refuses any other difference, and a model with one number changed (commit ac04707); ``make handoff`` and ``make handoff-selftest`` passed on it in the clone.

Verdicts
--------

================  ================================================================  ================================
configuration     verdict                                                           summary beside this record
================  ================================================================  ================================
``hsr_bank``      SIGNOFF PASS, 29 checks                                           ``signoff-hsr_bank-3.3.txt``
``hsr_bank-950``  SIGNOFF PASS, 29 checks                                           ``signoff-hsr_bank-950-3.3.txt``
``hsr_top``       SIGNOFF PASS, 30 checks                                           ``signoff-hsr_top-3.3.txt``
``hsr_top-950``   SIGNOFF PASS, 30 checks                                           ``signoff-hsr_top-950-3.3.txt``
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed); run again   ``signoff-hsr_bank-w8-3.3.txt``
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's run)    ``signoff-hsr_top-w8-3.3.txt``
================  ================================================================  ================================

=============================================  ==================  ================  ==================
figure (sign-off)                              ``hsr_top-950``     ``hsr_top``       ``hsr_top-w8``
=============================================  ==================  ================  ==================
setup at SS, hold at FF, banks by their views  +12.9 / +5.0 ps     +45.6 / +5.0 ps   +18.5 / +13.1 ps
ready ports' setup at SS                       +33.4 ps            +45.6 ps          over +35.3 ps
unit power                                     182.32 mW           163.63 mW         229.48 mW
static IR drop, top                            0.788%              0.706%            0.833%
mutants, all and control                       27 of 30, 18 of 20  same              26 of 30, 19 of 20
=============================================  ==================  ================  ==================

The banks' figures equal release 3.2's.
The top's survivors are release 3.2's mutants 11, 23, 24, 104 and 107 under the same numbers.

Own checks
----------

Every own check of both products passed but flat timing on the sign-off's extraction:

.. code-block:: none

   flat: func SS setup WNS -6.7 ps TNS -19.6 ps, hold WNS 2.9 ps TNS 0.0 ps, 0 nets without parasitics FAIL   (950 MHz, sign-off's extraction)
   flat: func SS setup WNS -7.9 ps TNS -7.9 ps, hold WNS 26.8 ps TNS 0.0 ps, 0 nets without parasitics FAIL   (derivative, sign-off's extraction)

The released unit's miss is the three AXI ready ports.
The ready flops' falling edge came 491.1 ps late-derated against the reference register ``w_open`` at 464.5 ps early-derated, with 26.7 ps of common path; the top's sign-off passes the same ports at +33.4 ps, with its reference register ``wr_strb[1]`` at 531.3 ps and no common path credited, and its ``clocks`` check puts the flops 33.6 ps ahead of the mean at SS, where the clock stage had set them 65 ps ahead on global routes.
The derivative's is ``l1_out_data[137]``, whose path from its register to the pin runs through eleven buffers and an inverter (flow's extraction +1.8 ps).
On the flow's extraction both levels meet at both grades and in the derivative (``flat-timing-3.3-*.txt`` beside this record), and the released unit meets at 850 MHz on the sign-off's extraction (+5.5 ps).

A development build with a 95 ps lead (the sign-off's ``clocks`` check allows a port register 105 ps from the mean at 950 MHz) met flat timing on the sign-off's extraction at 950 MHz, +9.0 ps setup at SS and +0.1 ps hold at FF, but that layout's top sign-off missed hold by 1.1 ps at FF at two of bank ne's warp bits into its receive register (``--only parasitics,slack,clocks``), so it was not taken.
The miss stands in ``signoff/pending`` with its cause.

Figures of the other own checks, from the closing runs:

=======================================  =======================================  =======================================
figure                                   released                                 derivative
=======================================  =======================================  =======================================
flat timing, flow's extraction, func     +6.2 ps setup SS at 950 MHz, +18.3 ps    +1.8 ps setup SS, +5.4 ps hold FF
                                         at 850 MHz; hold +8.9 ps FF
hold buffers, top                        9.3% of the cell area                    5.9%
skew, each clock, SS                     ``clk`` 71.4 ps, ``axi_clk`` 55.7 ps     ``clk`` 86.1 ps, ``axi_clk`` 56.2 ps
insertion at most, SS                    579.9 ps                                 570.0 ps
taps matched, SS                         0.8 ps                                   5.9 ps
=======================================  =======================================  =======================================

The reset X check on the RTL and on the routed netlists, scan shift on the placed and routed netlists of both levels (the three falling-edge flops open chain 39 of 94 flops), the equivalence proofs, the macro clock check, the pool checker, the hand-off and every self-test passed.
``make bench-seeds`` passed 3,300 of 3,300 runs at four ways and 3,300 of 3,300 at eight ways on the development build of the same RTL.

The landing check (``.ci/run`` on a clean clone of ac04707 with an emptied environment) passed 34 of 34 steps in 27 min 21 s after the closing runs; ``make release`` was not run.
