Top placement: spine bands by function
======================================

The top was placed at commit 6cc78cb with the four banks as hardened instances, timed by the bank's SS view written from the placed bank, and the spine flat around them.
Without placement regions the spine met timing with more margin (+174 ps after setup repair), but the south pair's receive registers drifted to y = 165 to 247 um, above the channel at y = 133.92 to 140.13 um.
Both south warp buses would then rise through the spine's north half, the case that the design review's DR-6 rules out.

We tile the spine column with five bands, found by instance name: ingress and AXI at the south end, the south pair at the channel, the request registers of each bank beside that bank, and the output register at the north end.
The L1 registers stand at the height of their pins (155.7 to 195.9 um).

=========================  ===============  =====  ==================
paths at SS, placement     worst setup      TNS    failing endpoints
=========================  ===============  =====  ==================
spine, ports included      +57.6 ps         0      0 of 7,379
into the banks             +236.2 ps        0      0 of 476
out of the banks           +110.6 ps        0      0 of 1,838
=========================  ===============  =====  ==================

Hold was +16.7 ps with ideal clocks.
Before setup repair the spine missed by 68 to 133 ps between runs; the boundary paths were met before repair.
The spine holds 16,051 cells and 2,771.8 um2 after placement (2,609 tap and end cells besides), 34.6% of the spine column.

Not yet run at this stage: global route (the congestion across the spine's widest cut, DR-6), the clock tree and the H-tree, IR drop, and timing in the shift mode beyond its constraint check.
