Zvolen-HSR release 2.1
======================

Release 2.1 replaces release 2.0 as the hand-off of the hit shader reordering unit to chip integration.
Both levels carry spare cells for metal fixes, and the delivered top is release 2.1's routed top with one such fix, ECO 2: from it, timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0, so software can write a LIMIT of 0 to mean no timeout.
The ports, the pins, the register map, the counters, the pipeline and the latency are as in release 2.0.

Both levels were implemented again from the RTL, on release 2.0's outline, pins, macro places, supply grid, floorplan and H-tree.
The layouts, views and figures of this note come from one ``make signoff`` and one ``make release`` on a clean checkout of commit 1391cc2, with an empty ``build/``.

What changed
------------

- Spare groups of 15 cells (two ties, small gates of the first threshold and one scan flop) stand on a grid at both levels: 18 in the bank (270 cells, 31.8 um2, 0.9% of its cells) and 32 at the top (480 cells, 56.5 um2, 2.1%) (specification, section "Spare cells").
  The hand-off lists them for each level with their places and state.
- The top's clock stage takes the spare flops out for its tree builds, since any flop that no clock reaches spoiled the gated nets' trees, and puts them back on their places.
- The top's balance no longer adds the extra delay cell of release 2.0, and the leaf of the south pair's registers that ``warp_ready`` reaches takes one delay cell, which brought setup into ``favour_se`` from +4.8 ps to +71.6 ps at sign-off and the top's hold cells from 8.2% to 5.4% of its cell area (run record "Top timing of release 2.1").
- ECO 2 rewires five spares in metal on the routed top: two NAND4s and a NOR2 find LIMIT = 0, an OR2 feeds the enable's inverter, and an inverter keeps the CONTROL read path on the register (specification, section "ECO 2").
  Only the masks V1 to M5 changed; V5 to V8, M6 to M9, the base layers and the fill are release 2.1's.
  The RTL and bench changes are patches in ``eco/eco2``; the sign-off configuration ``hsr_top-eco2`` freezes the rest and counts no cell added, removed, resized or moved and 19 nets routed again.
- The project's checks know the spares: the floorplan check counts and places them, the scan trace, measurements and constraint check leave them out by name, and ``make equivalence-eco2``, the scan shift and the reset X check run on the ECO's netlist.
- The design review of the change (R-23 to R-32) is in ``doc/design_review.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - hsr_bank
     - hsr_top
     - hsr_top-eco2
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, frozen and goals among them
   * - ``signoff run --release`` in ``make release``
     - SIGNOFF PASS, release run
     - SIGNOFF PASS, release run
     - SIGNOFF PASS, release run

``make signoff`` took 55 min 44 s at four threads a tool, and every own check passed, those of the ECO's top included (flat timing on both extractions, measurements, scan shift, reset X check, equivalence from both resets, and their self-tests).
``make release`` took 30 min 25 s.
The landing check (``.ci/run``) passed 23 steps of 23 on 1391cc2 in 17 min 44 s.
The run record "Closing sign-off and release 2.1" gives the summary lines.

Figures
-------

Release 2.0's are from its closing runs on 56b93d0, release 2.1's from the closing runs above, the top's being ECO 2's. Power and IR drop are estimates on the register file's typical view.

=========================================  =======================  =============================
figure                                     release 2.0              release 2.1
=========================================  =======================  =============================
bank setup SS / hold FF, sign-off          +60.2 / +8.8 ps          +68.5 / +7.1 ps
top setup SS, sign-off                     +4.8 ps                  +27.4 ps
top hold SS / FF, sign-off                 +20.2 / +9.2 ps          +22.0 / +11.1 ps
flat, sign-off's extraction, SS            +4.4 / +6.9 ps           +23.4 / +24.0 ps
flat, sign-off's extraction, FF hold       +7.7 ps                  +7.1 ps
insertion, SS / FF (limit 595 ps)          573.9 / 336.2 ps         559.5 / 326.8 ps
skew, SS / FF (limit 100 ps)               67.6 / 59.8 ps           63.1 / 59.9 ps
taps, SS / FF (limit 20 ps)                3.6 / 3.4 ps             1.5 / 1.4 ps
hold cells, bank / top level               2.3% / 8.2%              2.3% / 5.4%
utilization, bank / top level              49.7% / 35.2%            50.2% / 35.3% with spares
bank Liberty power (goal 30 mW)            20.73 mW                 20.67 mW
unit total power                           161.85 mW                161.80 mW
static IR drop, top, VDD / VSS             0.676% / 0.745%          0.632% / 0.702%
ECO 2 cells changed / nets routed again                             none / 19, masks V1 to M5
=========================================  =======================  =============================

What stays open
---------------

- The bench's reference model fails ``reset_both`` at seeds 21 and 84, outside the bench's own runs, on release 2.0's RTL and this one alike. After both resets it expects two same-key records to merge while one of their lanes still holds an older record for another bank at its head, which the specification's S1 rule keeps from merging; the RTL follows the specification. A model fix was tried in a scratch copy and is not in this release.
- The spine's registers as a whole come 16 ps before the banks' mean at SS; only the leaf that ``warp_ready`` reaches is delayed. The smallest hold is +7.1 ps at FF in flat timing on the sign-off's extraction, and +7.1 ps at FF inside the bank.
- The leaf trim is chosen by the port's reach and the leaf's arrival, not by slack, which the clock stage only estimates.
- The bank's spares are 0.9% of its cells, in one column in the spine-side band; a six-bit compare fix there would need three groups 50 um apart.
- The floorplan check can't see don't-touch in DEF, nor judge the height of the top's channel row of spares.
- The sign-off's mutants at the top and the ECO include a macro gate's SE stuck at 1, which leaves the function unchanged; the project's macro clock check catches it. Three of the bank's mutants survive by a counting argument. The bars are met at all three configurations.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's counts; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit. A drain reads all four directory ways and uses one (about 0.01 mW a bank).
- Every power and IR drop figure rests on the register file's typical view.
