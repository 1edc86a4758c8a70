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

Release 2.0 review
------------------

The register file clock gating of release 2.0 was reviewed by one reviewer who had no part in the change.
The reviewer read the requirements and the changed specification alone and worked the cases from the kit's Liberty tables and LEF.
Figures are for RVT cells at SS (0.63 V, 100 C) with 40 ps at a gate's clock pin unless stated.
The register file has a typical view only, so every figure that rests on it is an estimate.
Each finding was then closed as its last paragraph below says, and the specification was brought up to it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-16
     - **Gate slew judged at TT.** The specification gives the macro gate 50 ps of delay and 33 ps of slew at TT, but 50 ps is its SS delay (34.6 ps at TT), and the 60 ps clock-slew limit binds at SS. At SS, ICGx8DC_ASAP7_75t_R into the 27 fF pin and wire gives 49.7 ps of delay and 53.2 ps of slew. The slew grows by 1.74 ps a femtofarad and reaches 60 ps at 31 fF. At the specification's own 0.17 fF/um (119 fF less 100 fF of pins over 110 um) that leaves about 23 um of route beyond the 27 fF estimate.
     - moderate
     - Quote the SS figures. Use ICGx8DC_ASAP7_75t_L, which gives 37.5 ps of delay and 43.7 ps of slew at SS into 27 fF and reaches 60 ps only at 38 fF. Otherwise bound each gate's output net at 30 fF. No weaker gate meets the limit at SS (ICGx6p67DC gives 62.5 ps).
     - Sign-off's clock slew check at SS and FF, and the gate report of the bank's clock and ECO stages (slew at each of the 24 macro pins).
   * - R-17
     - **Insertion with a gate in the macro branch.** The gate's clock pin is 5.56 fF against 2.18 fF for the BUFx16f it replaces, so the driver above it slows down too. With a BUFx16f above driving four gates and 20 fF of wire, the branch grows from 47.4 + 45.3 = 92.7 ps to 53.5 + 51.3 = 104.8 ps, which uses 12.1 ps of the 15.8 ps left. With eight gates and 30 fF it grows by 17.9 ps and misses 595 ps, and the driver's slew rises from 54.5 ps to 81.3 ps against 60 ps. The gate is also in the netlist before the tree is built. If the tree balances the gate's clock pin with the flops instead of the macro pin, the macro pins land one gate delay late, at 579.2 + 49.7 = 629 ps.
     - serious
     - Use the LVT gate of R-16, which changes the branch by -0.5 ps with four gates and +2.8 ps with eight. Let one driver carry at most four gates, which holds its slew at 50 ps. Give the tree the gate's SS delay as the offset of the gate's clock pin so that it balances the macro pins, and state the branch's insertion budget in the specification.
     - The bank's and the top's clock measurement (``make measure-bank measure-top``, insertion and skew per branch kind), the gate report of the bank's stages, and sign-off timing at SS and FF in both modes.
   * - R-18
     - **Activity of the gated pins in the power analysis.** The 21.5 mW holds only if the analysis sees each gated pin toggle at its port's duty, and the specification does not say where that activity comes from. If the nets behind the gates take the clock's own activity, the usual treatment of a clock network that no activity file annotates, the 24 pins count as free-running at 24 x 2.29 = 54.9 mW. The bank then reads 54.9 + 1.55 + 5.7 = 62.1 mW of Liberty power against the 30 mW goal, and 80.1 mW in total, 114 mA against the 89 mA that the grid was sized for.
     - moderate
     - Take the activity of the 24 gated nets from the workload run and give it in the power run's record. The expected edge pairs a cycle are 1.0 for a directory way's rclk, 0.25 for its wclk, 0.15 for a page bank's wclk and 0.03 for its rclk, about 14.8 mW of register file clock power a bank. A run that reports the free-running 54.9 mW has not seen the gates and fails.
     - The bank's sign-off power and its goal ``liberty_power_mw``, and the port duties from the workload's activity (``make port-duties``).
   * - R-19
     - **Power table totals.** The note on link writes adds 0.5 mW that the totals leave out. With 1.22 page writes an append the page write row is 2.79 mW, the bank's Liberty power 22.0 mW and its total 40.0 mW (57 mA), and the unit's figures 95 mW and 167 mW. The logic and clock tree line cites 5.6 mW, but release 1.2's bank of 62.16 mW less 24 free-running pins (54.88 mW) and register file leakage (1.55 mW) leaves 5.73 mW. That remainder also holds the register files' 0.013 pJ for every input transition, which the gates do not change.
     - minor
     - Put the 1.22 writes in the row and correct the totals. Describe the line as the rest of release 1.2's bank. The goal is still met, 22.0 mW against 30 mW.
     - The bank's sign-off power and goals, against the specification's table in "Supply grid".
   * - R-20
     - **Enable timing given as a rule, and hold called tighter.** At SS the gate's enable setup is 115 to 125 ps (enable slew 20 to 40 ps, clock slew 40 to 80 ps) at a clock pin about 50 ps ahead of the flops. An enable from an SDFHx1 (96 ps to its output) therefore has 1,176 - 35 - 50 - 125 - 96 = 870 ps for logic and wire, and a walker read enable decoded from the link in a page bank's read data (218 ps) has 748 ps. That is 125 ps tighter than the macro's own 50 ps check on ren_in, as the specification says. Hold goes the other way. The gate's hold is -37 to -49 ps at SS and -22 to -34 ps at FF at a pin 50 ps and 25 ps early, which gives about 90 ps of slack at FF from a flop (48 ps to its output). The macro's own 50 ps hold on ren_in, wen_in and the address and data pins still binds.
     - minor
     - Replace the low-phase rule by the setup figure and the two budgets. State that the gate's hold is looser than the macro's, so the hold repair at the macro pins is unchanged.
     - Sign-off timing at SS and FF in both modes (clock-gating checks), and the gate report of the bank's stages.
   * - R-21
     - **Read enables built from read data after reset.** The walker picks the page bank of its next read from the link field of the word it has just read. No reset clears a register file's output, which is unknown after power-up until the bank's first read, and the link field of a bucket's last page is never written, so it can stay unknown later too. An enable decoded from that field before a reset-cleared flop qualifies it is unknown after reset, and the gate latch then passes the unknown into rclk and the held read data. The four-state check of the requirements looks at control outputs only, where this shows late or not at all.
     - minor
     - Form every gate enable as the AND of a reset-cleared flop (the walker's busy state, P0's issue, the P2 write valid) with the rest, with that flop at the last gate. Add the 24 enables and gate outputs of each bank to the nets that the reset X check requires known after reset, with scan_en held low in that run.
     - The reset X check at RTL and on the routed netlists, which requires every clock gate latch known from the first edge after reset (``make reset-xcheck reset-xcheck-routed``).
   * - R-22
     - **No simulation model named for the new gate.** The netlist runs need a model of the chosen ICGx8DC cell, and the specification names only the wrapper. Without one the netlists do not elaborate. A model that resolves an unknown enable pessimistically would put unknowns on every register file clock during scan shift, where SE alone must open the gate.
     - minor
     - Add a model with the kit's function, CLK ANDed with a latch of ENA or SE that is transparent while CLK is low, so that an unknown ENA with SE high gives an open gate. The RTL wrapper ``hsr_macro_clock_gate`` uses the same function.
     - The sign-off's bench and netlist runs, and the scan shift on the placed and routed netlists, which requires every gate latch known from the first shift.

