Zvolen-HSR release 2.0
======================

Release 2.0 replaces release 1.2 as the hand-off of the hit shader reordering unit to chip integration.
It gates the clocks of the register files: each port's clock pin now toggles only in the cycles that use the port, which cuts a bank's Liberty power at the workload from 62.16 mW to 20.73 mW and the unit's from 255.7 mW to about 90 mW (estimates, on the register file's typical view).
The function, the ports, the pins, the register map, the pipeline and the latency are as in release 1.2, ECO 1's STALL_CYCLES rule included.

Both levels were implemented again from the RTL, on release 1.2's outline, pins, macro places, supply grid, floorplan and H-tree.
The layouts, views and figures of this note come from one ``make signoff`` and one ``make release`` on a clean checkout of commit 56b93d0, with an empty ``build/``.

What changed
------------

- ``hsr_sram_64x64`` drives ``rclk`` and ``wclk`` through a clock gate each, enabled by ``ren`` and ``wen``, with SE on ``scan_en``: 24 ``ICGx8DC_ASAP7_75t_R`` gates a bank behind the wrapper ``hsr_macro_clock_gate``, one read gate for each directory way (specification, section "Clocking").
- In the bank's clock tree each gate takes the place and the input net of the leaf buffer that drove its macro pin, beside the macro, so the tree keeps its depth; the bank's insertion came out 15 to 20 ps shorter than release 1.2's.
- The top's clock balance may add one more delay cell ahead of the spine's root when whole cells leave a gap of over a third of a cell; on the gated banks that brought flat timing from -7.4 to +10.3 ps of setup at SS.
- ECO 1 is folded into the RTL, the reference model and the testbench; its stage, patch and sign-off configuration left the repository, and the hand-off views come from the top's own routed database. Release 1.2 stays buildable from its tag ``v1.2``.
- The bank's route, ECO and view stages read the constraints again on the wires at hand, as the top's stages do.
- The reset X check runs on the routed netlists of both levels, and it and the scan shift require every clock gate latch known (485 after reset, 120 a bank and 5 at the top from the first shift).
- The bank's locked limits bound its Liberty power at 30 mW (``liberty_power_mw``) and count each register file for the supply grid at its Liberty power plus 1.5 mW (``power.macro_mw``). The run's ``power_mw`` includes that addition.
- The design review of the change (seven findings, R-16 to R-22) is in ``doc/design_review.rst``, with the test or run that covers each.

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
     - SIGNOFF PASS, 30 checks passed, report marked as a release run

``make signoff`` took 38 min 12 s at four threads a tool, and its own checks all passed: flat timing on both extractions, the cell and clock measurements, the reset X check on the RTL and on the routed netlists of both levels with every gate latch known, the scan shift of every chain on the placed and routed netlists, the macro clock check, the bank's equivalence proof, the port duties, the self-tests of each, and the hand-off views with their read-back checks and self-test.
``make release`` took 22 min 25 s.
The summary lines of each level and of the own checks are in the run record "Closing sign-off and release 2.0".
The landing check (``.ci/run``, emptied environment) passed 20 steps of 20 on 56b93d0 in 18 min 27 s, beside the closing runs.

Figures
-------

Release 1.2's are from its closing runs on 25b40c5 (its top being ECO 1's), release 2.0's from the closing runs above. The flat rows give setup and hold.
Power is at the workload, TT; total power adds the 1.5 mW a register file of the supply grid's count, which release 1.2 did not add.

=====================================  =========================  =========================
figure                                 release 1.2                release 2.0
=====================================  =========================  =========================
bank Liberty power (goal 30 mW)        62.16 mW                   20.73 mW
bank total power                       62.16 mW                   38.73 mW
unit total power                       255.70 mW                  161.85 mW
unit Liberty power                     255.70 mW                  89.85 mW
bank setup SS / hold FF, sign-off      +60.6 / +10.2 ps           +60.2 / +8.8 ps
top setup SS, sign-off                 +21.5 ps                   +4.8 ps
top hold SS / FF, sign-off             +24.4 / +11.1 ps           +20.2 / +9.2 ps
flat, sign-off's extraction, SS        +20.8 / +22.8 ps           +4.4 / +6.9 ps
flat, sign-off's extraction, FF        +267.4 / +10.2 ps          +223.7 / +7.7 ps
insertion, SS / FF (limit 595 ps)      579.2 / 343.1 ps           573.9 / 336.2 ps
skew, SS / FF (limit 100 ps)           59.0 / 65.9 ps             67.6 / 59.8 ps
taps, SS / FF (limit 20 ps)            4.6 / 4.3 ps               3.6 / 3.4 ps
slew at the macro clock pins, SS       33.6 ps                    40.3 ps
static IR drop, bank, VDD / VSS        0.367% / 0.334%            0.399% / 0.376%
static IR drop, top, VDD / VSS         0.705% / 0.852%            0.676% / 0.745%
hold cells, bank / top level           2.1% / 6.4%                2.3% / 8.2%
SLVT share, bank / top level           1.4% / 1.9%                2.5% / 2.2%
=====================================  =========================  =========================

The run record "Register file clock gating (release 2.0)" gives the port duties, power by group with the expected figures beside it, the clock structure at the clock stage and routed, the gates' slew and clock-gating checks, and IR drop before and after.

What stays open
---------------

- The top's setup margin is +4.8 ps at SS at sign-off and +4.4 ps in flat timing on the sign-off's extraction, on ``warp_ready`` into the south pair's ``favour_se`` register, whose clock comes about 80 ps before the registers' mean arrival from which the input budget counts. Release 1.2 had +21.5 ps. The smallest hold is +6.9 ps at SS in that flat timing, on ``l1_in_data[51]`` into the first L1 register.
- To meet flat setup, the top's balance keeps one more delay cell ahead of the spine, which took the top's hold cells from 5.2% to 8.0% of its cell area (run record "Register file clock gating (release 2.0)", section "The top's balance").
- A drain reads all four directory ways and uses one; at the workload drains come on 0.17% of cycles (about 0.01 mW a bank), so the read was left as it is.
- The sign-off's mutants at the top include a macro gate's SE stuck at 1, which leaves the function unchanged; the project's macro clock check catches it (``make macro-clock-check``), but the sign-off's bench may not bind a checker inside the design. The mutation bars are met.
- Three of the bank's mutants survive (page-bank ranking, one free-vector bit, one ranking mask bit), by a counting argument rather than a proof.
- The bench checks a CLEAR alone, with ENABLE staying set, only within an interval, because no port shows the edge on which it takes effect.
- The locked limits plan the bank at 48,000 cells and the top level at 28,000, twice the specification's 24,000 and 14,000; the size check passes either way.
- Current density in the grid is not judged, since the kit states no limit.
- Every power and IR drop figure rests on the register file's typical view, and its power is only what Liberty and the 1.5 mW addition state.
