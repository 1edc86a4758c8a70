Closing sign-off and release 3.1
================================

The closing runs were made on a clean clone of commit 7a5f567 with an empty ``build/``, at four threads a tool.
``make signoff`` built both products' layouts to GDS side by side (the released product in 15 min, the derivative in about 45 min) and began its sign-off runs.
Its first run, ``hsr_bank``, failed the ``record`` check alone: ``runs/signoff.csv`` had no row of the new figure ``bench_directory_ways`` for the four released configurations.
The rows were renewed on the development build with ``signoff run --only bench --record`` at each of the four, and committed; ``hsr_bank-950`` then passed, and ``hsr_top``, which reads ``hsr_bank``'s report for its level check, would have failed on that report.
``make signoff`` was therefore stopped during ``hsr_top``, the clone fast-forwarded to 3b5d305 (run records, the pending row, documents, pictures, the floorplan check's spare grid item and the landing check, none of which a layout or a sign-off step of ``make signoff`` reads), and its remaining steps were run outside make in the same clone, one sign-off at a time: ``hsr_bank`` again, ``hsr_top``, ``hsr_top-950``, ``hsr_bank-w8`` and ``hsr_top-w8``, then the project's own checks of each product, the released product's beside the derivative's sign-off runs.
The layouts are those that ``make signoff`` built; ``hsr_bank-950``'s verdict is from ``make signoff`` itself.
``make release`` and ``make bench-seeds`` were not run.

Verdicts
--------

================  =====================================================================  ===================================
configuration     verdict                                                                run
================  =====================================================================  ===================================
``hsr_bank``      SIGNOFF PASS, 29 checks; its first run failed ``record`` alone         outside make, after the record rows
``hsr_bank-950``  SIGNOFF PASS, 29 checks                                                ``make signoff``
``hsr_top``       SIGNOFF PASS, 30 checks                                                outside make
``hsr_top-950``   SIGNOFF PASS, 30 checks                                                outside make
``hsr_bank-w8``   SIGNOFF OPEN: 28 checks passed, ``ir`` open (listed)                   outside make
``hsr_top-w8``    SIGNOFF OPEN: 29 checks passed, ``levels`` open (the bank's open run)  outside make
================  =====================================================================  ===================================

The released configurations' figures equal release 3.0's (setup +120.6 / +57.8 ps at the bank, +88.9 / +15.4 ps at the top, hold +9.5 and +13.8 ps at FF, power 39.03 / 43.48 mW a bank and 163.70 / 182.40 mW the unit), and the ``record`` check passed at all four.
The summaries are in ``signoff-hsr_bank-3.1.txt``, ``signoff-hsr_bank-950-3.1.txt``, ``signoff-hsr_top-3.1.txt``, ``signoff-hsr_top-950-3.1.txt``, ``signoff-hsr_bank-w8-3.1.txt`` and ``signoff-hsr_top-w8-3.1.txt`` beside this record.
The derivative's figures: the bank +43.8 ps setup at SS and +2.6 ps hold at FF, 31.58 mW Liberty power (goal 40 mW) and 55.58 mW total, 35,601 synthesized cells; the top +18.5 ps and +12.0 ps with the banks by their views, 229.45 mW for the unit, its static IR drop within 2.5%.
The bank's drop, 0.885% on VDD at directory way 0's register files and 0.663% on VSS beside the clock tree's west buffers, stands in ``signoff/pending``.
After the closing build, the power grid of the routed bank showed the cause of the VDD drop: where the first directory column's centre strap pair (VSS at 16.14 um, VDD at 16.332 um) would overlap the regular VSS strap at 16.5 um, the grid generator left out the VDD strap, so the four macros of that column draw their current from the regular straps beside them.
The fix, the pair moved clear of the regular straps or wider straps over the directory columns, is not yet tried.

.. code-block:: none

   SIGNOFF PASS hsr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_bank-950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hsr_top-950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN hsr_bank-w8 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN hsr_top-w8 (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   fail drop/VDD: 0.88514 % (at most 0.5), 6.2 mV at u_dir/g_way[0].u_sram/u_macro (16.228, 42.816)
   fail drop/VSS: 0.663 % (at most 0.5), 4.64 mV at clkbuf_5_2__f_clk (10.557, 129.06)

Own checks
----------

Every own check of both products passed (``make PRODUCT=w4`` with the self-tests and the port duties, exit 0; ``make PRODUCT=w8``, exit 0), each showing the way count it ran on: flat timing on both extractions, the cell and clock measurements, the reset X check on the RTL and the routed netlists, the scan shift on the placed and routed netlists of both levels, the bank's and both routed levels' equivalence, the macro clock check, the pool checker in all twelve runs, the flat excerpts and the hand-off (the derivative's in ``build/handoff-w8/``, its manifest naming eight directory ways).

The released product's figures equal release 3.0's: flat setup +11.5 ps (950 MHz) and +79.4 ps (850 MHz) at SS on the sign-off's extraction, +4.2 and +78.6 ps on the flow's, hold +25.6 ps at SS; insertion 579.9 ps at SS.
The derivative's, at 850 MHz:

===========================================  ====================  ====================
flat timing, both levels                     flow's extraction     sign-off's extraction
===========================================  ====================  ====================
func setup, SS                               +9.8 ps               +12.1 ps
func hold, SS / FF                           +27.6 / +5.4 ps       +23.6 / +3.2 ps
shift setup, SS                              +2,616.1 ps           +2,666.8 ps
shift hold, FF                               +5.4 ps               +3.2 ps
===========================================  ====================  ====================

======================================  ====================================
figure (``make PRODUCT=w8 measure-*``)  derivative
======================================  ====================================
insertion delay, SS / FF (595 ps)       570.0 / 364.5 ps
skew across the unit, SS / FF (100 ps)  70.9 / 64.0 ps
taps matched, SS / FF (20 ps)           5.9 / 5.6 ps
hold cells, bank / top (10%)            4.5% / 7.9%
SLVT, bank / top (25%)                  2.0% / 1.9%
utilization, bank / top                 49.3% / 28.7%
======================================  ====================================

The flat excerpts are in ``flat-timing-3.1-w8.txt`` and ``flat-timing-signoff-3.1-w8.txt`` beside this record.

Layout identity
---------------

``make layout-identity`` on the clean build: 4 of 4 files of the released product match ``runs/layouts-3.0.sha256`` (DEFs byte-identical, GDS identical but for the write dates).
The derivative's routed DEFs of the clean build are byte-identical to those of the development build, on which ``runs/signoff.csv`` was recorded and the derivative's pictures drawn.

Landing check
-------------

``.ci/run`` in an emptied environment on a clean clone of 40cdd2a passed 34 of 34 steps in 32 min 39 s, beside the closing runs; the derivative's eight steps ran beside the released product's 26.