The following were checked and found sound.
The ICGx1 figures match the tables (196 ps and 385 ps at SS into 27 fF, 237 ps of slew at TT), so the flop gate can't drive a macro pin, and four rclk pins of 25 fF each already exceed the 92.16 fF that every gating cell from ICGx2 up allows (ICGx1 allows 46.08 fF).
The energy of 1.345 pJ an edge gives 2 x 1.345 pJ x 850 MHz = 2.29 mW a port, the leakage is 128.9 uW a register file, the duties of 4.0, 1.0, 1.0 and 0.25 follow from one bucket operation a cycle, and the per-macro figures of 3.0 mW and 0.5 mW, the 39.5 mW (56 mA), 165 mW and 3.1 W/mm2 follow from them.
Even with every port busy in every cycle (four directory reads, one directory write, two page writes and one page read) a bank draws 8 x 2.29 + 1.55 + 5.7 = 25.5 mW, under the 30 mW goal.
Each register file counts on the grid at its Liberty power plus 1.5 mW, 4.5 mW for a directory way and 2.0 mW for a page bank, never below the requirements' figure and never above the 4.70 mW of release 1.2's free-running macro, so the unchanged grid's drops fall with the current.
The gate samples its enable on the edge at which the macro sampled ren_in and wen_in, so reads and writes happen in the same cycles as before.
Only the walker reads a page bank, it issues no read while it holds a word at a macro output, and consecutive pages of a bucket lie in different page banks, so a held word stays at the output until it is used.
A read and a write to one directory word on one edge are covered by the P1 bypass whichever word the macro returns, so the skew between the two gates of one macro does not matter, and no page is read and written on one edge, because the walker reads only buckets that have left the directory and a restart or an eviction writes only a new page.
The kit's gate latch is transparent while CLK is low, so it resolves in the first low phase with known ENA and SE, and with the bank's flops reset from the fourth edge of a minimum reset the gates are known three edges before the bank leaves reset.
The gate's hold has about 175 ps of slack at SS and 90 ps at FF, and in shift mode the 10 ns period leaves scan_en, at 4,000 ps and against a setup of about 120 ps at SE, about 5.8 ns less its buffer tree, with scan_en opening every gate as it opens the flops' gates.
The change in the branch between corners (+12.1 ps at SS and +3.9 ps at FF with four gates a driver) moves the macro pins by about 8 ps against the flops, well inside the 100 ps skew limit, and the taps are unchanged because the bank's clock pin load is unchanged.
The 24 gates a bank, 0.700 um2 each, add 67 um2 of cells to the unit against the RTL-freeze outline, which raises its starting utilization from 51.98% to 52.11%.

The findings were closed so:

- R-16. The specification now gives the SS figures. The RVT gate was kept, since each gate stands beside its macro pin.
- R-17. Each gate takes the place and the input net of the leaf buffer that the tree gives its macro pin, so it drives one pin and loads the net that fed one buffer, and the branch gains a gate delay less a buffer delay rather than a level.
- R-18. The sign-off's power takes the activity of every net from the workload run, and the gated pins' duties are recorded from it.
- R-19. The table in "Supply grid" now carries 1.22 page writes an append and the corrected totals.
- R-20. The specification gives the setup figure and says that the gate's hold is looser than the macro's.
- R-21. The enables are known from the first edge after reset in the four-state run, and the check now requires every gate latch known.
- R-22. The project's RTL runs use a model of the gate with the kit's function, and the netlist runs use the kit's own model, whose latch takes ENA or SE.

Review of the spare cells and ECO 2
-----------------------------------

