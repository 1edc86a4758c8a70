Spare cells (release 2.1)
=========================

Release 2.0 carried no spare cells, so a fix after its masks would have needed new base layers.
Release 2.1 puts groups of spares into both levels and implements both again, on release 2.0's outline, pins, macro places, supply grid and H-tree (specification, section "Spare cells").
The figures below are from the dev builds of 42a3a3f to e35a006 unless a line names another run.

Groups and grid
---------------

A group is 15 abutted cells in one row, 6.534 um long and 1.764 um2: a TIELO and a TIEHI, NAND2, NOR2, AND2, OR2, two INVx2, BUFx2, BUFx4, AOI22, OAI22, XOR2, NAND4xp75 and one SDFHx1, all of the first threshold.
The place stage makes them after global placement and the scan stitch, on a grid that it computes from each level's band boxes, and fixes them.

=======  ======================================================  ======  =====  ========  =================
level    grid                                                    groups  cells  area      share of cells
=======  ======================================================  ======  =====  ========  =================
bank     6 rows 25 um apart; 1 column in the spine-side band,    18      270    31.8 um2  0.9% of 29,561
         2 columns 25 um apart in the second band
top      2 columns 15 um apart up the spine, 12 rows 25 um       32      480    56.5 um2  2.1% of 23,351
         apart; 8 groups 25 um apart along the channel
=======  ======================================================  ======  =====  ========  =================

The bank's middle macro column has no rows and carries the wires between the bands, so it gets none.
The top's channel row stands three rows above the die's middle, clear of the rows where the clock stage places the H-tree's root and branch buffers by hand.
``make check-floorplan-bank`` and ``check-floorplan-top`` on the placed levels (lines from the run of 7c6c1c7's check on the dev build):

.. code-block:: none

   ok   spare groups: 18 groups of 15 cells, 0 with another mix, 0 spare names outside a group
   ok   spare grid: 6 by 3 at 25.00 up and 25.00 across um, centres within 0.03 um of their points
   ok   spare scan: 18 spare flops, none on a chain, no spare output reaching a scan input or port
   ok   spare grid: 12 by 2 at 24.99 up and 15.01 across um, 1 by 8 at 24.99 across um, centres within 0.05 um of their points
   ok   scan chains: 8 chains of 91 to 587 flops, 0 flops off every chain, 0 plain flops, 0 without scan_en, 32 spare flops left out

The self-test moves a bank spare by one site and one NOR2 input onto ``rst_n``, and puts a top spare flop on chain 32; each is refused (``FAIL spare placement``, ``FAIL spare ties``, ``FAIL spare scan``).

.. image:: ../doc/pictures/hsr_bank_spares.png
   :alt: The routed bank with its 18 spare groups highlighted

.. image:: ../doc/pictures/hsr_top_spares.png
   :alt: The routed top with its 32 spare groups highlighted up the spine and along the channel

Utilization
-----------

=======================  ===========================  ===========================
figure                   release 2.0 (56b93d0)        release 2.1 (dev, e35a006)
=======================  ===========================  ===========================
bank cells, routed       29,111                       29,561
bank cell area           3,999.5 um2                  4,035.4 um2
bank utilization         49.7%                        50.2%, 49.8% without spares
top cells, routed        23,909                       23,351
top cell area            3,320.4 um2                  3,306.8 um2
top utilization          35.2%                        35.1%, 34.5% without spares
=======================  ===========================  ===========================

The top's own cells fell with the clock fix of the same release (run record "Top timing of release 2.1"), which took some 1,200 hold cells out, so its utilization with the spares is below release 2.0's.

The clock tree builder and a flop without a clock
-------------------------------------------------

With the spares in place the top's clock stage gave the five gated nets trees of 349 to 420 ps with 337 ps of slew at the registers, against 140 to 150 ps and 37 ps before, and the clock report failed insertion (708 ps) and skew (158 ps).
Trials on the same placement narrowed the cause to the spare flops alone:

=============================================================  ===============================
top placement given to the clock stage                         gated trees
=============================================================  ===============================
spares as placed                                               349-420 ps, 337 ps slew
spares PLACED instead of fixed; or not don't-touch             349-420 ps, 337 ps slew
spare flops' clock on the high tie, or open; or no pin tied    349-420 ps, 337 ps slew
spare flops as plain DFFHQNx1                                  349-420 ps, 337 ps slew
spare flops removed, the rest of the groups kept               146-152 ps, 37.5 ps slew
all spares removed                                             146-152 ps, 37.5 ps slew
=============================================================  ===============================

Any flop that no clock reaches gives the builder these trees, whatever its pins hold.
The clock stage therefore takes the spare flops out for the two tree builds, holds their places with blockages, and puts them back on their ties (38437ef).
The bank's tree, built in one call on the whole clock, was not affected (246.8 to 266.3 ps, 37.3 ps of slew).

Sign-off
--------

``signoff run signoff/hsr_bank.toml`` on the dev build of 42a3a3f passed with the spares (29 checks): the structure check raised nothing, since it judges constant outputs and unread inputs only at ports, and needs no allowance for them; equivalence, crossings, placement, routing, DRC and LVS passed.
Bank setup was +68.5 ps and hold +7.1 ps (release 2.0: +60.2 and +8.8).

Not checked
-----------

- DEF writes a fixed cell as FIXED, so the floorplan check accepts FIRM or FIXED, and it can't see don't-touch, which DEF doesn't carry.
- The height of the top's channel row is not checked; it is not derived from the layout.
- No timing check is written for a spare flop that a metal fix puts on a clock; sign-off times it then.
