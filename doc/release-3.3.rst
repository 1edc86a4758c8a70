Zvolen-HSR release 3.3
======================

Release 3.3 moves the AXI4-Lite ready flops to the falling edge of ``axi_clk``, for both products, so that the ready ports meet the unchanged AXI output budget in flat timing across both levels while each ready still is low at the first ``axi_clk`` edge after a ``clk`` edge that samples ``rst_n`` low.
Both products' top levels are new layouts; the banks are unchanged.

The release is not signed off: the sign-off command passes at the released unit's four configurations, but flat timing across both levels on the sign-off's extraction misses at the ready ports at 950 MHz and at one L1 output in the derivative.

The verdicts of this note come from the closing runs on a clean clone of commit 03d22fb with an empty ``build/``, fast-forwarded to 0a227cc before the own checks (run record "Closing sign-off of release 3.3").

What changed
------------

- Each AXI ready port is a flop on the falling edge of ``axi_clk``, the ``clk`` edge between two ``axi_clk`` edges, that takes its ``axi_clk`` ready flop gated by ``core_ready``. In release 3.2 the flop loaded on every ``clk`` edge, which gave the port a second timed path, a change right after each ``axi_clk`` edge that had to hold against the master's capture on that edge; flat timing found no clock lead that met both. Seen at the ``axi_clk`` edges the readies are as in release 3.2.
- The readies have the AXI budget counted from ``axi_clk``'s mean arrival, like the other AXI outputs: half the period less the budget for setup and half a period of hold (specification, sections "Registers and counters" and "Timing budgets"; integration notes, section on budgets).
- The ready flops are SDFLx4 at SLVT on a leaf of the ``axi_clk`` tree set by its falling edge 65 ps ahead of the other ``axi_clk`` registers' mean, and they open scan chain 39.
- The top's clock stage repairs hold on placement estimates only; the route stage repairs it on the extracted wires. In the released product each receive register's clock gate has a leaf of its own 20 ps ahead of its place in the tree. The top's ECO stage fails on any negative slack again.
- The specification states the scanner's step while a drain request waits for room in P0.

Not changed: the function seen at the ``axi_clk`` edges, the AXI output budget, the ports, pins, register map, outlines, floorplans, supply grids and the banks' layouts.

Verdicts
--------

================  ================================================================================================
configuration     closing ``make signoff``
================  ================================================================================================
``hsr_bank``      SIGNOFF PASS, 29 checks
``hsr_bank-950``  SIGNOFF PASS, 29 checks
``hsr_top``       SIGNOFF PASS, 30 checks (setup +45.6 ps SS, hold +5.0 ps FF)
``hsr_top-950``   SIGNOFF PASS, 30 checks (setup +12.9 ps SS, hold +5.0 ps FF)
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed); run again after the first run was ended for memory
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's open run); run again after the bank's
================  ================================================================================================

The project's own checks passed (the hand-off after its grade check's change in commit ac04707, run again in the clone) but for flat timing on the sign-off's extraction, listed in ``signoff/pending``: the three ready ports miss setup by 6.7 ps at SS at 950 MHz, and the derivative's ``l1_out_data[137]`` by 7.9 ps; both meet on the flow's extraction (+6.2 ps and +1.8 ps), and the released unit meets at 850 MHz (+5.5 ps).
The released top's hold buffers take 9.3% of its cell area (12.4% in release 3.2) and the derivative's skew is 86.1 ps (100.8 ps).
``make bench-seeds`` passed 3,300 of 3,300 runs at four and at eight ways.
``make release`` was not run for this release.
The landing check passed 34 of 34 steps on commit ac04707 in 27 min 21 s, after the closing runs; the later commits change documents, run records and pending rows only.

What stays open
---------------

- Flat timing on the sign-off's extraction at the ready ports at 950 MHz: the ready flops' lead, set at 65 ps on global routes, came to 33.6 ps on the extraction. A 95 ps lead met it on a development build, but that layout's top missed hold by 1.1 ps at FF at two of bank ne's warp bits (run record "Closing sign-off of release 3.3").
- Flat timing on the sign-off's extraction at the derivative's ``l1_out_data[137]``, which runs through eleven buffers and an inverter from its register to the pin.
- The derivative's bank IR drop, its bank clock share and its bank hold margin, as in release 3.1.
- The released product's open items of release 3.0 (release note of release 3.0, section "What stays open").
