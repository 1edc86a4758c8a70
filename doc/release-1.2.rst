Zvolen-HSR release 1.2
======================

Release 1.2 replaces release 1.1 as the hand-off of the hit shader reordering unit to chip integration.
It changes one rule: STALL_CYCLES counts back-pressure only, a cycle in which a lane has ``hit_valid`` high and ``hit_ready`` low because its skid buffer is full, with CONTROL.ENABLE set and no flush running (interface specification, section "Registers", paragraph "Stall cycles").
Release 1.1 also counted the cycles in which the unit holds ``hit_ready`` low on purpose.
The ports, the pins, the register map, every other counter, the pipeline and the latency are as in release 1.1.

The change was made as a functional ECO on the routed top of release 1.1 (run record "ECO 1: STALL_CYCLES counts back-pressure only").
The frozen RTL, constraints and flow scripts of release 1.1 are unchanged, and ``make`` still builds release 1.1's bank and top from them; the RTL and bench change is a patch in ``eco/eco1/`` that make applies to a copy, and ``flow/hsr_top/eco1.tcl`` adds five NOR3 gates to the routed top in free sites and routes the 25 nets that they touch.
The bank is not touched: its GDS, LEF, Liberty, netlist and layout are those of release 1.1.
Its layouts, views and figures come from one ``make signoff`` and one ``make release`` on a clean checkout of commit 25b40c5, with an empty ``build/``; the commit that records them adds only documents and run records.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - hsr_bank
     - hsr_top (release 1.1's top)
     - hsr_top-eco1 (the ECO's top)
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - SIGNOFF PASS, 30 checks passed (``levels`` on that bank run); not applicable: frozen, antenna, rebuilt, faults
     - SIGNOFF PASS, 31 checks passed, ``frozen`` and ``record`` among them; not applicable: antenna, rebuilt, faults
   * - ``signoff run --release`` in ``make release``
     - SIGNOFF PASS, 29 checks passed, report marked as a release run
     - SIGNOFF PASS, 30 checks passed, report marked as a release run
     - SIGNOFF PASS, 31 checks passed, report marked as a release run

``make signoff`` took 47 min 20 s at four threads a tool, and its own checks all passed: on release 1.1's top and on the ECO's top, flat timing on both extractions, the cell and clock measurements, the scan shift of every chain on the routed netlists; on the ECO's top also the reset X check on the routed netlists of both levels, and the proof of the ECO's netlist against the patched RTL; the self-tests of each; and the hand-off views with their read-back checks and self-test.
``make release`` took 30 min 53 s.
The summary lines of each configuration and of the own checks are in the run record "Closing sign-off and release 1.2".

What the ECO kept
-----------------

The ECO's sign-off configuration (``signoff/hsr_top-eco1.toml``) includes the top's locked limits and freezes ports, pins, pin order, outline, the clock tree and the placement of every start cell against release 1.1's routed top.
The frozen check passed with no change to any of them: 5 cells added, none removed, resized or moved, and 25 nets routed again, each figure at its goal.
The ECO's netlist is proved equal to the patched RTL by the flow's equivalence step, and the sign-off's ``equiv`` and ``rtl`` checks compare it with the patched RTL resynthesized and with the patched copy.

=================================  ====================  ====================
figure                             release 1.1 top       release 1.2 top
=================================  ====================  ====================
setup, sign-off, SS                +21.5 ps              +21.5 ps
hold, sign-off, SS / FF            +24.4 / +11.2 ps      +24.4 / +11.1 ps
flat, sign-off's extraction, SS    +20.8 / +22.7 ps      +20.8 / +22.8 ps
flat, sign-off's extraction, FF    +265.6 / +10.2 ps     +267.4 / +10.2 ps
static IR drop, VDD / VSS          0.704% / 0.852%       0.705% / 0.852%
hold cells of cell area            6.4%                  6.4%
SLVT share                         1.9%                  1.9%
=================================  ====================  ====================

The flat rows give setup and hold.

What else changed in the hand-off
---------------------------------

- The delivered SPEF of each level is the sign-off's own extraction, one file a corner, the one on which its timing was signed off. The manifest and the integration notes give its difference from the flow's extraction in flat timing per corner.
- Each level has shift-mode timing models at SS, TT and FF beside its functional ones, so the SM can time the scan ports; the integration notes, section "Scan timing", say how.
- The top's timing models and the delivered SDC are written on the sign-off's wires, with the constraints read after the wires.
- The README's picture shows the routed top with the layers above M7 hidden; the supply grid has a picture of its own (``doc/pictures/hsr_top_supply.png``).

What stays open
---------------

- Three of the bank's mutants survive (page-bank ranking, one free-vector bit, one ranking mask bit), by a counting argument rather than a proof. The mutation bars are met: 27 of 30 and 19 of 20 at the bank, and 27 of 30 and 17 of 20 at the ECO's top on the patched RTL, where no mutant of the new stall logic survives.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval, because no port shows the edge on which it takes effect.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.
- The bank's route and ECO stages still read their constraints before the wires; its port paths are not its thin ones, so the bank was left as in release 1.0.
- The ECO stage has no repair step: a path under its margins stops it, and none came. The proof of the ECO's netlist starts from both resets with the glitch rule off, since from a free start no relation between the two-clock top's registers was found.
