RTL freeze: the outline from the scan-inserted area
===================================================

The first floorplan used the plan's estimate, banks of 76.032 x 133.92 um and a die of 182.088 x 274.05 um.
At RTL freeze the outline is computed again from the synthesized netlists after the scan flops are swapped in (the design review's DR-8), since SDFHx1 is 0.073 um2 larger than DFFHQNx1.
The areas were read from each level's floorplan DEF, cells without taps and end cells, at commit b4c010c.

========================  ======  ============  ============
part                      cells   cell area     macro area
========================  ======  ============  ============
bank, scan inserted       22,512  3,481.9 um2   2,809.0 um2
spine, scan inserted      12,589  2,297.1 um2
unit (four banks, spine)  102,637 16,224.6 um2  11,236.0 um2
========================  ======  ============  ============

The unit holds 27,460.6 um2 of cells and macros, which at 52% needs 52,809 um2, or 187.63 x 281.45 um at 2:3.
The spine stays 30.024 um (556 sites) and the channel 6.21 um (23 rows), so each bank takes the rest, snapped to the site and row:

- bank: (187.63 - 30.024) / 2 = 78.80 um, snapped to 78.786 um (1,459 sites); (281.45 - 6.21) / 2 = 137.62 um, snapped to 137.7 um (510 rows);
- die: 187.596 x 281.61 um, 52,829 um2, width over height 0.6662, starting utilization 51.98%.

A trial through placement with this outline, from the same commit, met timing at both levels:

==========  ===============  ===============  ===========  ===================
level       setup WNS        hold WNS         cell area    utilization
==========  ===============  ===============  ===========  ===================
hsr_bank    +77.0 ps         +22.4 ps         3,773.1 um2  46.9% outside macros
hsr_top     +101.9 ps        +16.7 ps         2,853.2 um2  30.2% of its rows
==========  ===============  ===============  ===========  ===================

Clocks were ideal and parasitics from placement, so these figures do not judge hold or the clock tree.
