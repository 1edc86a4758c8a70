Hold margins after the grid change
==================================

After the supply grid change the top signed off with hold of only +3.8 ps at SS and +5.8 ps at FF, on the L1 bus inputs into ``u_spine/u_l1/stage1``, and flat timing read +8.4 ps at FF on the same ends (``l1_in_data[249]``).
The bank alone signed off at +10.9 ps at FF, on scan hops from one flop's QN straight to the next SI.
Sign-off's extraction reads about 11 ps less hold than the flow's own on the L1 inputs, whose wires cross a bank on M6 and whose first registers stand at the late end of the spine's tree.
We tried to widen both margins in the flow, and both tries were taken back.

Tries
-----

=====================================  ==========================  ==========================  ==========================
run                                    bank, route and ECO         top, routed repair          top after its ECO stage
=====================================  ==========================  ==========================  ==========================
margins 10 ps bank, 15 ps top          +44.3 ps setup SS,          round 1 kept, +15.1 ps      nothing to repair:
(add9b67, kept)                        +10.9 ps hold FF            hold SS, +15.0 ps FF        +21.9 ps setup, +15.0 hold
margins 16 ps bank, 20 ps top          +47.5 ps setup SS,          round 1 (1,127 hold cells)  +21.5 ps setup,
                                       +13.3 ps hold FF            lost 35 ps of setup, taken  +5.1 ps hold
                                                                   back; rounds kept 1.0 ps
margins 16 ps bank, 15 ps top          as above                    round 1 (390 hold cells)    +10.8 ps setup,
                                                                   lost 34 ps of setup, taken  +4.7 ps hold
                                                                   back; rounds kept 1.0 ps
=====================================  ==========================  ==========================  ==========================

The second row is commit 3c5f29f, and the third is that commit with the top's margin set back to 15 ps in the working tree; the first and the kept result are a44f51f, which rebuilt the first row's layouts exactly.
The figures are the flow's own, on its own extraction, at four threads.
The routed repair judges each round in full and takes back one that loses setup, and after a first round taken back it keeps only the hold it found, 1.0 ps here.
The bank's wider margin moved its views (clock latency and pin timing) enough that the top's first routed round could no longer add its hold cells without breaking setup, even at the margin of 15 ps that had closed before.
The ECO stage then lifted hold to its own margin of 5 ps with six cells and 26 resizes, which leaves less than the kept run.

Decision
--------

Both margins are back at 10 ps and 15 ps, where both levels closed with the most hold, and the tried values are noted beside them in the scripts.
Flat timing at FF shows the boundary itself is not thin: the worst path into a bank holds by +38.8 ps and the worst out of a bank by +15.3 ps (``make flat-timing``, boundary lines).
The thin hold of the top stays open as a weakness, not a miss: the L1 bus inputs hold by a few picoseconds at sign-off, set by the difference between the two extractions on long M6 wires and by the late clock of the first L1 registers.
A fix at that cause would move the first L1 registers to an earlier branch of the spine's tree, or bound the input delay's minimum from the registers' own arrival; neither was tried in this run.
