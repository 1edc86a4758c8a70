Closing sign-off of release 3.4
===============================

The closing runs were made on the development build, whose stages redo when their inputs' content changes, at four threads a tool.
Its layouts are those of run record "The flow's extraction made equal to the sign-off's, and the top layouts of release 3.4": the released top and the derivative's bank from the files of commit 4dc2b83, the derivative's top from those of 6e46a47, whose clock stage gave the released top the same database again.
The released bank's routed DEF is the same file as release 3.3's (md5 1bba6bef).

Runs, one whole sign-off at a time:

1. ``signoff run --release`` at ``hsr_bank-950`` and ``hsr_bank``, whose reports the tops' level checks read in this build.
2. ``signoff run --record`` at ``hsr_top-950``, ``hsr_top``, ``hsr_bank-w8`` and ``hsr_top-w8``, which wrote the new layouts' figures to ``runs/signoff.csv`` (commit 8027876). A first plain run of ``hsr_top-950`` before step 1 failed ``levels`` (the bank reports in the build were another build's, of the same DEF but another GDS file) and ``record`` (figures of release 3.3), and was not used.
3. ``make release`` at commit 8027876: the release bars at all six configurations, one at a time, in 72 minutes. Its reports replace those of steps 1 and 2, and the summaries beside this record are from its log.

The project's own checks of both products ran on the same build between and after those runs: ``make flat-timing``, ``make flat-timing-signoff`` (after step 2), ``measure-bank``, ``measure-top``, ``reset-xcheck``, ``reset-xcheck-routed``, ``scan-shift-bank``, ``scan-shift-top`` and their routed runs, ``equivalence-bank``, ``equivalence-routed``, ``macro-clock-check``, ``pool-check``, ``flat-excerpts`` and ``handoff`` (after step 3) at four and at eight ways, ``port-duties``, and every self-test of the released product (``eco-selftest`` on the new extraction among them). All passed.
``make bench-seeds`` was not run again: the RTL and bench are release 3.3's, on which it passed 3,300 of 3,300 runs at each way count.

Verdicts
--------

================  ================================================================  ================================
configuration     ``make release``                                                  summary beside this record
================  ================================================================  ================================
``hsr_bank``      SIGNOFF PASS under the release bars, 29 checks                    ``signoff-hsr_bank-3.4.txt``
``hsr_bank-950``  SIGNOFF PASS under the release bars, 29 checks                    ``signoff-hsr_bank-950-3.4.txt``
``hsr_top``       SIGNOFF PASS under the release bars, 30 checks                    ``signoff-hsr_top-3.4.txt``
``hsr_top-950``   SIGNOFF PASS under the release bars, 30 checks                    ``signoff-hsr_top-950-3.4.txt``
``hsr_bank-w8``   SIGNOFF FAIL: ``ir`` (listed as open, which the bars refuse)       ``signoff-hsr_bank-w8-3.4.txt``
``hsr_top-w8``    SIGNOFF FAIL: ``levels`` (the bank's run)                          ``signoff-hsr_top-w8-3.4.txt``
================  ================================================================  ================================

Without the release bars (step 2) ``hsr_bank-w8`` was SIGNOFF OPEN on ``ir`` alone and ``hsr_top-w8`` SIGNOFF OPEN on ``levels`` alone.

=============================================  ==================  ================  ==================
figure (sign-off)                              ``hsr_top-950``     ``hsr_top``       ``hsr_top-w8``
=============================================  ==================  ================  ==================
setup at SS, hold at FF, banks by their views  +49.6 / +5.7 ps     +74.6 / +5.7 ps   +25.4 / +6.1 ps
ready ports' setup at SS                       +62.5 ps            +74.6 ps          +76.2 ps
ready flops' clock ahead of the mean, SS       62.0 ps (105.2)     62.0 ps (117.6)   70.0 ps (117.6)
unit power                                     181.93 mW           163.28 mW         229.33 mW
static IR drop, top                            0.817%              0.732%            0.852%
mutants, all and control                       27 of 30, 18 of 20  same              26 of 30, 19 of 20
=============================================  ==================  ================  ==================

The released banks' figures equal release 3.3's.
The derivative's bank: +42.4 ps setup at SS, +9.3 ps hold at FF (+2.6 ps in release 3.3), 31.58 mW Liberty power and 55.58 mW total, mutants 28 of 30 and 19 of 20, static drop 0.885% on VDD and 0.663% on VSS against 0.5%.

Own checks
----------

Flat timing of both levels, on the sign-off's extraction and on the flow's alike (``flat-timing-signoff-3.4-*.txt`` and ``flat-timing-3.4-*.txt`` beside this record):

.. code-block:: none

   flat: func SS setup WNS 17.1 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps, 0 nets without parasitics PASS   (950 MHz)
   flat: func FF setup WNS 45.6 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps, 0 nets without parasitics PASS    (950 MHz)
   flat: func SS setup WNS 29.2 ps TNS 0.0 ps, hold WNS 23.1 ps TNS 0.0 ps, 0 nets without parasitics PASS   (850 MHz)
   flat: func SS setup WNS 33.2 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps, 0 nets without parasitics PASS   (derivative)
   flat: func FF setup WNS 54.1 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps, 0 nets without parasitics PASS    (derivative)

The shift mode passes at every corner (+146.4 ps setup at SS at 950 MHz, +28.4 ps in the derivative).

``make measure-bank measure-top``: released top hold cells 6.6% of its cell area, SLVT 3.6%, utilization 34.3%; ``clk`` skew 69.7 ps SS and 55.3 ps FF, ``axi_clk`` 90.2 ps and 59.9 ps, insertion at most 579.9 ps at SS, taps within 0.8 ps.
Derivative top: hold cells 8.6%, SLVT 2.3%, utilization 28.8%; ``clk`` skew 90.1 ps SS and 76.9 ps FF, ``axi_clk`` 88.8 ps and 49.0 ps, insertion at most 570.0 ps, taps within 5.9 ps; its bank hold cells 4.5%.
The banks' figures are release 3.3's.

``make pool-check`` ran every bench run, ``reset_phase`` and the check of every AXI handshake against ``rst_n`` among them, and passed at four and at eight ways; the four-state reset check passed on the RTL and on both products' routed netlists, the scan shift on the placed and routed netlists, and the routed netlists' proofs against the RTL.
``make handoff`` wrote 42 views and ``make PRODUCT=w8 handoff`` 38; both passed their checks; both manifests name a tree with uncommitted documents, since the hand-offs ran while this record was written.
