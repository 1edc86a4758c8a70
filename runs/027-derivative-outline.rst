Eight-way derivative: first synthesis and outline
=================================================

The derivative is the released RTL with ``HSR_DIR_WAYS=8`` in every bank.
Its outline is computed as at release 1.0's RTL freeze (run record "RTL freeze: the outline from the scan-inserted area"): the scan-inserted cells and macros of both levels at 52% utilization and 2:3, the spine column 556 sites (30.024 um) wide and the north-south channel 23 rows (6.21 um) high, every edge on the 0.054 um site and the 0.27 um row.

First synthesis
---------------

The bank was synthesized at 850 MHz from the RTL of commit 50ab1c8 with the define, and the spine is the released top level's synthesis, which does not depend on the way count.
Areas come from ``scripts/outline.py``, which reads both netlists and counts every plain flop as its scan twin.

========================  =======  ============  ============
part                      cells    cell area     macro area
========================  =======  ============  ============
bank, eight ways          35,601   5,477.7 um2   3,745.3 um2
bank, four ways           22,657   3,511.0 um2   2,809.0 um2
spine                     12,569   2,297.2 um2
unit, eight ways          154,973  24,208.0 um2  14,981.1 um2
========================  =======  ============  ============

Synthesis reported 35,617 cells (the 16 register files included), 6,957 registers and 8,639.7 um2 for the eight-way bank, and met its own estimate of 1.176 ns with 7 ps.
Each way added 3,236 cells, 581 registers and 492 um2 of cells to the four-way bank, within the plan's 3,400 cells and 580 registers.

Outline
-------

The unit holds 39,189.0 um2 of cells and macros, which at 52% needs 75,363 um2, or 224.15 x 336.22 um at 2:3.
Each bank takes the rest of the spine and channel: (224.15 - 30.024) / 2 = 97.06 um, snapped to 97.038 um (1,797 sites), and (336.22 - 6.21) / 2 = 165.0 um, snapped to 611 rows (164.97 um).

The top's M6 landing rows must also cross the north banks' M5 supply pins (design review DR-23), so a bank and the channel must be a whole number of landing pitches.
611 + 23 = 634 rows is 2 x 317, so no pitch near release 3.0's 5.33 um divides it.
A pitch of 19 rows (5.13 um) divides 627 rows (a bank of 604 rows, 33 pitches) and 646 rows (623 rows, 34 pitches).
At either height the width is taken again for 2:3: the bank is half of the die's width less the spine, snapped to the site.

=========================  ====================  ====================  ====================
figure                     604 rows (first)      623 rows (fixed)      released product
=========================  ====================  ====================  ====================
bank                       95.796 x 163.08 um    99.198 x 168.21 um    78.786 x 137.7 um
die                        221.616 x 332.37 um   228.420 x 342.63 um   187.596 x 281.61 um
die area                   73,659 um2            78,264 um2            52,829 um2
width over height          0.6668                0.6667                0.6662
starting utilization       53.20%                50.07%                51.98%
landing pitch, offset      5.13 um, 2.6 um       5.13 um, 2.6 um       5.33 um, 2.6 um
bank and channel           33 pitches            34 pitches            27 pitches
=========================  ====================  ====================  ====================

The nearer snap, 604 rows, was tried first and did not route: its second band held 62% to 67% of its rows in every floorplan tried, and the detailed router left 45 to 152 violations at the middle columns' channel mouths and beside the clock pin (run record "Eight-way derivative: floorplan and closing attempts").
The outline was therefore fixed at 623 rows, the other snap of the same pitch, which starts at 50.1%.
It is held by the product's settings (``flow/products/w8.tcl``) and by the floorplan check at both levels.
