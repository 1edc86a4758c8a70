Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone and working concrete cases through it: ordinary operation, limits and mode changes, and budgets.
A second reading of the plan added three cases (R-12 to R-14).
Each finding below is fixed in the specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With registered ports at both ends, a two-entry ready-based request queue carries only 0.5 operations per bank per cycle, and a one-cycle-late ready lets two requests land in a full queue, losing up to 8 thread IDs.
     - serious
     - Credits: the spine holds four per bank, the bank returns one per pop as a registered pulse, and the queue has four entries, the length of the loop.
     - Bench ``workload`` (sustained records per cycle at least 4.0) and ``backpressure`` (warp_ready low while every lane sends, no record lost or duplicated); RTL assertion on queue overflow.
   * - DR-2
     - A page taken from a prefetch register in P1 is still marked free when the register reloads on the next edge, so two buckets get the same page and one loses its thread IDs.
     - serious
     - The page's bit clears when it enters the prefetch register, and the register reloads on the edge that uses it.
     - Bench ``pages`` (back-to-back allocations from one page bank, scoreboard checks every thread ID once); RTL assertions that a taken page is not free and not held twice.
   * - DR-3
     - Consecutive misses on a full set: the second sees the reallocated way with its old age by bypass and evicts a one-cycle-old bucket; a stale timeout drain then counts it twice.
     - serious
     - Ages join the bypass and a way allocated in flight reads as age 0; a drain is checked against the bypassed valid bit and age.
     - Bench ``evict`` (which bucket leaves, eviction and timeout counters, timeout in the cycle after reallocation).
   * - DR-4
     - Six buckets of one bank fill in consecutive cycles; a four-deep walker queue and the walker take five descriptors and the sixth bucket is lost.
     - serious
     - Eight-deep walker queue, and P0 issues only while the queue has room for every operation in P0, P1 and P2.
     - Bench ``backpressure`` (six or more buckets in consecutive cycles, warp_ready low for several hundred cycles); RTL assertion on walker queue overflow.
   * - DR-5
     - With "the next page bank after the tail's", one page bank runs empty while 200 pages are free; the bucket that needs it blocks the in-order queue and the bank stops for good with timeouts disabled.
     - serious
     - New page from any page bank other than the tail's, the one with the most free pages; appends issue only with at least 65 free pages after claims; a low mark of 72 forces buckets out.
     - Bench ``pages`` (timeouts disabled, pages drawn down to the low mark, low-mark warps and every thread ID accounted for). With the most-free rule no pattern at the ports can empty one page bank first, so the run tests the rule's outcome rather than the original case.
   * - DR-6
     - About 1,100 wires cross a 26 um spine just south of the die centre, against about 710 usable tracks.
     - serious
     - The south pair register sits at the channel so one 448-bit bus rises; the spine is 30 um wide, about 700 signals against about 1,100 tracks.
     - The top's global route with its congestion map and overflow count, recorded in the run records.
   * - DR-7
     - A spine-end flop on the warp path and a waiting descriptor take the south banks to 17 or 18 cycles.
     - minor
     - No spine-end flop on the warp path; the walker queue is bypassed when idle. 16 cycles south, 15 north.
     - Bench ``latency`` (fill_to_warp_cycles at most 18 over every bank).
   * - DR-8
     - The scan flop is 0.073 um2 larger; an outline sized from the pre-scan netlist starts near 55%.
     - minor
     - The outline at RTL freeze is computed from the scan-inserted cell area.
     - The RTL-freeze outline computation in the run records.
   * - DR-9
     - Five directory ways need 140 um of column in a 134 um bank.
     - minor
     - More than four ways adds a second directory column.
     - The placed bank at the DIR_WAYS set by the first synthesis.
   * - DR-10
     - 134 um and 6 um are not whole rows.
     - minor
     - Bank 133.92 um (496 rows), channel 6.21 um (23 rows), everything on the row and site grid.
     - The floorplan check in CI.
   * - DR-11
     - The platform's model of the macro is single-port, unmasked and ORs writes into the old word, so a reused page would mix thread IDs.
     - minor
     - The project's own masked 1R1W model with the Liberty's pin names and old data on a read during a write.
     - The sign-off ``macros`` check (LEF, Liberty and model pins agree) and page reuse in every bench run.
   * - R-12
     - A flush defined as one pass over the buckets misses a record still in a bank's input queue behind back-pressure; one defined as "until empty" never ends while hits arrive.
     - serious
     - Flush stops acceptance, empties S0, S2 and the bank queues (all credits back), drains every bucket, and clears FLUSH_BUSY after the last warp is taken; then hits are accepted again.
     - Bench ``flush`` (flush with records queued behind warp back-pressure).
   * - R-13
     - At the top the SRAMs are inside the bank abstracts, so counting every macro at 1.5 mW would load the top grid with 6 mW of banks instead of about 72 mW plus logic.
     - serious
     - Each bank instance counts at the top with its own full power, which is how the sign-off counts a hardened block by default.
     - The top's static IR drop in the sign-off ``ir`` group, with each bank at its own run's power.
   * - R-14
     - An append completes a 32-record bucket and restarts the way with leftover records; a timeout drain issued a cycle later for the old bucket finds the same key by bypass and sends the new two-record bucket at once.
     - serious
     - A timeout drain needs the bypassed valid bit and an age at least the limit; drains compare no key.
     - Bench ``evict`` (restart under a pending timeout: no timeout warp, counters).
   * - R-15
     - The top's analysis draws a bank's current at the points of its pins nearest its centre; with full-height M5 straps as pins all 89 mA of a bank enters on its centre line, and the top drops 23.9% against 2.5%.
     - serious
     - A bank's supply pins are the pieces of its straps under the top's M6 landing rows, which both levels take from one setting, so the load spreads over 468 crossings a rail; the bank is judged from the same pins.
     - The ``ir`` group at both levels, and the floorplan check's rail rule.