The spare cells and ECO 2 changed the architecture and got the same review, from the requirements and the changed specification alone.
The table also carries four cases that the change called for (R-29 to R-32).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-23
     - **The ECO's frozen masks left out M6 and V5.** A net that the ECO reroutes on M2 to M5 can hold a jog on M6 reached through V5. Rerouting it deletes the jog, and a frozen set from V6 up never sees it, though M6 carries the H-tree in the channel, the L1 bus and the supply landings.
     - high
     - Freeze V5 and every mask from M6 up, and change the logic so that no net with wires on them is rerouted.
     - ``hsr_top-eco2``'s frozen check over V5 to M9, and ``scripts/eco_masks.py`` in the ECO stage, which lists the masks that changed (V1 to M5).
   * - R-24
     - **Moving the bank branch off the enable net reroutes wires on M6 and M7.** The enable net runs north to the buffer of the north banks. Taking that buffer's input off the net removes the branch, or leaves it as a stub, and the new net needs the same run again through the spine's busiest cut.
     - high
     - Change the logic at the driver end. The enable's inverter takes an OR2 of the register's QN and the NOR of the limit bits, so the enable net keeps its driver, its branch and its wires, and only the read path leaves it, for a spare inverter of QN.
     - The ECO stage (the enable net loses only its stub to the read pin, 19 nets routed again) and ``make equivalence-eco2``.
   * - R-25
     - **The QN polarity is assumed for every limit bit.** A bit that resets to 1 can be stored inverted, and then a NAND4 of QNs is not the OR of the bits; at the reset value 0x40 timeouts would be off.
     - medium
     - The ECO netlist is proved equal to the patched RTL from both resets before release.
     - ``make equivalence-eco2`` (equivalent) and its self-test, which refuses release 2.1's netlist.
   * - R-26
     - **A spare flop put back after the tree build can overlap a clock or hold buffer** placed in its free sites meanwhile.
     - medium
     - A placement blockage holds each spare flop's place during the two tree builds.
     - ``check_placement`` at the end of the clock stage, and the floorplan check's spare placement item on the routed DEF.
   * - R-27
     - **Nothing tests the new rule.** A bench case with LIMIT 0 expects a timeout at the first visit, which the ECO netlist no longer gives.
     - medium
     - A bench patch in ``eco/eco2`` changes the reference model and adds a directed run over the rule's edges; the documents give the rule and the ECO's own targets.
     - The ECO configuration's bench (the directed run fails on release 2.1's RTL and passes on the patched RTL) and its mutants.
   * - R-28
     - **"An 8-input OR of register QN outputs" reads as 1 at a LIMIT of 0.**
     - low
     - Reworded: a NAND4 of four QNs is the OR of their bits.
     - The specification, section "Spare cells".
   * - R-29
     - **A spare scan flop taken into a chain** never captures, with its clock tied low, so everything behind it shifts out stuck at X, and a chain-length count is off by one. A clock trace that stops on an unclocked flop would stop on every spare.
     - high
     - The stitch runs before the spares exist, and every check that counts or traces flops leaves out ``spare_*`` by name and reports how many it left out.
     - The floorplan check's spare scan and scan chains items and their self-test (a spare flop on chain 32 is refused), the scan trace's self-test, and the scan shift on placed, routed and ECO netlists.
   * - R-30
     - **An allowance entry for spares that matches nothing** would fail the sign-off's configuration, or later hide a reused spare's floating input.
     - low
     - No entry is written: the structure check judges constant outputs and unread inputs only at ports.
     - The bank's, the top's and the ECO's sign-off structure checks, which pass without one.
   * - R-31
     - **A spare group in the bank's rowless channels** stands on no row, fails placement and blocks the wires between the bands.
     - medium
     - The grid is computed from the two bands' boxes, which end at the middle macro column's halo.
     - The floorplan check's spare placement and grid items, and ``check_placement`` in every stage.
   * - R-32
     - **The bank's share is thin for its own hazard.** 270 spares in 29,561 cells is 0.9%, and a six-bit set compare needs six XOR2-like cells, three groups 50 um apart in the spine-side band's single column.
     - low
     - None: the band is 13 um wide and holds one column at the 25 um pitch, and the share meets its plan of about 1%. A second column would need a narrower pitch.
     - The spare list in the hand-off, which an integrator reads before a fix.

Review of the bench for release 2.2
-----------------------------------

