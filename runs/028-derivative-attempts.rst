Eight-way derivative: floorplan and closing attempts
====================================================

This record gives each attempt at the eight-way bank that decided something, in order, from the first floorplan to the one that was kept.
Every figure is at SS with 5% derates (10% on the register file's typical-only view, so every figure is an estimate) and 35 ps of setup uncertainty at 850 MHz (``clk`` 1.176 ns), in the functional mode, unless stated.
Timing on global routes is the route stage's, before and after its repair; the classes come from ``scripts/timing_classes.tcl`` on the clock-tree database and ``scripts/timing_classes.py``.

Floorplan
---------

Ages in the middle strip
  The plan puts the ages and the compare between the two directory columns' pin edges.
  With ``u_ages`` named to the spine side, that side held 4,586.5 um2 of the bank's 5,518 um2, and its strips at the planned 42% density left no room for the page banks: the macro placer found the back-to-back page banks overlapping the east ones.
  The ages stay in the second band, and the split between the bands takes the cells of the compare by itself; the strip before the second directory column holds what the split gives it.

Strip widths
  The spine-side band's width is shared between the strip before each directory column.
  At 6.6 um each (shares 0.5 and 0.5 of the planned width) the global route overflowed in the west strip beside way 0, up to 161% of its tracks, where the request pins and the way's pins meet (376 nets across an edge of 351 tracks).
  At 9.9 um west and 4.6 um between the columns, the overflow moved to the second column's pin edge.
  The strips that routed were about 10 um west and 8 um between the columns; narrower west strips (8.4 and 8.6 um) left violations beside the control pins.

Clock tree threshold
  With the released RVT clock buffers the bank's tree reached 317.6 to 359.6 ps mean and up to 383.3 ps at SS on the placement's estimate, against the 300 ps that the specification gives the bank.
  With LVT buffers the same placement gave 259.9 ps mean and 288.4 ps at most.

Full-height stacks
  With the middle columns' macros over the full height (17 um channels), the second band filled 70% of its rows.
  On global routes before repair the bank stood at -144.1 ps with 738 endpoints failing, and 21% of the die asked for more tracks than detailed routing fills:

  ==========================  =========  ========  ====================================================================
  class                       endpoints  worst     worst path
  ==========================  =========  ========  ====================================================================
  u_walker -> u_pages         6          -144.1    ``pend_number_q`` to a page bank's read gate: 6 cells + 4 buffers
  u_pipe -> u_pipe            189        -138.4    ``p2_entry_q`` to ``page_write_en``: 9 cells + 6 buffers, 106 um
  u_pipe -> u_pool            525        -97.2     ``p2_entry_q`` to a free vector bit: 16 cells + 6 buffers, 106 um
  u_walker -> u_walker        6          -89.8     ``pend_number_q`` to a walker slot, 158 um
  u_ages -> u_pipe            1          -83.0     ``drain_valid`` to ``p1_near_q``
  u_ages -> u_ages            7          -33.9     ``scan_set_q`` to ``drain_way``: 15 cells + 6 buffers
  u_pipe -> u_dir             4          -30.7     ``p1_valid_q`` to a way's read gate, 118 um
  ==========================  =========  ========  ====================================================================

  The launching registers' clocks stood 40 to 60 ps later than the capturing ones on these paths, since the pipe sits in the strips farthest from the clock pin.
  The repair on global routes reached -46.0 ps.
  Two fixes were tried and dropped: a setup margin of 80 ps at placement and after the tree (+142 ps on the placement's estimate, -232.5 ps on global routes, since the larger cells crowded the routes), and a second round of repair on the new global routes (-46.0 to -116.2 ps, TNS -256 to -48,343 ps).

Middle-column stack
  The middle columns' macros were stacked over the top 139.32 um with channels of 9.1 um, as in the four-way bank, and the rows below them joined the second band (63.6% of its rows).
  The repair on global routes then reached +12.3 ps, and the detailed route closed with 0 violations.
  The routed bank had 6 slew violations, up to 650 ps on a hold cell (``HB1xp67``) that drove the address and data nets of ways in both directory columns.
  The ECO stage's repair of them broke the route (10 violations after three rounds), so the route stage repairs slew and load again after its hold cells, and the ECO stage routes its violations again net by net as the route stage does.

Repair order on global routes
  On one database the setup repair reached +31.7 ps and was taken back whole, because it cost hold slack on ends that already missed at FF (RSZ-9930), which left -106.7 ps.
  With hold repaired first the same database kept +1.9 ps, so the derivative repairs hold first.

Outline
-------

The outline was computed at 604 rows (run record "Eight-way derivative: first synthesis and outline"): a bank of 95.796 x 163.08 um at 53.2% of the die.
At that size no floorplan routed:

===================================================  =============  =================  ====================
floorplan                                            second band    global route       detailed route
===================================================  =============  =================  ====================
strips 9.3 and 9.9 um, stack 139.32 um               67.6%          +26.6 ps           45 violations left
a quarter of the cells on the spine side             62.2%          overflow           not reached
strips 8.6 and 7.2 um, mouths 8 um                   62.6%          -4.4 ps            152 violations left
the same, strip between the columns at half density  62.6%          -13.6 ps           49 violations left
stack 150.12 um (channels 12.7 um), either           65.4%          +26.0, -2.7 ps     17,247 and 23,350
===================================================  =============  =================  ====================

The violations stood at the middle columns' channel mouths, in the strip between the columns at the channels' height and beside the clock pin.
The outline was therefore fixed at 623 rows, the other snap of the same landing pitch: a bank of 99.198 x 168.21 um and a die of 228.42 x 342.63 um at 50.1%.

At 623 rows
-----------

==================================================  =============  =================  ====================
floorplan                                           second band    global route       detailed route
==================================================  =============  =================  ====================
strips 8.4 and 7.1 um, mouths 8 um, middle strip    55.0%          +4.3 ps            17,132 left
at half density
strips 9.7 and 7.7 um, mouths 3 um                  57.2%          +22.5 ps           152 after 13 passes,
                                                                                      stopped
strips 11.0 and 7.7 um, mouths 3 um (kept)          58.8%          +0.2 ps            0 after 704 s
==================================================  =============  =================  ====================

The first left its violations in the west strip beside the control pins, halfway up the spine edge, and beside the clock pin in the second band; the second was stopped while its count still fell slowly, when the third, started beside it, had closed.
The kept floorplan's ECO stage repaired one slew violation and the hold at FF (-4.3 ps before it), with one cell added, nine resized and 19 nets routed again:

==================  ==================  ==================
figure              before the ECO      after the ECO
==================  ==================  ==================
setup, SS           +34.2 ps            +35.1 ps
hold, FF            -4.3 ps             +5.4 ps
slew violations     1                   0
==================  ==================  ==================

The bank's clock stage gave 252.2 to 306.8 ps at SS (mean 264.9 ps), 6.8 ps over the 300 ps that the specification gives the bank; the unit's insertion delay is judged at the top (run record "Closing sign-off and release 3.1").
The routed bank has 48,398 cells, 6,385.5 um2 of them (49.3% of the free core), 1.9% SLVT.
