Directory ways from the first synthesis
=======================================

The specification plans a bank at about 24,000 cells with four directory ways and accepts two to eight after trial synthesis.
We synthesized the bank at SS for 1,176 ps with each way count, with registers kept by name, from commit 626cb2f (bank synthesis script as in ``tools/synth.tcl``, two threads each).

========  ======  ==========  ====================  ================
ways      cells   registers   area with macros      slack (estimate)
========  ======  ==========  ====================  ================
2         16,057  3,471       4,545.5 um2           +2 ps
3         19,291  4,052       5,212.5 um2           +3 ps
4         22,524  4,633       5,896.0 um2           +3 ps
5         25,960  5,214       6,592.7 um2           +3 ps
6         29,551  5,795       7,281.6 um2           +2 ps
8         35,568  6,957       8,614.6 um2           +1 ps
========  ======  ==========  ====================  ================

Each way adds about 3,400 cells and 580 registers (64 valid bits, 512 age bits and their compare and bypass logic).
Four ways give 22,524 cells, 1,476 below the plan; five give 25,960, 1,960 above, and would also need a second directory column.
We keep DIR_WAYS = 4, so the unit has 48 macros.

The slack figures are the synthesis tool's own estimate of the layout and are not a timing result.
