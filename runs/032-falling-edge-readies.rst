Ready flops on the falling edge of axi_clk, and the top layouts of release 3.3
==============================================================================

Release 3.2's ready flops loaded on every ``clk`` edge.
Each port then had two timed paths: a fall between two ``axi_clk`` edges, which must reach the port one ``clk`` period less the AXI budget later, and a change right after every ``axi_clk`` edge, which must hold against the master's capture on that edge.
Flat timing of both levels, which takes the budget's mean at a bank register, found no lead that met both, and the released top's hold buffers and the derivative's skew missed their limits (run record "Closing sign-off of release 3.2").
The AXI output budget and the rule that a ready is low at the first ``axi_clk`` edge after a ``clk`` edge that samples ``rst_n`` low stay as the specification gives them.

RTL and bench
-------------

The three ready flops now take the falling edge of ``axi_clk``, which is the ``clk`` edge between two ``axi_clk`` edges (commit 709f76d).
What they loaded on an ``axi_clk`` edge was loaded again on the next ``clk`` edge before any handshake could see it, so the port shows the same value at every ``axi_clk`` edge; the path keeps half the period less the budget for setup and gets half a period of hold.
The readies count the AXI budget from ``axi_clk``'s mean arrival again, with the other AXI outputs (173c525).

``make pool-check`` ran every run of the top's bench, ``reset_phase`` and the check of every AXI handshake against ``rst_n`` among them, and passed at four and at eight ways on the new RTL.
``make bench-seeds`` passed 3,300 of 3,300 runs at four ways.

Layout attempts, released top at 950 MHz
----------------------------------------

The banks are unchanged: the released bank's routed DEF is the same file as release 3.2's (md5 1bba6bef).
Each run below is the top from placement or from the clock stage on, on the development build at four threads:

===  ==========================================================  ============================================================
run  change                                                      result
===  ==========================================================  ============================================================
1    SDFLx4 flops at SLVT on a leaf of the ``axi_clk`` tree set  global route -89.6 ps setup at SS at the ready ports: the
     by its rising edge, as release 3.2's by ``clk``'s; clock    tree passes the falling edge 61 ps more slowly than the
     stage's hold repair on global routes kept                   rising one, 592.3 ps late-derated against the reference's
                                                                 469.5 ps
2    leaf set by its falling edge, 20 ps lead; no hold repair    routed; ECO stage -13.7 ps setup at SS at the ready ports;
     on global routes                                            hold buffers 10.7%: the routed repair put 2,441 buffers on
                                                                 1,359 ends, 2,100 of them on the four receive registers
3    35 ps lead from the tree's delay cells, the leaf beside     the leaf's long wire loaded a delay cell and every
     the flops; receive gates 25 ps early, leaves beside them    ``axi_clk`` register came 50 ps later (563.5 ps); bank ne's
                                                                 gate came later, not earlier; no room for bank nw's leaf
4    both leaves beside their taps                               ready flops' clock slew 101 ps, clock to output 68 ps;
                                                                 global route -21.3 ps setup at SS
5    a second buffer beside the ready flops; 35 ps lead          after the tree -21.4 ps setup at SS (the lead came to 28 ps)
6    50 ps lead                                                  -3.8 ps after the tree; setup repair put 774 buffers on the
                                                                 three ports' side paths, and the clock stage's global route
                                                                 overflowed at the channel's west end (GRT-0232)
7    65 ps lead; receive gates 20 ps early                       routed, ECO stage no repair: +6.2 ps setup at SS, +15.0 ps
                                                                 hold at FF; hold buffers 9.3%; flat timing met
===  ==========================================================  ============================================================

The path of run 2 at SS: launch 488.0 ps late-derated, the reference register ``wr_data[27]`` at 447.1 ps early-derated with 32.5 ps of common path, the flop 50.0 ps and the port buffer 22.2 ps; the budget leaves 68.1 ps.
Run 7 is the released top of this release; its ready flops' falling edge comes 66 ps ahead of the other ``axi_clk`` registers' mean at the clock stage, within the 5% of the ``axi_clk`` period (105 ps) that the sign-off's ``clocks`` check allows a port register.

Hold buffers
------------

On release 3.2's routed top, bank ne's warp bit 220 into its receive register, with the three hold buffers that the clock stage had put on it, was timed three ways at FF:

==========================  ===========  ==========================================  ================
parasitics                  hold slack   wire from the root leaf to the clock gate    register's clock
==========================  ===========  ==========================================  ================
placement estimate          +71.0 ps     27.9 ps                                     276.1 ps
global routes               +21.0 ps     52.2 ps (slew 156.5 ps)                     314.5 ps
extracted (flow's rules)    +54.0 ps     26.7 ps (slew 81.1 ps)                      278.2 ps
==========================  ===========  ==========================================  ================

Global routes read the long wire from the root tree's leaf to the receive registers' clock gate at twice its extracted delay, so the clock stage's second hold pass, on global routes, padded ends that the extraction showed did not need it.
Without that pass (run 2) the routed repair with its 15 ps margin still put 2,100 buffers on the receive registers; their paths have 620 to 660 ps of setup at SS from the banks and 383 to 773 ps onward, so each receive gate now has a leaf of its own 20 ps ahead (run 7: 3,773 hold cells in all, 957 of them on the L1 bus's stage registers).

Derivative
----------

The derivative's top took the same flow at 850 MHz.
With the receive gates 20 ps ahead it routed at +22.1 ps setup at SS and +14.9 ps hold at FF with hold buffers at 7.2%, but its receive registers then held the unit's earliest clock, 461.5 ps against the bank registers' 570.0 ps at SS, and the skew was 108.5 ps.
Without the receive leaves (a product setting) it routed at +11.1 ps setup and +15.1 ps hold with no ECO repair; ``make PRODUCT=w8 measure-top`` gave skew 86.1 ps and hold buffers 5.9%, and flat timing met (+1.8 ps setup at SS at ``l1_out_data[137]``, +5.4 ps hold at FF).
``make PRODUCT=w8 flat-timing`` read the ready ports at +30.3 ps.

Sign-off on the development build
---------------------------------

The whole run of ``hsr_top-950`` on the development build passed every check but ``power``, ``ir`` and ``levels``, which need the banks' own runs (not made on that build), and ``record``, whose cell area had moved with the new layout (3,336.8 um2 against 3,485.4).
Its ``clocks`` check passed the port registers of both clocks.
The three tops' rows were renewed with ``signoff run --record`` on that build (``--only slack,routing,placement,power,size,constrained,exceptions``), with the banks' run reports of release 3.2's closing runs, whose banks are the same files.
The closing runs are in the run record "Closing sign-off of release 3.3".
