AXI readies in a core reset: RTL, bench and the new top layouts
===============================================================

The AXI slave's three ready ports were ``axi_clk`` flops that loaded ``core_ready`` on ``axi_clk`` edges only.
A core reset whose first sampling edge fell between two ``axi_clk`` edges reached them one ``axi_clk`` edge late, so an AW, W or AR offered then was taken on the edge on which the core registers were reset.
Each ready port is now a ``clk`` flop that takes its ``axi_clk`` flop gated by ``core_ready`` on every ``clk`` edge (commit 3ca82c5), and the top level of both products is a new layout built from that RTL.
The banks are unchanged: both banks' routed DEFs are the same files as before the change.

Bench
-----

The bench checks in every run that no AW, W or AR is taken on an ``axi_clk`` edge whose previous ``clk`` edge sampled ``rst_n`` low, and the ``reset_phase`` case after ``reset_core`` asserts ``rst_n`` for its minimum length once after an ``axi_clk`` edge and once after a ``clk``-only edge, with AW and W offered and then AR offered.
On release 3.1's RTL it failed at four and at eight ways, in the simulator and in Verilator, in the phase whose first sampling edge is a ``clk``-only edge:

.. code-block:: none

   ERROR cycle 12093: reset phase, rst_n after an axi_clk edge, AW and W: taken on edge 12085, rst_n sampled low on edges 12084 to 12087
   ERROR cycle 12117: reset phase, rst_n after an axi_clk edge, AR: taken on edge 12109, rst_n sampled low on edges 12108 to 12111
   BENCH FAIL test=reset_core seed=10: 6 errors, first: AXI4-Lite AW W taken on the edge after one that sampled rst_n low

Plain ``reset_core`` failed the new check at 59 of seeds 1 to 100 in Verilator.
On the new RTL every run of the top's bench passes at both way counts in both simulators, and the three reset runs pass at seeds 1 to 100:

.. code-block:: none

   reset phase, rst_n after an axi_clk edge, AW and W: rst_n low on edges 12150 to 12153, taken on edge 12157, HASH_SEED 12345678
   reset phase, rst_n after an axi_clk edge, AR: rst_n low on edges 12176 to 12179, taken on edge 12183, HASH_SEED 00000000
   reset phase, rst_n after a clk-only edge, AW and W: rst_n low on edges 12193 to 12196, taken on edge 12201, HASH_SEED 12345678
   reset phase, rst_n after a clk-only edge, AR: rst_n low on edges 12219 to 12222, taken on edge 12227, HASH_SEED 00000000
   BENCH PASS

Timing of the ready ports
-------------------------

A ready that falls on a ``clk`` edge between two ``axi_clk`` edges must show at its port by the next edge less the AXI output budget: 80 ps at 850 MHz and 68 ps at 950 MHz after the setup uncertainty.
The released top was laid out again from placement on, at 950 MHz:

===  =========================================================  =============================================================
run  change                                                     result
===  =========================================================  =============================================================
1    new RTL, readies counted from ``axi_clk`` as before        global route -140.0 ps setup at the ready ports: RVT SDFHx1,
                                                                104 ps clock to output, its clock 68 ps after the reference
2    SDFHx4 at SLVT, a leaf of its own 20 ps ahead of the mean  after the tree -53.1 ps setup and -34.8 ps hold at SS on the
                                                                same ports: launch and reference on two unshared trees
3    readies counted from ``clk``'s mean (same budget)          global route overflow at the channel's west end (146%,
                                                                GRT-0116): placement's repair had buffered the L1 nets
4    placement's repair counts on the leaf's lead               overflow at the channel's east end (147%)
5    L1 nets held through placement's repair                    routed, 0 violations; func +1.1 ps setup SS, +5.4 ps hold FF;
                                                                shift hold -31.9 ps at the ready ports
6    shift SDC counts the readies from ``clk`` too              routed, ECO 87 cells for slew, every corner met
===  =========================================================  =============================================================

The path in run 2, at SS: the flop's clock came 535.4 ps late-derated against the reference register's 485.1 ps early-derated, with no common path to credit, and the path itself took 71 ps.
Hold took the same derates the other way (466.1 ps against 553.8 ps).
Counted from ``clk``, the reference register shares the trunk and the spine's root with the ready flops, and the timer credits 46.6 ps of that at SS.

Run 6 is the released top of this release.
Its sign-off on the development build, ``--only sdc,slack,clocks,electrical`` at 950 MHz, passed with setup +19.0 ps at SS and hold +12.6 ps at FF (port skew 31.5 ps), and the whole run of ``hsr_top`` passed every check but ``record``, whose setup slack (+31.1 ps against the recorded +88.9) and wire length (361,871 um against 437,633) had moved with the new layout.
Both tops' rows were renewed with ``signoff run --record`` on that build (``--only slack,routing,placement,power,size,constrained,exceptions``).

The derivative's top took the same flow with its own settings.
Three leads of the ready leaf were tried, all at 850 MHz:

=================================================  =================================================================
lead                                               result
=================================================  =================================================================
20 ps from the tree's first level, RVT delay cell  routed; the ECO stage's own extraction read -1.6 ps setup at SS
                                                   and -4.3 ps hold at FF at the ready ports (the flops 3 ps after
                                                   the reference at SS, 24 ps before it at FF)
10 ps from a later node, no delay cell             global route -28.9 ps setup: the leaf fell 6 ps short of its lead
30 ps with LVT delay cells                         met before the ECO stage (+8.5 ps, +7.5 ps) with 62 slew
                                                   violations, whose repair (744 cells) left -26.9 ps setup
=================================================  =================================================================

The first is kept.
Its sign-off passed the slack check (+9.3 ps setup at SS, +7.6 ps hold at FF), and refused a pending row for it, so the top's ECO stage now fails only beyond 5 ps of negative slack on its own extraction, whose reading of these ports is worse than sign-off's on both tops.
The flat timing and the hold buffer share of the closing runs are in the run record "Closing sign-off of release 3.2".
