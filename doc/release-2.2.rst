Zvolen-HSR release 2.2
======================

Release 2.2 replaces release 2.1 as the hand-off of the hit shader reordering unit to chip integration.
It changes the testbench alone, which the next layout release will hold fixed as its reference.
The RTL, constraints, layout scripts, layouts and views are release 2.1's, ECO 2 on the top included: one ``make signoff`` on a clean checkout rebuilt the routed DEFs of the bank, the top and ECO 2's top byte for byte, and their GDS record for record, the write dates in the headers aside.
The ports, the pins, the register map, the counters, the pipeline and the latency are as in release 2.1.

The verdicts and figures of this note come from one ``make signoff``, one ``make release`` and one ``make bench-seeds`` on a clean checkout of commit 2bb2f6e, with an empty ``build/``.

What changed
------------

- The reference model no longer counts on a merge across lanes while one of them may still wait behind an older record for another bank. It keeps the banks that each lane has fed since every accepted record last passed S1. The specification's S1 and the interface's append order rules now say that a waiting head holds back the later records of its lane.
- ``reset_both`` repeats seeds 21 and 84, which failed with release 2.1's model, from power-up inside its own run (``+seeds=21,84``), since the sign-off takes twelve runs at most. Each pass draws the same stimulus as a run of that seed alone.
- ``make bench-seeds`` runs every bench run over seeds 1 to 500 (reset runs) and 1 to 200 (the rest), on the release RTL and on ECO 2's patched RTL, and fails on any miss. Its self-test fails on release 2.1's model at seed 21.
- A pool checker, bound to every bank's free-page pool in the project's own runs, asserts the page bank balance that the specification now derives (section "Page bank balance"). It hides two of the bank's four surviving mutants by invariant; the other two stay open.
- ECO 2's bench patch was made again against the new bench, with the same changes.
- ``make layout-identity`` holds the routed DEFs and GDS to release 2.1's clean build.
- The design review of the bench (R-33 to R-38) is in ``doc/design_review.rst``.

Nothing under ``rtl/``, ``constraints/`` or ``flow/`` changed, and every locked limit and every figure of release 2.1 stands.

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

``make signoff`` took 67 min 56 s at four threads a tool, with the landing check running beside it for 24 minutes, and every own check passed, the pool checker and its self-test among them.
``make release`` took 36 min 34 s.
``make bench-seeds`` passed 3,300 of 3,300 seeds on the release RTL and 3,300 of 3,300 on ECO 2's, in 21 min 13 s, and ``make layout-identity`` found all six routed DEFs and GDS equal to release 2.1's.
The landing check (``.ci/run``, emptied environment) passed 25 steps of 25 on 2bb2f6e in 24 min 18 s, beside the closing run.
The run record "Closing sign-off and release 2.2" gives the summary lines.

Figures
-------

Layout, timing, power and IR drop figures equal release 2.1's, as the layouts do (``doc/release-2.1.rst``).
The bench's own figures:

=========================================  =======================  =============================
figure                                     release 2.1              release 2.2
=========================================  =======================  =============================
bench runs passing                         12 of 12                 12 of 12
seeds of ``reset_both`` in its run         12                       12, 21, 84
seed regression, release RTL               not run                  3,300 of 3,300
seed regression, ECO 2's RTL               not run                  3,300 of 3,300
bank mutants, all / control                27 of 30 / 19 of 20      27 of 30 / 19 of 20
bank survivors hidden by an invariant      none                     2 (30 and 105)
top and ECO top mutants, all / control     26 of 30 / 17 of 20      26 of 30 / 17 of 20
sustained records per cycle                4.000                    4.000
fill to warp, cycles (limit 18)            16                       16
=========================================  =======================  =============================

What stays open
---------------

- The bank's mutants 18 (``beaten_by[3][2]`` stuck at 0) and 20 (bank 1's free bit 61 inverted) survive. Neither a run that shows them nor a proof that none can was found: mutant 20 needs a draw at the bound's own edge of three free pages, and mutant 18's ranking escapes the bound. The pool checker's rule on alternative draws, argued but not proved, watches the edge that mutant 20 needs.
- At the top and the ECO top the same seven mutants survive as in release 2.1: a macro gate's SE stuck at 1 (which the project's macro clock check catches), ``favour_se`` stuck at 0, three in one bank's free-page pool, an age counter's reset constant and one counter bit of the registers. Only the first has been analysed. The mutation bars are met at all three configurations.
- The pool checker runs in the project's simulator and in the seed regression, not in the sign-off's bench, which may not reach inside the design.
- The spine's registers as a whole come 16 ps before the banks' mean at SS; only the leaf that ``warp_ready`` reaches is delayed, chosen by the port's reach rather than by slack. The smallest hold is +7.1 ps at FF, in flat timing on the sign-off's extraction and inside the bank.
- The bank's spares are 0.9% of its cells, in one column in the spine-side band. The floorplan check can't see don't-touch in DEF, nor judge the height of the top's channel row of spares.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's counts; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit. A drain reads all four directory ways and uses one (about 0.01 mW a bank).
- Every power and IR drop figure rests on the register file's typical view.
