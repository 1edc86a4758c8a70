Zvolen-HSR release 3.4
======================

Release 3.4 closes flat timing of both levels on the sign-off's extraction, which release 3.3 missed at the AXI ready ports at 950 MHz and at one L1 output of the derivative.
The cause was the flow's own extraction, which read the layout better than the sign-off's: the routed stages now judge on an extraction equal to the sign-off's, and both products' top levels and the derivative's bank are new layouts.
The function, the RTL, the ports, pins, register map, outlines, floorplans and supply grids are those of release 3.3.

The released unit is signed off at both grades: the sign-off command passes at its four configurations, also under its release bars, and every own check passes. The derivative stays open on its bank's static IR drop, as since release 3.1.

The verdicts of this note come from the closing runs on the development build, with ``make release`` at commit 8027876 on layouts built from the files of commit 6e46a47 (run record "Closing sign-off of release 3.4").

What changed
------------

- The ECO stages of both levels extract the routed layout with the sign-off's extraction engine, rules and via resistances, on the stage's DEF, and judge, repair and save on it. The layout tool's own extraction read release 3.3's top with the longest clock leaves up to 14% lighter and most other nets 6 to 12% heavier than the sign-off's, so flat paths that it read as met by up to 13 ps missed at sign-off. The bank's views, flat timing and the hand-off's bank models read the same parasitics (design review R-56; integration notes, section "Parasitics").
- The AXI ready flops' falling edge is set 95 ps ahead of the other ``axi_clk`` registers' mean on global routes, which the extracted layout reads as 62 ps (65 ps and 33.6 ps in release 3.3); the port skew allowed is 105 ps at 950 MHz (specification, section "Clocking").
- In the derivative a receive register group's clock gate that keeps its place in the tree is brought to the spine registers' mean when its registers come more than half a delay cell early: bank se's came 15 to 20 ps before every other spine register, which put the unit's skew at 107.2 ps on the first layout of this release.
- The derivative's bank, judged on the new extraction, had 9 cells resized for hold at FF; its sign-off hold is +9.3 ps (+2.6 ps in release 3.3).
- ``make release`` runs the release bars at every configuration and reports each verdict.

Not changed: the RTL and function, the budgets and constraints, the ports, pins, register map, outlines, floorplans, supply grids, and the released bank's layout (its DEF is the same file as release 3.3's).

Verdicts
--------

================  =====================================================================================
configuration     ``make release``
================  =====================================================================================
``hsr_bank``      SIGNOFF PASS under the release bars, 29 checks
``hsr_bank-950``  SIGNOFF PASS under the release bars, 29 checks
``hsr_top``       SIGNOFF PASS under the release bars, 30 checks (setup +74.6 ps SS, hold +5.7 ps FF)
``hsr_top-950``   SIGNOFF PASS under the release bars, 30 checks (setup +49.6 ps SS, hold +5.7 ps FF)
``hsr_bank-w8``   SIGNOFF FAIL on ``ir``, listed as open (without the bars: SIGNOFF OPEN)
``hsr_top-w8``    SIGNOFF FAIL on ``levels``, the bank's run (without the bars: SIGNOFF OPEN)
================  =====================================================================================

Flat timing of both levels on the sign-off's extraction passes: setup +17.1 ps at SS at the ready ports and hold +5.7 ps at FF at 950 MHz, setup +29.2 ps at 850 MHz, and in the derivative setup +33.2 ps and hold +6.2 ps.
The released top's hold buffers take 6.6% of its cell area (9.3% in release 3.3); the derivative's ``clk`` skew is 90.1 ps at SS and its hold buffers 8.6%.
``make bench-seeds`` was not run again: the RTL is release 3.3's, on which it passed 3,300 of 3,300 runs at four and at eight ways.
The landing check (``.ci/run`` on a clean clone with an emptied environment) passed 34 of 34 steps on commit f88dd5a in 23 min 58 s; the later commits change documents and run records only.

What stays open
---------------

- The derivative's bank IR drop (0.885% on VDD, 0.663% on VSS, against 0.5%) and its bank clock share, as in release 3.1; neither derivative configuration is signed off, and their release bars fail on it.
- The released product's open items of release 3.0 (release note of release 3.0, section "What stays open"), among them the thin fast-grade margins: flat setup +17.1 ps at SS at the ready ports and hold +5.7 ps at FF at 950 MHz.
