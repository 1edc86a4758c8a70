Zvolen-HSR release 3.1
======================

Release 3.1 adds an eight-way derivative of the hit shader reordering unit beside the released product, for the SM's larger part.
The derivative is the same RTL with eight directory ways a bank (16 register files a bank, 64 in the unit), set by the define ``HSR_DIR_WAYS`` in its design descriptions, at 850 MHz.
The released product (four ways, 950 and 850 MHz) is unchanged: its RTL elaborates as before without the define, and its routed layouts are byte-identical to release 3.0's.

The verdicts of this note come from the closing runs on a clean clone of commit 7a5f567 with an empty ``build/``: ``make signoff`` built both products' layouts and signed off ``hsr_bank-950``, and, after its first ``hsr_bank`` run had failed the ``record`` check on a missing row of the new figure ``bench_directory_ways``, its remaining sign-off runs and own checks were run outside make in the same clone, fast-forwarded to 3b5d305 with the renewed rows; the commits between add run records, the pending row, documents, pictures and the floorplan and landing checks, none of which a layout reads (run record "Closing sign-off and release 3.1").

What changed
------------

- The way count comes from ``HSR_DIR_WAYS`` (default 4) in ``rtl/hsr_bank.sv``, the reference model and the testbench; the released bank's synthesized netlist is byte-identical to release 3.0's.
- Configurations ``hsr_bank-w8`` and ``hsr_top-w8`` with the locked limits of the same names and the design descriptions ``designs/hsr_bank-w8.json`` and ``designs/hsr_top-w8.json``. All six limits files hold ``bench_directory_ways``, which the testbench prints.
- One set of layout scripts serves both products, with each product's outline, directory columns, strips, middle-column stack, clock pin, clock-tree threshold, repair settings and supply landing in ``flow/products/w4.tcl`` and ``w8.tcl``; ``make PRODUCT=w8`` builds the derivative in folders of its own, and its own checks show the way count they ran at.
- The derivative's outline is 228.42 x 342.63 um (banks of 99.198 x 168.21 um, 623 rows, so that a bank and the channel are 34 landing pitches of 5.13 um); the nearer snap of 604 rows did not route.
- Both of the derivative's clock trees are built of LVT buffers.
- The bench gained the ``warp_turns`` follow-up of the latency run and an eviction order case at the end of the evict run, which kill the top's mutant 14 and the derivative's mutant 29; the twelve runs are unchanged otherwise, and every run passes at four and at eight ways.
- The design review gains DR-23 to DR-26 and R-43 to R-51; the specification, integration notes and run records describe the derivative.

Not changed: the released unit's RTL function, ports, pins, register map, outline, floorplan, supply grid, H-tree and layouts.

Verdicts
--------

================  ================================================================================================
configuration     closing ``signoff run``
================  ================================================================================================
``hsr_bank``      SIGNOFF PASS, 29 checks (run again after the record rows; the first run failed ``record`` alone)
``hsr_bank-950``  SIGNOFF PASS, 29 checks
``hsr_top``       SIGNOFF PASS, 30 checks
``hsr_top-950``   SIGNOFF PASS, 30 checks
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed)
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's open run)
================  ================================================================================================

The released product's figures equal release 3.0's, and its routed DEFs and GDS match release 3.0's layout identity list (4 of 4).
The derivative's routed DEFs of the clean build are byte-identical to those of its development build.
``make release`` and ``make bench-seeds`` were not run for this release: the closing runs of six configurations, with one run again, took the session's time.
The landing check passed 34 of 34 steps in 32 min 39 s beside the closing runs.

What stays open
---------------

- The derivative's bank IR drop: 0.885% on VDD at the first directory column's macros and 0.663% on VSS beside the clock tree's west buffers, against 0.5%. Where the first column's centre strap pair would overlap a regular M5 strap, the power grid generator left out its VDD strap. The fix is not yet tried.
- The derivative's bank clock tree takes up to 306.8 ps in the flow's report, over the 300 ps that the specification gives the bank; the unit's insertion delay is 570.0 ps against 595 ps, and the bank's hold at sign-off is +2.6 ps at FF.
- The released product's open items of release 3.0 stand (release note of release 3.0, section "What stays open"), with the top's survivors now answered except mutant 23.