Release 2.2 changes the bench alone, and the bench was reviewed as the next layout release's reference: its oracle against the specification, its seeds beyond its own runs, and the mutants that no run had killed.
The RTL, constraints and layouts are those of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-33
     - **The reference model counts on a merge that S1 rules out.** In ``reset_both`` at seeds 21 and 84, two records of one key and hint reach the heads of two lanes in one cycle after both resets while one of the lanes still holds, ahead of them, a record for another bank that waits for a credit. The model looked only at the records of that cycle, predicted one merged append, and read APPENDS 6 where 3 to 5 were possible.
     - medium
     - The model keeps, for each lane, the banks that it has fed since every accepted record last passed S1, and predicts no exact merge in a bank for a lane that has fed another. S1 and the interface's append order rules now say that a waiting head holds back the later records of its lane.
     - ``reset_both``, whose fixed seed list repeats seeds 21 and 84 from power-up in its own run (fails with release 2.1's model, passes with the new one), and ``make bench-seeds``.
   * - R-34
     - **No seed beyond the bench's own had ever run**, so a fault of the oracle or the RTL that needs another draw stays hidden, as R-33 did for two releases.
     - medium
     - ``make bench-seeds`` runs every bench run over seeds 1 to 500 (reset runs) and 1 to 200 (the rest) on the release RTL and on ECO 2's patched RTL. It builds the bench as the sign-off does, because the simulator's own build draws another stream from a seed.
     - ``make bench-seeds`` and its self-test, which fails on release 2.1's model at seed 21.

   * - R-35
     - **The counting argument for the bank's surviving mutants was wrong as stated.** "One page bank can't get far fuller than the others" fails: a search of the page choice reaches one bank at 37 free pages with the other seven at 4 or 5.
     - low
     - The bound that holds is on one bank's lead over the other seven together, at most 34 pages, from which the bank ranked second keeps at least three free pages at every take (specification, section "Page bank balance").
     - ``make pool-check`` (every bench run, rules FULL REGISTERS and SECOND BANK in each bank) and ``make bench-seeds``, which binds the same checker; the self-test's copy of the RTL with P0 and the low mark at 8 and 9 pages fails both rules.
   * - R-36
     - **Mutant 30 (bit 4 of the mask in ``other_banks`` inverted)** changes only P1's spare choice, which it uses when the bank ranked second has lost its last page.
     - low
     - None in the design: by the balance bound the bank ranked second never runs empty, so no port can show the spare choice. The mutant survives, hidden by that invariant.
     - Rule SECOND BANK of the pool checker in every run and seed; a scratch copy with the mutant passed the pages and reset_core runs with no rule firing.
   * - R-37
     - **Mutant 105 (the empty-register term of page bank 7's gate enable inverted)** leaves bank 7's register empty until the first append after a reset.
     - low
     - None in the design: no page is drawn from banks 1 to 7 up to the first append, whose P1 cycle opens every bank's gate, so the register loads before it can be drawn (specification, section "Page bank balance"). The mutant survives, hidden by that invariant.
     - Rule FIRST DRAW of the pool checker in every run and seed; its self-test's copy that ranks the higher bank first among equals draws bank 7 first and fails it. On a scratch copy with the mutant the bench passed and FULL REGISTERS fired, so the effect is inside the pool.
   * - R-38
     - **Mutants 18 (``beaten_by[3][2]`` stuck at 0) and 20 (bank 1's free bit 61 inverted) are not settled.** Mutant 20 shows only if bank 1 reloads with pages 0 to 60 in use and is then drawn as the alternative at a ranked count of 3, on the bound itself. Mutant 18 shows only if bank 3 ranks first while empty, which needs bank 2 at 61 or more free pages and the rest at 1 or fewer, and its own ranking lets bank 2's lead pass 34.
     - low
     - Open. Searches of the page choice reach alternative draws at 4 but not at 3, and a lead of 29 under mutant 18's ranking where about 56 are needed; neither is a proof, and no directed case was found that reaches either state.
     - Rule DEEP DRAWS of the pool checker (alternative draws at 4 or more), argued but not proved, watches the edge that mutant 20 needs in every run and seed; the deepest draw that the bench makes is at 10.

Review of the 950 MHz grade (release 3.0)
-----------------------------------------

Release 3.0 closes one layout at 950 MHz and signs the same databases off at 850 MHz as well, with ECO 2's rule folded into the RTL.
The plan's section on the fast grade and its proposed limits were reviewed against the released configurations, constraints, bench and the sign-off command's rules before the first change (DR-19 to DR-22).
The rows from R-39 on are the cases that the closing itself called for: each failing class of paths at 1.052 ns, its fix and the run that covers it (run record "Cause classes at 1.052 ns and the attempts that closed them").

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - **Each top would take the newest bank run, not its own grade's.** Without a report named on the bank's macro entry, a top's level check and its per-bank power come from the newest bank run on the same GDS. With ``hsr_bank``, ``hsr_bank-950``, ``hsr_top``, ``hsr_top-950`` run in that order, ``hsr_top`` would read the fast grade's bank run, open with it if that run were open, and count each bank at about 43.2 mW instead of 38.67 mW.
     - serious
     - Each top configuration names its own grade's bank report on the bank's macro entry: ``hsr_top`` reads ``build/signoff/hsr_bank/report.json`` and ``hsr_top-950`` reads ``build/signoff/hsr_bank-950/report.json``.
     - Both top sign-offs in ``make signoff``, which runs the four configurations in the order above, so ``hsr_top`` runs after ``hsr_bank-950``; its power figure equals four times ``hsr_bank``'s total plus its own cells (run record "Closing sign-off and release 3.0").
   * - DR-20
     - **A pipeline stage would break the 850 MHz grade.** Both grades share one RTL, and the locked bench checks exact cycles (latency 15, 15, 16, 16; the scan timing run's acceptance edges), so an added stage fails the bench at 1.176 ns too, and the fallback could not pass.
     - serious
     - No pipeline stage is added. The closing uses the flops' threshold, the flow's repair and the scan input exception (R-39 to R-41), and keeps the one pending list, ``signoff/pending``.
     - The locked bench at both grades' sign-offs and ``make bench-seeds`` on the new RTL.
   * - DR-21
     - **The budgets that the project sets were absolute.** The bank's port budgets (588 ps), ``rst_n`` (590), ``axi_rst_n`` (1,060) and the scan ports in the functional mode (470) would fail against the fast grade's period if copied, and written as shares of the 10 ns shift clock they would demand 4.0 ns and more.
     - moderate
     - The functional SDCs derive every budget from a share of the period (specification, section "Timing budgets"): bank ports 50%, ``rst_n`` 50.2%, ``axi_rst_n`` 45.1% of ``axi_clk``, scan ports 40% (chain 39 45.1% of ``axi_clk``); the configurations' functional entries give the same shares. The shift SDCs keep their absolute budgets at both grades.
     - The sign-off's ``sdc`` and ``constrained`` checks at all four configurations, and CI's early runs of both levels at both grades.
   * - DR-22
     - **The cell ceilings were three times the plan.** The size check allows 1.5 times ``cells``, so ``cells = 48000`` let the bank reach 72,000 cells.
     - minor
     - ``size_ratio = 1.0`` in all four locked limits files, so the ceilings are 48,000 and 28,000 cells.
     - The sign-off's ``size`` check at all four configurations.
   * - R-39
     - **A scan input's path into its chain's first SI pin limited the functional clock.** At 1.052 ns the release 2.2 layouts timed flat missed by 52.6 ps from ``scan_in[24]`` into a walker slot's SI pin in a bank: 421 ps of budget and ten buffers across the top and into the bank. The scan flop's Liberty has an unconditioned SI setup arc, so the case analysis on ``scan_en`` did not remove the path, although the functional mode never uses it.
     - serious
     - Both functional SDCs leave the setup of paths from ``scan_in`` untimed (``set_false_path -setup``); hold stays timed, and the shift mode times both. Proof: with ``scan_en`` held at 0 the routed netlist of each level is equivalent to the RTL, which reads no scan input. The top's configuration lists the scan inputs into the banks' chains as a crossing of scheme ``other`` in the functional mode, since the sign-off takes an input with a false path as asynchronous.
     - ``make equivalence-routed`` (both levels EQUIVALENT, scan_en=0, the top from both resets) and its self-test; the sign-off's ``exceptions``, ``constrained`` and ``crossings`` checks at all four configurations.
   * - R-40
     - **The RVT scan flops' clock-to-output and setup took a sixth of the period.** On the bank's global routes before repair, 82 to 152 ps of clock-to-output stood on every class's worst path, and the bank failed at -121.7 ps with 621 endpoints; the repair then filled the west band and the route left 357 violations.
     - serious
     - The bank's scan flops are LVT (-66.8 ps and 254 endpoints on the same global routes). The spine's stay RVT, since with LVT flops everywhere the top's hold buffers took 12.3% of its cell area; only the egress's 1,800 receive registers are LVT, whose nets across the spine stayed over the slew limit with RVT x1 flops.
     - ``make measure-bank measure-top`` (hold cells 3.8% and 5.9%, SLVT 2.7% and 4.6%), the sign-off's ``slack`` and ``electrical`` checks at all four configurations, and flat timing at both grades.
   * - R-41
     - **The channel mouths of the bank's middle column crowded at 950 MHz.** The repair on global routes put cells at the east mouth of the top channel, where every wire through the channel turns past a macro corner, and the detailed router ended each of its calls with 3 to 16 violations there.
     - medium
     - During global placement the cells beside each channel's east mouth are held to half density (a partial blockage 3 um wide, 2 um past the channel on each side); the legalizer and the repair then place freely. A route that still ends with violations routes their nets again, up to three rounds.
     - The bank's route stage (0 violations in 78 s) in ``make signoff``, and the sign-off's ``drc`` and ``routing`` checks.
   * - R-42
     - **The bank's clock pin followed its placement's clock-load centroid**, so it moved 2 um north with the new placement and the H-tree's taps would have moved with it.
     - low
     - The pin keeps release 2.2's place (35.58, 63.696 um); the placement's centroid is printed beside it.
     - The top's clock stage (taps matched within 0.9 ps at SS) and ``make measure-top``.

Review of the eight-way derivative (release 3.1)
------------------------------------------------

Release 3.1 adds an eight-way derivative of the released unit, built from the same RTL with ``HSR_DIR_WAYS=8`` beside the released product, which stays as it is.
The plan's section on the derivative and its proposed limits were reviewed against the released flow, bench and configurations before the first change (DR-23 to DR-26).
The rows from R-43 on answer the top's mutants that had survived since release 2.0, and the cases that the derivative's closing called for.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - **The top's landing rows would miss the north banks' supply pins.** The M6 rows feed a bank only where they cross its M5 supply pins. A pitch of 5.33 um is no whole number of 0.27 um rows, so a row-snapped bank height fits it only at multiples of 143.91 um, and a derivative bank of 163.08 um plus the 6.21 um channel is 31.76 pitches: every north-bank pin would be missed by about 1.27 um and the north banks left unfed.
     - serious
     - The landing pitch and offset are a setting of each product. The derivative takes 19 rows (5.13 um) and a bank of 623 rows, so a bank and the channel are 34 pitches; the released product keeps 5.33 and 2.6 um.
     - The sign-off's ``grid`` and ``ir`` checks at ``hsr_top-w8``, and ``make layout-identity`` for the released product.
   * - DR-24
     - **A way count that defaults to 4 could fall back unseen.** The bench may not override a parameter, so the count comes from a define; a derivative description or own script that forgets it would run and pass at four ways.
     - serious
     - The testbench prints ``FIGURE directory_ways N``, which all six limits files hold (4 in the released four, 8 in the derivative's). Every own check of a product shows the way count of what it ran on and fails on another (its netlist's directory macros, its bench runs' figure, or the define of its RTL), the floorplan check holds the count that the product's design description sets, and the derivative bank's limits hold a floor of 29,000 synthesized cells.
     - The sign-off's ``goals`` and ``size`` checks at all six configurations; the own checks' logs in ``make signoff``.
   * - DR-25
     - **The released bank's power goal can't hold at eight ways.** Every operation reads every way, so four more ways add about 9 mW of reads and leakage to the released bank's 21 mW, and the larger logic about 3 mW more.
     - moderate
     - The specification derives the derivative bank's Liberty power from the duty table (section "Eight-way derivative"), and its limits hold it to at most 40 mW; the released bank keeps 30 mW.
     - The sign-off's ``goals`` and ``power`` checks at ``hsr_bank-w8``.
   * - DR-26
     - **Insertion delay has no room on the larger die.** Release 3.0 reached 579.9 ps of 595 ps at SS, about 309 ps of it in the bank. The trunk, arm and drop to a tap are about 18% longer and the bank tree serves about 50% more flops, so the same drive would give about 625 to 655 ps.
     - moderate
     - The specification splits the 595 ps between the levels before the first clock tree (300 ps in the bank), the bank's clock stage is judged against its share before the top is built, and both levels' trees are built of LVT buffers with the bank's clock pin at its clock-load centroid.
     - ``make measure-top`` at ``hsr_top-w8`` at SS and FF, and the sign-off's ``clocks`` check.
   * - R-43
     - **Mutant 14 (the south pair's ``favour_se`` stuck at 0)** gives sw the south pair on every tie, so a south pair load that follows an sw warp takes sw again while se offers. No run had both south receive registers full at two south pair loads in a row.
     - low
     - None in the design. The bench checks the output arbiter's turns: a load takes the next source with warps left in the order nw, ne, south pair, and the south pair takes the other south bank when both offer (specification, section "Spine egress").
     - ``warp_turns``, which follows ``latency`` in its run: with ``warp_ready`` low, three full buckets in every bank fill the warp path, and single ``warp_ready`` pulses 25 cycles apart take the twelve warps. A copy with the mutant fails it (warp 5 from sw again while se offered); the released RTL passes it at seeds 1 to 100.
   * - R-44
     - **Mutant 23 (bit 2 of the inside index inverted for group 7 of bank nw's page bank 7)** acts only when pages 0 to 55 of that page bank have all left its free vector. The register then loads page 60 in place of 56 (61 for 57, 62 for 58, 63 for 59, 56 for 60 and 57 for 61) while the vector clears the right bit, so the pages go out in another order. A port shows it only when the register later reloads a page that a bucket still holds.
     - low
     - Open. A search over one page bank's takes and frees, in any order with takes at a floor of free pages, finds no page handed out twice while every draw is at 9 or more free pages. Every case it finds needs at least four draws at 8 or fewer (five when none is below 8), with frees of chosen pages between. As the bank ranked first, page bank 7 is never drawn below 9, because P0 issues an append only with 65 free pages (66 with an append in P1) and bank 7 loses every tie. The mutant therefore needs four alternative draws of that page bank at 8 or fewer. No directed case was built, and the search is not a proof that the state is out of reach.
     - None. The draws that this case needs are within every rule of the pool checker, so no rule watches for it.
   * - R-45
     - **Mutant 24 (``!have`` stuck at 0 in ``keep_free`` of bank nw's page bank 0)** also sets a freed page's bit in the vector when the register takes that page because its vector is empty, so the page would be both in the register and free.
     - low
     - None in the design. The term acts only when a register reloads from an empty vector, that is when a page bank's last free page is drawn or an empty register meets a bank with no free page. By the page bank balance a bank is drawn at 3 or more free pages, and every register holds a page from the second cycle after a reset, so the reload always finds a page (specification, section "Page bank balance"). The mutant survives, hidden by that invariant, as mutants 30 and 105 of the bank are (R-36, R-37).
     - Rules FULL REGISTERS and SECOND BANK of the pool checker in every run and seed.
   * - R-46
     - **Mutant 104 (``free_bank[1]`` inverted in the reload of bank sw's page bank 1's ``prefetch_valid_q``)** marks the register full on a reload from an empty vector with no page freed, and empty when one is freed.
     - low
     - None in the design. The reload reads ``free_bank`` only when the vector has no free page, which the page bank balance rules out as for R-45. The mutant survives, hidden by that invariant.
     - Rules FULL REGISTERS and SECOND BANK of the pool checker in every run and seed.
   * - R-47
     - **Mutant 107 (bit 5 of the reset value of one age of bank se's set 41)** resets that way's age to 32 instead of 0.
     - low
     - None: no port can show it. The valid bit of the way resets to 0, and a way becomes valid only through the update of the append that allocates it, which writes age 0 on the same edge (the P1 bypass reads such a way as age 0). Every reader of an age is qualified by the way's valid bit: the scanner's drain rules, the eviction choice, which is used only when every way of the set is valid, and the P1 drain check. The reset value therefore never leaves the age counter, and it only counts on, up to 255, while the way is invalid.
     - By the argument; the sign-off's proof did not finish within its time.
   * - R-48
     - **Mutant 110 (bit 10 of the upper half of TIMEOUT_WARPS stuck at 0)** holds counter bit 26 at 0.
     - low
     - None: the bit first rises after 2\ :sup:`26` timeout warps since the last reset or CLEAR. A timeout warp is counted when its bucket closes and then leaves the unit, at most one warp a cycle, and only a few dozen closed buckets can wait on the warp path, so that takes about 67 million cycles. At the bench's pace of about 30,000 cycles a second that is over half an hour for one run, against 40 seconds for all twelve. The counters are read-only, and CLEAR only sets them to zero.
     - None; a long counter, as the mutation bars allow for.
   * - R-49
     - **Mutant 29 of the eight-way top (bit 0 of way 5's age stuck at 1 in way 7's age compare of bank ne)** makes way 7 lose to way 5 when its age is exactly one more and way 5's age is even. If way 7 then holds the oldest bucket of a full set, no way is chosen, so the miss writes no way, the walker gets an empty descriptor, a warp with count 0 leaves and the new record is lost. No run had the highest way as the only oldest, one tick ahead of another way.
     - low
     - None in the design. The ``evict`` run now ends with a case in which, for each way s below the highest, every bank builds one set where a chain of misses evicts way s first and the highest way last. Ticks come every cycle, and the last miss finds the highest way at age 39 and way s at 38 (specification, section "P1, look up and decide": the way with the highest age leaves, the lowest-numbered among equals).
     - ``evict``, case "highest way", at both way counts. A copy with the mutant fails it at 8 ways (a warp with mask 0, and "bank 1 set 45, 7 warps left, expected 8"). The same compare broken for ways 3 and 1 fails it at 4 ways. The RTL passes all twelve runs at both way counts, and ``evict`` at seeds 1 to 20.
   * - R-50
     - **Mutant 5 of the eight-way top (the read gate enable of bank ne's directory way 4 stuck at 1)** gives that register file a read clock edge in every cycle.
     - low
     - None in the design, and no port can show it. The macro takes a read only on an edge with ``ren_in`` high, and ``ren_in`` is the gate's own enable, so the read data and every output stay the same. Only the idle clock pin toggles, which costs power. The sign-off's check of a RAM's idle pins did not set it aside, because the clock pin itself changes from the first cycle.
     - ``make macro-clock-check PRODUCT=w8``: it passes on the RTL and fails on a copy with the mutant ("rclk rose with ren_in low" at ``u_bank_ne.u_dir.g_way[4]``), whose sign-off bench run still passed.
   * - R-51
     - **Mutant 7 of the eight-way top (bit 0 of the reset value of one age of bank ne's set 18)** resets that way's age to 1 instead of 0.
     - low
     - None, because no port can show it. R-47's argument for release 3.0's mutant 107 holds as it stands, since nothing in it depends on the way count. The way's valid bit resets to 0, and the way becomes valid only through the update of the append that allocates it, which writes age 0 on the same edge. Every reader of an age is qualified by the way's valid bit: the scanner's drain rules, the eviction choice, which is used only when every way is valid, and the P1 drain check.
     - By the argument. The sign-off's proof did not finish within its time.

The derivative's mutation runs (``hsr_bank-w8`` and ``hsr_top-w8``) left, besides R-49 to R-51, survivors that the released runs also drew, under new numbers in the bank's run; each is answered by its released row.
The pool's logic and rules do not depend on the way count.
Every pool checker rule holds in all twelve runs at eight ways (``make pool-check PRODUCT=w8``).

- Bank mutant 20 (``beaten_by[3][2]`` stuck at 0, released bank mutant 18): R-38, still open. The argument holds at eight ways. In the simulator's runs of the bench, the deepest alternative draw is at 8 free pages at eight ways (``pages`` run) and at 9 at four ways.
- Bank mutant 21 (bank 1's free bit 61 inverted, released bank mutant 20): R-38, still open, for the same reason. No alternative draw comes near the ranked count of 3 that the mutant needs.
- Bank mutant 104 (the empty-register term of page bank 7's gate enable inverted, released bank mutant 105): R-37 holds. Rule FIRST DRAW passes in every run at eight ways.
- Top mutant 23 (bit 2 of the inside index of group 7 of bank nw's page bank 7): R-44, still open. At eight ways the alternative draws at 8 free pages are all of page banks 0 to 2, and page bank 7 is never drawn at 8 or fewer.
- Top mutant 24 (``!have`` stuck at 0 in ``keep_free`` of bank nw's page bank 0): R-45 holds.
- Top mutant 104 (``free_bank[1]`` inverted in the reload of bank sw's page bank 1): R-46 holds.
- Top mutant 110 (bit 10 of the upper half of TIMEOUT_WARPS stuck at 0): R-48 holds. It is a long counter, and its bit 26 first rises after 2\ :sup:`26` timeout warps at either way count.

Review of the AXI ready fix (release 3.2)
-----------------------------------------

Release 3.2 changes the AXI slave's ready ports, so the change was worked through the clocking and the port budgets before the layout (DR-27, DR-28), and its layouts added R-52.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - **A core reset reached the AXI readies one ``axi_clk`` edge late.** The readies were ``axi_clk`` flops that loaded ``core_ready`` only on ``axi_clk`` edges. With AW and W offered after edge 56 and ``rst_n`` low from edge 57, a ``clk``-only edge, ``s_axi_awready`` and ``s_axi_wready`` were still high on edge 58, so the write was taken on the edge on which the core registers were reset. An AR was taken the same way.
     - moderate
     - Each ready port is a flop on the falling edge of ``axi_clk``, the ``clk`` edge between two ``axi_clk`` edges, that takes its ``axi_clk`` flop gated by ``core_ready``, so a ready is low at the first ``axi_clk`` edge after an edge that samples ``rst_n`` low in either phase (specification, section "Registers and counters"). Seen at the ``axi_clk`` edges nothing else changes.
     - The bench's check in every run that no AW, W or AR is taken on an edge after one that sampled ``rst_n`` low, and the ``reset_phase`` case after ``reset_core``, with ``rst_n`` asserted after an ``axi_clk`` edge and after a ``clk``-only edge. Both fail on release 3.1's RTL at four and eight ways, in the simulator and in Verilator.
   * - DR-28
     - **A ready that falls between two ``axi_clk`` edges has one ``clk`` period less the AXI budget**, 68 ps at 950 MHz after the setup uncertainty. Counted from ``axi_clk``'s mean arrival, as the other AXI outputs are, the 5% derates on the ``clk`` and ``axi_clk`` trees, which share no cell, cost some 50 ps of setup and as much of hold, and no delay of the path meets both. The first routed top missed setup by 135 ps with an RVT x1 flop and by 53 ps with the fast flop below.
     - serious
     - The ready flops take the falling edge of ``axi_clk`` (DR-29), so their budget counts from ``axi_clk``'s mean with the other AXI outputs. They are SDFLx4 at SLVT, driving their port buffers alone, on a leaf of their own whose falling edge comes 62 ps ahead of the mean of the other ``axi_clk`` registers at SS on the extracted layout (R-54, R-56; specification, sections "Clocking" and "Timing budgets").
     - The sign-off's ``slack``, ``clocks`` and ``sdc`` checks at ``hsr_top``, ``hsr_top-950`` and ``hsr_top-w8``, and flat timing of both levels (``make flat-timing``, ``make flat-timing-signoff``) at both grades and in the derivative.
   * - R-52
     - **Placement's timing repair buffered the L1 nets at the channel's ends.** In the first two placements after the ready change it put buffers on the L1 nets in the rows nearest their pins over the banks (3,790 rebuffering cells in all, against 2,447 with those nets held), and the clock stage's global route overflowed there (up to 147% of the tracks, GRT-0116).
     - medium
     - The L1 nets stay untouched through placement's repair, as they already were through its design repair, and keep their plain wires to the spine.
     - The top's route stage (no overflow) and the flat timing of the L1 paths.
   * - R-53
     - **Mutant 11 of the top (the test enable of bank se's directory way 2 write gate stuck at 1)** gives that register file a write clock edge in every cycle. Its number is new with the RTL of release 3.2; the top's other survivors are release 3.1's mutants 23, 24, 104 and 107 (R-44 to R-47).
     - low
     - None in the design, and no port can show it, as for R-50: the macro takes a write only on an edge with ``wen_in`` high, and ``wen_in`` is the gate's own enable, so only the idle clock pin toggles.
     - ``make macro-clock-check``: it passes on the RTL and fails on a copy with the mutant ("wclk rose with wen_in low" at ``u_bank_se.u_dir.g_way[2]``), whose sign-off bench run still passed.

Review of the ready ports' timing (release 3.3)
-----------------------------------------------

Release 3.2's ready flops met the sign-off of each level but not flat timing across both, and its new top layouts missed the hold buffer share and, in the derivative, the skew limit. Release 3.3 moves the ready flops to the falling edge of ``axi_clk`` (DR-29) and lays out both products' top levels again (R-54, R-55).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - **A ready flop on every ``clk`` edge gave its port a second timed path.** Besides a fall between two ``axi_clk`` edges, which must reach the port one ``clk`` period less the budget later, the flop reloaded right after every ``axi_clk`` edge, and that change had to hold against the master's capture on the same edge. Flat timing, which takes the budget's mean at a bank register, left setup and hold together some 52 ps short whatever the flops' lead (release 3.2: -24.9 ps setup at SS and -28.0 / -20.6 ps hold at SS / FF at 950 MHz on the sign-off's extraction), and the lead set the derivative's earliest register clock (skew 100.8 ps).
     - serious
     - The ready flops take the falling edge of ``axi_clk``, the ``clk`` edge between two ``axi_clk`` edges. What they loaded on an ``axi_clk`` edge was loaded again before any handshake could see it, so the port shows the same value at every ``axi_clk`` edge, while the path keeps half the period less the budget for setup and gets half a period of hold. The AXI output budget and the reset rule are unchanged.
     - The bench's ``reset_phase`` case and its check of every AXI handshake against ``rst_n`` at four and eight ways; ``make flat-timing`` and ``make flat-timing-signoff`` at both grades and in the derivative; ``make scan-shift-top`` (the falling-edge flops open chain 39).
   * - R-54
     - **The tree passes a falling edge more slowly than a rising one.** On the first layout with the falling-edge flops on an ordinary leaf of the ``axi_clk`` tree, their falling edge came 61 ps after the rising edge at SS and the ready ports missed setup by 90 ps. A leaf tapped from the tree's delay cells with a long wire to the flops then slowed every ``axi_clk`` register by some 50 ps, and a single buffer at the tap left the flops a 101 ps clock slew.
     - serious
     - The flops' leaf is chosen and set by the falling edge: a buffer beside the tap, one beside the flops, and delay cells bring their falling edge 95 ps ahead of the other ``axi_clk`` registers' mean on global routes, 62 ps on the extracted layout, within the 5% of the period (105 ps) that a port register may stand from it (R-56).
     - The top's clock stage report (``ready leaf``), the sign-off's ``clocks`` and ``slack`` checks at the three tops, and flat timing.
   * - R-55
     - **Hold repaired on global routes padded ends that did not need it.** Global routes read the long wires from the root tree's leaves to the receive registers' clock gates at twice their extracted delay (52.2 ps against 26.7 ps at FF on bank ne's gate), so the clock stage's second hold pass put 2,748 buffers on 1,321 ends, 1,033 of them on bank ne's warp bits (release 3.2: 12.4% of the top's cell area against 10%). Without that pass the routed repair still put 2,100 buffers on the four receive registers, whose hold at FF lay within the margin while their paths have over 600 ps of setup at SS on both sides.
     - medium
     - The clock stage repairs hold on placement estimates only, and the route stage on the extracted wires; each receive register's clock gate has a leaf of its own set 20 ps ahead, and the route stage allows 45 ps of hold on global routes for their late reading there.
     - ``make measure-top`` (hold buffer share) and the sign-off's ``slack`` check at the three tops.

Review of the flow's extraction (release 3.4)
---------------------------------------------

Release 3.3's top levels met flat timing on the flow's extraction and missed it on the sign-off's. Release 3.4 judges the routed layouts of both levels on an extraction equal to the sign-off's and lays out both products' top levels again (R-56).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-56
     - **The flow read the routed layout better than the sign-off does.** The layout tool's own extraction, from the same rules file, read release 3.3's top with the longest clock leaves' capacitance up to 14% lower than the sign-off's extraction (the ready flops' leaf 10%), most other nets' 6 to 12% higher, and resistance 1 to 2% lower. The ECO stages judged on it and the bank's views were written on it, so the ready flops' lead, set at 65 ps on global routes, came to 33.6 ps on the sign-off's extraction, and flat timing there missed setup at SS by 6.7 ps at the ready ports at 950 MHz and by 7.9 ps at the derivative's ``l1_out_data[137]``, where the flow's reading had +6.2 ps and +1.8 ps.
     - serious
     - The ECO stages of both levels extract the routed layout with the sign-off's engine, rules and via resistances (the open layout tool on the stage's DEF; for release 3.3's top its SPEF equalled the sign-off's line for line), and judge, repair and save on it; the bank's views and flat timing read the same parasitics. The ready flops' lead is 95 ps on global routes, which the extraction reads as 62 ps. Only the route stages' repair rounds still read the layout tool's extraction, within their margins.
     - ``make flat-timing`` and ``make flat-timing-signoff`` at both grades and in the derivative, the ECO stages' summaries, and the sign-off's ``slack`` and ``clocks`` checks at the three tops.
