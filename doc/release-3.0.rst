Zvolen-HSR release 3.0
======================

Release 3.0 replaces release 2.2 as the hand-off of the hit shader reordering unit to chip integration.
It adds a 950 MHz speed grade (``clk`` 1.052 ns, ``axi_clk`` 2.104 ns) and signs one layout off at 950 MHz and at 850 MHz, so one set of masks serves both parts.
ECO 2's rule is folded into the RTL: timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0.
The function, the ports, the pins, the register map, the counters, the pipeline and the latency are as in release 2.2.

The verdicts of this note come from one ``make signoff``, one ``make release`` and one ``make bench-seeds`` on a clean checkout of commit aac822d, with an empty ``build/`` (run record "Closing sign-off and release 3.0"); the figures from the development build of the same flow, which the clean build rebuilt byte for byte.

What changed
------------

- Two grades: configurations ``hsr_bank``, ``hsr_bank-950``, ``hsr_top`` and ``hsr_top-950`` with the locked limits of the same names, their shared parts in ``signoff/levels/``, and a design description for each grade with its clock. Each top names its own grade's bank report, so its level check and bank power never take the other grade's run.
- The functional SDCs take the period from ``CLK_PERIOD_PS`` and derive every budget as a share of it: the requirements' shares and the project's own (bank ports 50%, ``rst_n`` 50.2%, ``axi_rst_n`` 45.1% of ``axi_clk``, scan ports 40%). The shift SDCs keep their absolute budgets.
- The layout is built at 1.052 ns. The bank's scan flops and the spine's 1,800 egress receive registers are LVT; the other spine flops, the clock gates, the clock buffers, taps and spares stay RVT. The bank's placement holds its middle column's channel mouths at half density, and the bank's clock pin keeps release 2.2's place.
- Both functional SDCs leave the setup of paths from ``scan_in`` untimed; the proof is the equivalence of both routed levels with the RTL with ``scan_en`` at 0 (``make equivalence-routed``).
- ECO 2's RTL change is in ``rtl/hsr_spine.sv`` and its bench change in the locked bench (``limit_zero`` chained after ``evict``); the ECO's stage, patches, configuration, checks and pictures have left main. Release 2.2's commit fc1a1e4 keeps them buildable.
- The project's measurements, flat timing and hand-off report both grades; the hand-off carries each grade's SDC and checks that the timing views are the same files at both periods.
- The design review gains DR-19 to DR-22 and R-39 to R-42; ``runs/025-cause-classes-950.rst`` gives the first timing at 1.052 ns, the failing endpoints by cause and each attempt.

Not changed: the RTL beyond ECO 2's patch (``rtl/`` equals release 2.2's with ``eco/eco2/rtl.patch`` applied), the unit's outline, pins and bank places, the supply grid, the H-tree's structure, and the bench beyond the locked ECO 2 change.

Verdicts
--------

=================  ===========================================  ===========================================
configuration      ``signoff run`` in ``make signoff``          ``signoff run --release`` in ``make release``
=================  ===========================================  ===========================================
``hsr_bank``       SIGNOFF PASS, 29 checks passed               SIGNOFF PASS, release run
``hsr_bank-950``   SIGNOFF PASS, 29 checks passed               SIGNOFF PASS, release run
``hsr_top``        SIGNOFF PASS, 30 checks passed               SIGNOFF PASS, release run
``hsr_top-950``    SIGNOFF PASS, 30 checks passed               SIGNOFF PASS, release run
=================  ===========================================  ===========================================

``make signoff`` took 71 min 45 s at four threads a tool, and every own check passed; ``make release`` took 43 min 52 s.
``make bench-seeds`` passed 3,300 of 3,300 seeds on the new RTL in 20 min 42 s, and the landing check passed 26 steps of 26 in 25 min 30 s, both beside ``make signoff``.
No row stands in ``signoff/pending``.

Figures
-------

=========================================  ======================  ======================  ==================
figure                                     950 MHz                 850 MHz                 release 2.2
=========================================  ======================  ======================  ==================
bank setup / hold, sign-off                +57.8 / +9.5 ps         +120.6 / +9.5 ps        +68.5 / +7.1 ps
top setup / hold, sign-off                 +15.4 / +13.8 ps        +88.9 / +13.8 ps        +27.4 / +11.1 ps
flat setup, sign-off's extraction, SS      +11.5 ps                +79.4 ps                +23.4 ps
flat hold, sign-off's extraction, FF       +9.5 ps                 +9.5 ps                 +7.1 ps
insertion delay, SS                        579.9 ps                same                    559.5 ps
skew across the unit, SS                   63.6 ps                 same                    63.1 ps
taps matched, SS / FF                      0.8 / 0.7 ps            same                    1.5 / 1.4 ps
hold cells, bank / top                     3.8% / 5.9%             same                    2.3% / 5.4%
SLVT, bank / top                           2.7% / 4.6%             same                    2.2% / 2.4%
bank Liberty power (goal 30 mW)            23.32 mW                21.03 mW                20.67 mW
bank total power                           43.48 mW                39.03 mW                38.67 mW
unit total power                           182.40 mW               163.70 mW               161.80 mW
IR drop, bank / top                        0.447% / 0.817%         0.401% / 0.731%         0.399% / 0.702%
mutants, bank / top, all                   27 of 30 / 26 of 30     same                    27 / 26 of 30
=========================================  ======================  ======================  ==================

What stays open
---------------

- The fast grade's margins are thin: flat setup +11.5 ps on the sign-off's extraction (+4.2 ps on the flow's), the top's own +15.4 ps, hold +9.5 ps at FF; insertion 579.9 ps against 595 ps.
- Inside each bank the middle macro column stands 0.096 um further east than in release 2.2 and 266 of the bank's 559 pins were placed again along its west edge; the unit's boundary is unchanged.
- No logic was restructured; the deepest paths (the P1 lookup and the drain choice) keep their depth.
- The bank's mutants 18 and 20 stay open; the top's six other survivors are not analysed. The pool checker is not in the sign-off's bench, and its rule on alternative draws is argued, not proved.
- The bank's spares are one column in the spine-side band; the floorplan check can't see don't-touch nor the height of the top's channel row of spares.
- The bench checks a CLEAR alone only within an interval. Current density is not judged. Every power and IR drop figure rests on the register file's typical view.
