Zvolen-HSR release 1.1
======================

Release 1.1 replaces release 1.0 as the hand-off of the hit shader reordering unit to chip integration.
It differs from release 1.0 in the top's layout alone: the top's route and ECO stages read the constraints again on the extracted wires, which took the top's hold at sign-off from +3.8 ps to +24.4 ps at SS and from +5.8 ps to +11.2 ps at FF (run record "Port budgets read before the wires").
The bank is unchanged.
Its layouts, views and figures come from one ``make signoff`` and one ``make release`` on a clean checkout of commit bbe4e29, with an empty ``build/``; the commit that records them adds only documents, run records and the layout picture.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - hsr_bank
     - hsr_top
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - SIGNOFF PASS, 30 checks passed (``levels`` on that bank run); not applicable: frozen, antenna, rebuilt, faults
   * - ``signoff run --release`` in ``make release``
     - SIGNOFF PASS, 29 checks passed, report marked as a release run
     - SIGNOFF PASS, 30 checks passed (``levels`` on the bank's release run), report marked as a release run

``make signoff`` took 36 min 46 s at four threads a tool, and its own checks all passed: flat timing on both extractions, the flat timing self-test, the cell and clock measurements and their self-test, the reset X check, the scan shift of every chain on the placed and the routed netlists, the ECO self-test, and the hand-off views with their read-back checks and self-test.
``make release`` took 21 min 3 s.
The summary lines of both levels and of the own checks are in the run record "Closing sign-off and release 1.1".

What the release contains
-------------------------

``make signoff`` builds these into ``build/handoff/`` (the integration notes, Views delivered, describe each):

- ``hsr_top``: the merged GDS, the LEF abstract, timing models at SS, TT and FF, the routed netlists of both levels, the SPEF of both levels, and the plain SDC of both modes at SS and FF;
- ``hsr_bank``: the abstract, timing models at SS, TT and FF, GDS, netlist, SPEF and SDC, the very files that the top's sign-off read;
- ``MANIFEST.txt`` with each file's size, sha256, source and run log, the commit and the state of the tree.

The documents are the specification, the interface specification, the design review table and the integration notes, all in ``doc/``.
Nothing under ``build/`` is committed; ``make signoff`` rebuilds it all from the committed files.

Figures
-------

The table of targets and results is in the README, each row with its run.
The timing views at SS and FF and every power and IR drop figure rest on the register file's typical-only Liberty view and are estimates.

What stays open
---------------

- Three of the bank's mutants survive (page-bank ranking, one free-vector bit, one ranking mask bit). Each needs one page bank far fuller than the other seven, which the ranking keeps out of reach at the ports, by a counting argument rather than a proof. The mutation bars are met (27 of 30 and 19 of 20 at the bank, 27 of 30 and 17 of 20 at the top).
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.
- The unit's timing models are of the functional mode only, and the delivered SPEF is the flow's extraction, which reads setup about 6 ps worse and hold about 2 ps better at SS than the sign-off's own on the flat design.
- The bank's route and ECO stages still read their constraints before the wires. Its port paths are not its thin ones (its worst hold, +10.2 ps at FF, is on internal scan hops), so the bank was left as in release 1.0.
- The smallest hold at the top is now +11.2 ps at FF, on a register path into the AXI4-Lite slave, and +10.2 ps at FF in flat timing on the sign-off's extraction.
