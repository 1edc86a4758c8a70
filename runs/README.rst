Runs
====

Each row is one run of a level's flow, at SS with 5% derates (10% on the register-file macro) and 35 ps setup uncertainty.
Slack before the clock tree is with ideal clocks.
A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - DIR_WAYS trial
     - 626cb2f
     - hsr_bank
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 3,087 um2 (W=4)
     - 001-directory-ways
   * - bank place 1
     - 626cb2f
     - hsr_bank
     - global placement
     - -87.0 ps
     - -10,887 ps
     - +18.2 ps
     - not routed
     - not routed
     - 3,750.9 um2
     - 002-bank-placement
   * - bank place 2
     - 0f9f0e8
     - hsr_bank
     - global placement
     - +61.5 ps
     - 0
     - +18.2 ps
     - not routed
     - not routed
     - 3,754.3 um2
     - 002-bank-placement
   * - top place 1
     - 6cc78cb
     - hsr_top
     - global placement
     - +57.6 ps
     - 0
     - +16.7 ps
     - not routed
     - not routed
     - 2,771.8 um2 (spine)
     - 004-top-placement
   * - bank route 1
     - 0f9f0e8
     - hsr_bank
     - global route (stopped)
     - +53.5 ps (tree)
     - 0
     - +10.0 ps (FF)
     - 317 tracks
     - not started
     - 4,011.7 um2
     - 003-bank-route
   * - bank route 2
     - 2e9ab47
     - hsr_bank
     - routed, filled, GDS
     - +56.3 ps
     - 0
     - +11.8 ps (FF)
     - 0
     - 0
     - 3,979.2 um2
     - 007-bank-route
   * - top route 1
     - 2e9ab47
     - hsr_top
     - routed, filled, GDS
     - +1.2 ps (+8.5 sign-off)
     - 0
     - +15.0 ps (FF)
     - 0
     - 0
     - 3,231.4 um2 (spine)
     - 005-top-route
   * - bank route 3 (grid)
     - 353fc04
     - hsr_bank
     - routed, GDS, whole sign-off
     - +65.3 ps (sign-off)
     - 0
     - +10.2 ps (FF, sign-off)
     - 0
     - 0
     - 3,984.7 um2
     - 008-bank-ir
   * - top route 2
     - a414f20
     - hsr_top
     - routed, GDS, whole sign-off
     - +97.9 ps
     - 0
     - +14.9 ps (FF)
     - 0
     - 0
     - 3,144.2 um2 (spine)
     - 005-top-route
   * - bank route 4 (landing pins)
     - add9b67
     - hsr_bank
     - routed, ECO, GDS
     - +44.3 ps
     - 0
     - +10.9 ps (FF)
     - 0
     - 0
     - 3,990.9 um2
     - 010-supply-grid
   * - top route 3 (grid)
     - add9b67
     - hsr_top
     - routed, ECO, GDS
     - +21.9 ps
     - 0
     - +15.0 ps (FF)
     - 0
     - 0
     - 3,268.4 um2 (spine)
     - 010-supply-grid
   * - bank route 5 (hold 16 ps)
     - 3c5f29f
     - hsr_bank
     - routed, ECO, GDS
     - +47.5 ps
     - 0
     - +13.3 ps (FF)
     - 0
     - 0
     - 3,993.2 um2
     - 011-hold-margins
   * - top route 4 (hold 20 ps)
     - 3c5f29f
     - hsr_top
     - routed, ECO, GDS
     - +21.5 ps
     - 0
     - +5.1 ps (after ECO)
     - 0
     - 0
     - 3,196.9 um2 (spine)
     - 011-hold-margins
   * - top route 5 (hold 15 ps)
     - 3c5f29f, top margin at 15 ps in the tree
     - hsr_top
     - routed, ECO, GDS
     - +10.8 ps
     - 0
     - +4.7 ps (after ECO)
     - 0
     - 0
     - 3,210.7 um2 (spine)
     - 011-hold-margins
   * - bank whole sign-off
     - a44f51f
     - hsr_bank
     - routed, ECO, GDS, SIGNOFF PASS
     - +60.6 ps (sign-off)
     - 0
     - +10.2 ps (FF, sign-off)
     - 0
     - 0
     - 3,923.8 um2
     - signoff-hsr_bank.txt
   * - top whole sign-off
     - a44f51f
     - hsr_top
     - routed, ECO, GDS, SIGNOFF PASS
     - +30.3 ps (sign-off)
     - 0
     - +3.8 ps (SS, sign-off)
     - 0
     - 0
     - 3,190.3 um2 (spine)
     - signoff-hsr_top.txt
   * - make signoff, clean checkout 1
     - c105b70
     - both
     - bank to GDS; top stopped at global route
     - -512.1 ps (top, global route)
     - -
     - -
     - -
     - -
     - -
     - top built on the placed bank's views; fixed in 4a52315
   * - make signoff, clean checkout 2
     - 4a52315
     - both
     - SIGNOFF PASS at both levels; flat-timing-selftest failed (its SPEF cut inside a net), fixed in 2cf31ed
     - -
     - -
     - -
     - -
     - -
     - -
     - 012-closing-signoff
   * - make signoff, clean checkout 3
     - 295afb8
     - both
     - SIGNOFF PASS at both levels, every own check passed (34 min 9 s)
     - +60.6 ps bank, +30.3 ps top
     - 0
     - +10.2 ps bank, +3.8 ps top
     - 0
     - 0
     - 3,923.8 um2 bank, 3,190.3 um2 (spine)
     - 012-closing-signoff
   * - make signoff and make release, clean checkout 4 (release 1.0)
     - e88025e
     - both
     - SIGNOFF PASS at both levels in both runs, every own check passed (29 min 22 s and 19 min 18 s)
     - +60.6 ps bank, +30.3 ps top
     - 0
     - +10.2 ps bank, +3.8 ps top
     - 0
     - 0
     - 3,923.8 um2 bank, 3,190.3 um2 (spine)
     - 012-closing-signoff, flat-timing.txt, flat-timing-signoff.txt (both since rewritten by release 1.1)
   * - port reference probe, release 1.0 top
     - 0153406 (script), layouts of e88025e
     - hsr_top
     - routed, timing only
     - -
     - -
     - -0.3 ps SS (one corner), +15.1 ps SS (two corners, constraints first) on the first L1 register of bit 54
     - -
     - -
     - -
     - 013-port-reference
   * - top rebuilt, constraints read again on the wires
     - ba3f673
     - hsr_top
     - GDS; sign-off timing groups only
     - +21.5 ps
     - 0
     - +24.4 ps SS, +11.2 ps FF
     - 0
     - 0
     - 3,195.3 um2 (spine)
     - 013-port-reference
   * - make signoff and make release, clean checkout 5 (release 1.1)
     - bbe4e29
     - both
     - SIGNOFF PASS at both levels in both runs, every own check passed (36 min 46 s and 21 min 3 s)
     - +60.6 ps bank, +21.5 ps top
     - 0
     - +10.2 ps bank, +11.2 ps top
     - 0
     - 0
     - 3,923.8 um2 bank, 3,195.3 um2 (spine)
     - 014-closing-signoff-1.1, flat-timing.txt, flat-timing-signoff.txt
   * - ECO 1 on release 1.1's routed top, the ECO's sign-off with its record
     - 463949c, 25b40c5
     - hsr_top-eco1
     - GDS; SIGNOFF PASS at the ECO configuration (30 checks), frozen figures at their goals
     - +21.5 ps
     - 0
     - +24.4 ps SS, +11.1 ps FF
     - 0
     - 0
     - 3,195.6 um2 (spine)
     - 015-eco1-stall-cycles
   * - make signoff and make release, clean checkout 6 (release 1.2)
     - 25b40c5
     - bank, top and ECO
     - SIGNOFF PASS at all three configurations in both runs, every own check passed (47 min 20 s and 30 min 53 s)
     - +60.6 ps bank, +21.5 ps ECO top
     - 0
     - +10.2 ps bank, +11.1 ps ECO top
     - 0
     - 0
     - 3,923.8 um2 bank, 3,195.6 um2 (spine)
     - 016-closing-signoff-1.2, flat-timing-eco1.txt, flat-timing-signoff-eco1.txt
   * - register file clock gates, both levels again from the RTL, record of the main figures
     - e68ed17, 137ae34
     - both
     - GDS; SIGNOFF PASS at both levels with ``--record`` on the dev build
     - +60.2 ps bank, +4.8 ps top
     - 0
     - +8.8 ps bank, +9.2 ps top
     - 0
     - 0
     - 3,932.4 um2 bank, 3,242.3 um2 (spine)
     - 017-register-file-clock-gating, signoff-hsr_bank-2.0.txt, signoff-hsr_top-2.0.txt
   * - make signoff and make release, clean checkout 7 (release 2.0)
     - 56b93d0
     - both
     - SIGNOFF PASS at both levels in both runs, every own check passed (38 min 12 s and 22 min 25 s)
     - +60.2 ps bank, +4.8 ps top
     - 0
     - +8.8 ps bank, +9.2 ps top
     - 0
     - 0
     - 3,932.4 um2 bank, 3,242.3 um2 (spine)
     - 018-closing-signoff-2.0, flat-timing-2.0.txt, flat-timing-signoff-2.0.txt
   * - spare groups at both levels, dev build
     - 42a3a3f
     - both
     - GDS; top clock stage failed insertion (708 ps) and skew (158 ps): a flop that no clock reaches spoils the gated trees
     - +23.5 ps top (flow)
     - 0
     - +15.0 ps top (flow)
     - 0
     - 0
     - 4,035.4 um2 bank, 3,306.8 um2 top (flow)
     - 019-spare-cells
   * - spare flops out of the tree build, no extra balance cell, warp_ready leaf trim
     - 38437ef, e35a006
     - top
     - GDS; sign-off timing and flat timing on the flow's extraction
     - +27.0 ps top (sign-off), +22.2 ps flat
     - 0
     - +21.5 ps SS, +11.1 ps FF
     - 0
     - 0
     - 3,249.3 um2 top (sign-off)
     - 020-top-timing-2.1
   * - ECO 2 on the routed top, first version (AND2 behind the enable net)
     - before 536319a, not committed
     - ECO
     - GDS; the enable net lost an M6 jog and two V5 cuts
     - +23.4 ps (flow)
     - 0
     - +15.0 ps FF (flow)
     - 0
     - 0
     - no cell added
     - 021-eco2-timeout-limit-zero
   * - ECO 2, change at the enable's driver
     - 8efa038
     - ECO
     - GDS; sign-off of the ECO configuration passed but DRC and LVS (no GDS yet) and record (no row yet); masks changed V1 to M5
     - +27.4 ps
     - 0
     - +22.0 ps SS, +11.1 ps FF
     - 0
     - 0
     - no cell added, 19 nets routed again
     - 021-eco2-timeout-limit-zero
   * - make signoff and make release, clean checkout (release 2.1)
     - 1391cc2
     - all three
     - SIGNOFF PASS at the bank, the top and ECO 2's top in both runs, every own check passed (55 min 44 s and 30 min 25 s)
     - +68.5 ps bank, +27.4 ps ECO top
     - 0
     - +7.1 ps bank FF, +11.1 ps ECO top FF
     - 0
     - 0
     - no cell added by ECO 2, 19 nets routed again
     - 022-closing-signoff-2.1, flat-timing-2.1.txt, flat-timing-signoff-2.1.txt, flat-timing-eco2.txt, flat-timing-signoff-eco2.txt
   * - bench of release 2.2 (reference model, seed regression, pool checker), dev build
     - 2536447, 2bb2f6e
     - bench
     - sign-off design and bench passed at all three; make bench-seeds 3,300 of 3,300 seeds on each RTL; bank mutants 27 of 30, 19 of 20
     - no layout run
     -
     -
     -
     -
     -
     - 023-bench-2.2
   * - make signoff, make release, make bench-seeds and make layout-identity, clean checkout (release 2.2)
     - 2bb2f6e
     - all three
     - SIGNOFF PASS at the bank, the top and ECO 2's top in both runs, every own check passed (67 min 56 s and 36 min 34 s); 3,300 of 3,300 seeds on each RTL; layouts equal to release 2.1's
     - +68.5 ps bank, +27.4 ps ECO top
     - 0
     - +7.1 ps bank FF, +11.1 ps ECO top FF
     - 0
     - 0
     - as release 2.1
     - 024-closing-signoff-2.2, signoff-hsr_bank-2.2.txt, signoff-hsr_top-2.2.txt, signoff-hsr_top-eco2-2.2.txt
   * - release 2.2's layouts timed flat at 1.052 ns
     - 2bb2f6e
     - both, flat
     - routed (release 2.2)
     - -91.7 ps
     - -19,993 ps
     - +7.5 ps FF
     - 0
     - 0
     - as release 2.2
     - 025-cause-classes-950
   * - bank at 1.052 ns, release 2.2's flow (RVT flops)
     - cb164bc
     - hsr_bank
     - route failed (357 violations left)
     - -121.7 ps at global route before repair, -5.7 ps after
     - -13,584 ps before repair
     - +9.9 ps FF after the tree
     - 0
     - 357
     - 4,001.9 um2 after the tree
     - 025-cause-classes-950
   * - bank with LVT scan flops
     - 5633aea
     - hsr_bank
     - routed
     - +40.4 ps (-66.8 ps at global route before repair)
     - 0
     - +6.9 ps FF
     - 0
     - 0
     - 4,094.6 um2
     - 025-cause-classes-950
   * - bank with LVT clock buffers (not taken)
     - study
     - hsr_bank
     - route stage stopped after global route
     - -77.8 ps at global route
     - -15,722 ps
     - +10.5 ps FF
     - 0
     - not routed
     - 4,002.5 um2 after the tree
     - 025-cause-classes-950
   * - bank with the channel mouths at half density
     - a553833
     - hsr_bank
     - routed in 78 s
     - +46.9 ps
     - 0
     - +8.9 ps FF
     - 0
     - 0
     - 4,141.9 um2
     - 025-cause-classes-950
   * - top with every spine flop LVT (not taken)
     - study
     - hsr_top
     - routed; flat at 950 MHz +39.4 ps, hold +6.9 ps FF
     - +39.4 ps
     - 0
     - +11.0 ps FF
     - 0
     - 0
     - 3,522.5 um2, hold cells 12.3%
     - 025-cause-classes-950
   * - top with RVT spine flops (not taken)
     - 1c1c690 less the receive registers' exception
     - hsr_top
     - ECO stage broke the route (24 slew faults, 1,644 buffers)
     - +10.6 ps before the ECO stage
     - 0
     - +37.4 ps SS
     - 0
     - 23,195 after the ECO stage
     - 3,234.0 um2 after the tree
     - 025-cause-classes-950
   * - release 3.0 development build (receive registers LVT)
     - 1c1c690
     - both
     - routed; flat 950 MHz +4.2 ps (flow), +11.5 ps (sign-off's extraction); 850 MHz +78.6 ps
     - +46.9 ps bank, +11.3 ps top
     - 0
     - +8.9 ps bank FF, +14.7 ps top FF
     - 0
     - 0
     - bank 4,093.7 um2, top 3,419.5 um2, hold cells 3.8% and 5.9%
     - 025-cause-classes-950
   * - eight-way bank, full-height stack, LVT clock buffers
     - b62a681 (settings of its time)
     - hsr_bank-w8
     - global route before repair
     - -144.1 ps
     - -31,179 ps
     - -3.2 ps FF
     - 0, 21% of the die over 115%
     - not routed
     - 6,150.8 um2 after the tree
     - 028-derivative-attempts
   * - eight-way bank, middle columns stacked over 139.32 um, 97.038 um wide
     - b62a681 (settings of its time)
     - hsr_bank-w8
     - routed; the ECO stage's slew repair did not route
     - +12.3 ps on global routes
     - 0
     - +10.1 ps FF
     - 0
     - 0 routed, 10 after the ECO stage
     - 6,219.8 um2 after the tree
     - 028-derivative-attempts
   * - eight-way bank at 604 rows, best of five floorplans
     - b326864 less its outline
     - hsr_bank-w8
     - detailed route, 45 violations left
     - +26.6 ps on global routes
     - 0
     - +1.7 ps FF
     - 0
     - 45
     - 6,226.7 um2 after the tree
     - 028-derivative-attempts
   * - eight-way development build (623 rows)
     - b326864
     - both, eight ways
     - routed; flat +9.8 ps setup SS, +5.4 ps hold FF (flow's extraction)
     - +35.1 ps bank, +11.2 ps top
     - 0
     - +5.4 ps bank FF, +15.1 ps top FF
     - 0
     - 0
     - bank 6,385.5 um2, top 3,305.2 um2, hold cells 4.5% and 7.9%
     - 028-derivative-attempts
   * - release 3.1 closing runs, clean clone
     - 7a5f567, fast-forwarded to 3b5d305
     - both products
     - routed; released four SIGNOFF PASS, derivative two SIGNOFF OPEN (bank IR drop)
     - released as release 3.0; derivative +43.8 ps bank, +18.5 ps top
     - 0
     - derivative +2.6 ps bank FF, +12.0 ps top FF; flat +3.2 ps FF
     - 0
     - 0
     - derivative bank 6,273.5 um2, top 3,210.0 um2 (sign-off)
     - 029-closing-signoff-3.1, the six signoff summaries of 3.1, flat-timing-3.1-w8.txt, flat-timing-signoff-3.1-w8.txt
   * - AXI readies as clk flops, counted from axi_clk
     - 3ca82c5 with 3.1's flow
     - hsr_top
     - global route, stopped
     - -140.0 ps
     - 
     - 
     - 0
     - 
     - 
     - 030-axi-ready-reset
   * - SDFHx4 SLVT ready flops and their leaf, counted from axi_clk
     - uncommitted, see record
     - hsr_top
     - clock tree
     - -53.1 ps
     - -156.1 ps
     - -34.8 ps SS
     - 
     - 
     - 
     - 030-axi-ready-reset
   * - readies counted from clk, L1 rebuffered at placement (two runs)
     - uncommitted, see record
     - hsr_top
     - clock tree, global route overflow
     - 
     - 
     - 
     - 146% and 147% at the channel's ends
     - 
     - 
     - 030-axi-ready-reset
   * - L1 nets held through placement's repair, shift SDC from clk
     - 4ef11a1, bd1ec1a
     - hsr_top
     - routed
     - +1.1 ps (flow)
     - 0
     - +5.4 ps FF
     - 0
     - 0
     - 3,485.4 um2, hold cells 12.4%
     - 030-axi-ready-reset
   * - derivative top, three leads of the ready leaf
     - bd1ec1a to e6adb26
     - hsr_top-w8
     - routed (20 ps kept)
     - -1.6 ps (flow), +9.3 ps (sign-off)
     - 
     - -4.3 ps FF (flow), +7.6 ps (sign-off)
     - 0
     - 0
     - 3,186.9 um2, hold cells 7.2%
     - 030-axi-ready-reset
   * - release 3.2 closing runs, clean clone
     - e68ee90, fast-forwarded to e52fa64
     - both products
     - routed; released four SIGNOFF PASS, derivative two OPEN; flat timing misses at the ready ports
     - +19.0 ps top 950 MHz, +31.1 ps 850 MHz
     - 0
     - +12.6 ps top FF; flat -32.9 ps SS
     - 0
     - 0
     - top 3,485.4 um2, hold cells 12.4%
     - 031-closing-signoff-3.2, the six signoff summaries of 3.2, the flat excerpts of 3.2
   * - released top, ready flops on the falling edge of ``axi_clk``, seven runs
     - 709f76d to 1cb99f1
     - hsr_top at 950 MHz
     - global route (runs 1, 4), clock stage (3, 5, 6), routed (2, 7)
     - run 1 -89.6 ps, run 2 -13.7 ps, run 7 +6.2 ps (flow)
     - 0 (run 7)
     - +15.0 ps FF (flow, run 7)
     - 0 (run 6: clock stage overflow)
     - 0
     - run 2 hold cells 10.7%, run 7 3,414.9 um2, hold cells 9.3%
     - 032-falling-edge-readies
   * - derivative top, receive gates 20 ps ahead and in place
     - 1cb99f1, 9bd1dbc
     - hsr_top-w8
     - routed, both
     - +22.1 ps, +11.1 ps (flow)
     - 0
     - +14.9 ps, +15.1 ps FF (flow)
     - 0
     - 0
     - hold cells 7.2% (skew 108.5 ps), 5.9% (skew 86.1 ps)
     - 032-falling-edge-readies
   * - release 3.3 closing runs, clean clone
     - 03d22fb, fast-forwarded to 0a227cc
     - both products
     - routed; released four SIGNOFF PASS, derivative two OPEN; flat timing on the sign-off's extraction misses at the ready ports at 950 MHz and at one L1 output of the derivative
     - +12.9 ps top 950 MHz, +45.6 ps 850 MHz; flat -6.7 ps SS (sign-off's extraction)
     - 0
     - +5.0 ps top FF
     - 0
     - 0
     - top 3,336.8 um2, hold cells 9.3%
     - 033-closing-signoff-3.3, the six signoff summaries of 3.3, the flat excerpts of 3.3
   * - both products' tops and the derivative's bank on the sign-off's extraction, three runs
     - 45c72f9 to 6e46a47
     - hsr_top at 950 MHz, hsr_bank-w8, hsr_top-w8
     - routed, all three
     - released +17.0 ps, derivative run 2 -80.7 ps shift before repair, run 3 +33.6 ps (ECO stage, sign-off's extraction)
     - 0
     - +5.7 ps, +6.9 ps, +6.1 ps FF
     - 0
     - 0
     - released top hold cells 6.6%; derivative skew 107.2 ps (run 2), 90.1 ps (run 3), hold cells 8.6%
     - 034-signoff-extraction
   * - release 3.4 closing runs, development build
     - layouts from 6e46a47, make release at 8027876
     - both products
     - routed; released four SIGNOFF PASS and release bars passed, derivative two OPEN (bank IR drop); flat timing on the sign-off's extraction met everywhere
     - +49.6 ps top 950 MHz, +74.6 ps 850 MHz; flat +17.1 ps SS (950 MHz), +33.2 ps (derivative)
     - 0
     - +5.7 ps top FF
     - 0
     - 0
     - top 3,159.4 um2, hold cells 6.6%
     - 035-closing-signoff-3.4, the six signoff summaries of 3.4, the flat excerpts of 3.4
