Supply grid across both levels: landing pins, denser top straps
===============================================================

The top's whole sign-off at a414f20 failed its static IR drop with each bank counted at its own run's power:

.. code-block:: none

   fail drop/VDD: 23.886 % (at most 2), 167 mV at u_bank_ne (147.372, 212.76)
   fail drop/VSS: 22.89 % (at most 2), 160 mV at u_bank_ne (147.18, 212.76)

The locked limits now share the 3% as 0.5% inside a bank (from its M5 supply pins) and 2.5% at the top (from the bumps to those pins), and count the register file at its Liberty power alone, so a bank draws 62.2 mW rather than 80.2 mW.

Cause
-----

We read the solver's segment currents of that run (``ir/VDD.current.csv``).
The whole 114.5 mA of ``u_bank_ne`` left the bank through nodes at y = 212.76 um, the bank's centre line, one on each of its 19 VDD straps, 1.8 to 7.0 mA each.
So the analysis draws a hardened block's current at the point of each of its pin shapes nearest the block's centre.
With full-height straps as pins, every bank's current entered on one line, and from there it had to run along 0.12 um M5 (3.9 ohm/um) to the nearest M6 strap, 1.8 um below or 9.0 um above.
The grid over the banks was never loaded the way the banks really draw.

Change
------

- The bank's supply pins are now the pieces of its M5 straps under the top's M6 rows, one 0.288 um pin at each crossing of a strap and a row of its net, 468 a rail (``flow/hsr_bank/pdn.tcl``).
  Both levels take the rows from ``flow/common/supply.tcl``: pairs of 0.288 um at 5.33 um, since the north banks stand 143.91 um, 27 pitches, above the south banks, and one regular M6 grid then lands on all four.
  The offset of 2.6 um keeps the rows 0.4 um off the band of the bank's clock pin and puts a row of each net within 2.6 um of each bank edge.
- The bank's straps are trimmed to its die. As pins they reached 9 nm over the edge, and as plain wires the router counted 36 violations there.
- The abstract's pin windows now skip the supply pins, which the top's grid reaches with its own vias.
- Top straps: M5 0.216 um at 5.4 um in the spine and the channel, M6 the landing rows, M7 0.544 um pairs at 10.8 um, M8 and M9 2.0 um pairs at 8 um.
- The feed points: each bump site is a 16 um pad that feeds every M9 strap of its net under it, at a point every 2 um (560 VDD and 432 VSS points), written by ``scripts/bump_sources.tcl`` from the sites and the M9 straps.
  Before, each site was one 1.6 um square.
- The ``scan_en`` delay cells of the clock stage go on the port's own net, ahead of every branch that design repair made.

The trials were run first on the routed databases of a414f20, with the new grid laid over them and the bank's abstract edited to the landing pins, and judged with the ``power`` and ``ir`` groups alone (``--only``, each bank at 62.2 mW).
The same figures then came from the flow at add9b67.

Results
-------

=====================================  =====================  =====================  =====================
figure (sign-off ``ir`` group)         a414f20                trial on a414f20       flow at add9b67
=====================================  =====================  =====================  =====================
bank power (TT, workload)              80.16 mW               62.16 mW               62.16 mW
bank drop VDD (limit 0.5%)             0.35% at old power     0.367%                 0.367%, 2.57 mV
bank drop VSS                          0.31% at old power     0.478%                 0.334%, 2.34 mV
top drop VDD (limit 2.5%)              23.886%                0.718%                 0.705%, 4.93 mV
top drop VSS                           22.89%                 1.193%                 0.853%, 5.97 mV
top power                              327.6 mW               255.7 mW               255.6 mW
=====================================  =====================  =====================  =====================

The bank trial used a landing offset of 4.0 um, which left 5.4 um of VSS strap without a row at the bank's north edge, and the worst VSS point was a clock buffer there (3.35 mV).
The offset of 2.6 um took it to 2.34 mV, now at a register file.

At the top the worst points are port buffers at the spine's south-west corner, not the banks.
The banks' own nodes read 2.8 mV on VDD and 3.7 mV on VSS, so a bank's worst cell sits at about 2.8 + 2.6 mV and 3.7 + 2.3 mV, or 0.8% and 0.9% of the supply, against 3%.

We split the worst path of each net by section, with the kit's sheet and via resistances that the sign-off uses and the solver's current in each segment.
The drop to a node is the smallest sum of I * R over any path from a feed point, which follows the current back to the bump.
The split rebuilds the path from the current file, so its sums (4.26 and 5.50 mV) fall a little short of the solver's figures.

==================================  =========================  =========================
section                             VDD, hold38406 (80.1, 1.4)  VSS, hold38617 (80.1, 1.1)
==================================  =========================  =========================
M1 and M2 rails, V1                 2.11 mV                    2.13 mV
V2 to V4 stack to M5, M5            0.04 mV                    0.09 mV
V5, M6, V6                          0.77 mV                    0.59 mV
M7, V7                              0.29 mV                    0.01 mV
M8, V8, M9                          1.06 mV                    2.69 mV
total of the path                   4.26 mV                    5.50 mV
==================================  =========================  =========================

Routing
-------

The top at add9b67 routed with no overflow and no router violations, and the spine cut at y = 144.21 um took 790 crossings on M5 and M7 against 979 free tracks (1,074 before the denser straps).
Routed, the top reads +21.9 ps of setup at SS and +15.0 ps of hold at both corners on the flow's own extraction; the bank +44.3 ps and +10.9 ps at FF.

Not checked here
----------------

- Current density: the kit states no limit.
- The whole sign-off of both levels, drc and lvs included, runs on the rebuilt layouts and is recorded in the sign-off record.
