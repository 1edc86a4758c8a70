Zvolen-HSR release 3.2
======================

Release 3.2 mends the AXI4-Lite slave's readies in a core reset, for both products, and states in the interface specification and the specification the edges and rules that a testbench had to guess.
Both top levels are new layouts built from the mended RTL; the banks are unchanged.
The release is not signed off: the sign-off command passes at the released unit's four configurations, but flat timing across both levels misses at the three ready ports, and the released top's hold buffers take more than their share.

The verdicts of this note come from the closing runs on a clean clone of commit e68ee90 with an empty ``build/``, fast-forwarded to e52fa64 during ``make signoff`` before the derivative's configurations ran (run record "Closing sign-off of release 3.2").

What changed
------------

- Each AXI ready port is a ``clk`` flop that takes its ``axi_clk`` ready flop gated by ``core_ready``, so a ready falls on the first ``clk`` edge that samples ``rst_n`` low, in either ``axi_clk`` phase. In release 3.1 a reset whose first edge fell between two ``axi_clk`` edges reached the readies one ``axi_clk`` edge late, and an AW, W or AR offered then was taken on the edge on which the core registers were reset. It was then performed after the reset, so nothing was lost or doubled. Seen at the ``axi_clk`` edges the readies are otherwise as before.
- The ready flops are SDFHx4 at SLVT and hold the ready inverted so that the flop drives its port buffer alone. They have a clock leaf of their own ahead of the spine's mean, and their output budget is the AXI budget counted from ``clk``'s mean arrival (specification, section "Timing budgets"; integration notes, section on budgets).
- The bench checks in every run that no AW, W or AR is taken on an edge after one that sampled ``rst_n`` low. The ``reset_phase`` case, after ``reset_core``, asserts a minimum-length reset in both ``axi_clk`` phases with a write and a read offered.
- The interface specification and the specification give ``hit_ready``'s exact rule, that an offer may change or be withdrawn, the ``clk`` and ``axi_clk`` edges of a register access, the walker after a take, the count behind P0's room rule, when a freed and a taken page count, the flush edges, the tick count, every counter's edge, STATUS.IDLE's edges and a write cut by ``axi_rst_n``.
- In the top's layout flow the L1 nets stay untouched through placement's timing repair, a hand-placed cell in a full row goes to the next row with room, and the ECO stage leaves negative slack of up to 5 ps on its own extraction to sign-off.
- The earlier ECOs' material is kept in ``eco/``; the layout identity check against release 3.0 leaves the Makefile and runs at 539e913.

Not changed: the function seen at the ``axi_clk`` edges outside a core reset, the ports, pins, register map, outlines, floorplans, supply grids and the banks' layouts.

Verdicts
--------

================  ================================================================================================
configuration     closing ``make signoff``
================  ================================================================================================
``hsr_bank``      SIGNOFF PASS, 29 checks
``hsr_bank-950``  SIGNOFF PASS, 29 checks
``hsr_top``       SIGNOFF PASS, 30 checks (setup +31.1 ps SS, hold +12.6 ps FF)
``hsr_top-950``   SIGNOFF PASS, 30 checks (setup +19.0 ps SS, hold +12.6 ps FF)
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed)
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's open run)
================  ================================================================================================

The project's own checks failed on three items, listed in ``signoff/pending``: flat timing at the ready ports (released, worst -24.9 ps setup and -28.0 ps hold at SS on sign-off's extraction at 950 MHz; derivative -15.3 and -25.7 ps), the released top's hold buffers (12.4% of its cell area, limit 10%) and the derivative's skew (100.8 ps, limit 100 ps).
Every other own check of both products passed.
``make bench-seeds`` passed 3,300 of 3,300 runs at four and at eight ways.
``make release`` in the same clone gave SIGNOFF PASS under the release bars at ``hsr_bank``, ``hsr_bank-950``, ``hsr_top`` and ``hsr_top-950``, and stopped at ``hsr_bank-w8`` (SIGNOFF FAIL on its open drop, which the release bars refuse), in 63 min.
The landing check passed 34 of 34 steps on commit 6a02592 in 29 min 33 s beside ``make release``.

What stays open
---------------

- Flat timing at the ready ports. A ready that falls between two ``axi_clk`` edges has one ``clk`` period less the AXI output budget, 68 ps at 950 MHz and 80 ps at 850 MHz, from the mean clock arrival; in flat timing that mean is taken at a bank register, whose clock shares only the trunk with the ready flops, and the derates leave no delay of the path that meets both setup and hold. The rule that a ready falls on the first edge of a core reset and the AXI output budget of 1,060 ps can't both hold there, and the readies' budget is for the specification's owner to settle.
- The released top's hold buffers, which the clock stage's repair on global routes put where the routed extraction shows no need.
- The derivative's skew, its bank IR drop, its bank clock share and its bank hold margin, as in release 3.1.
- The released product's open items of release 3.0 (release note of release 3.0, section "What stays open").
