Top supply grid: M5 at half pitch, wide M8 and M9 pairs
========================================================

The routed top passed routing but failed its static IR drop against the top's 2% of the 0.7 V supply.
Sign-off feeds each net only at the SM's bump sites on the M9 straps (35 VDD and 30 VSS points, 40 um apart on each rail), and each point becomes a square of its strap's width.
The run started from the netlist and the bank views of run 005, with four threads in every tool, and the grid change is confined to ``flow/hsr_top/setup.tcl``.
The bump sites are unchanged.
The change was tried in a scratch copy and is not in the flow: it needs the ``scan_en`` fix below, it leaves hold at FF under 3 ps, and once the banks' own power is counted the top misses by far more than the grid change recovers (see the end of this record).

.. code-block:: none

   fail drop/VDD: 3.5553 % (at most 2), 24.9 mV at input34171 (80.19, 0.81)
   fail drop/VSS: 3.4613 % (at most 2), 24.2 mV at input34172 (80.136, 0.54)

Cause
-----

Both worst points are port buffers in the south rows at the west edge of the spine.
We split the drop of each along its path from the feed point, taking the solver's resistor network and the current in each segment.
The drop to a node is the smallest sum of I * R over any path from a source, which follows the current back to the bump.

==================================  ============  ============  ============  ============
section of the path                 VDD before    VSS before    VDD after     VSS after
==================================  ============  ============  ============  ============
M1 and M2 rails, V1                 8.4 mV        8.0 mV        1.1 mV        1.7 mV
V2 to V4 stack to M5                1.7 mV        1.7 mV        0.2 mV        0.2 mV
M5 strap                            6.3 mV        8.4 mV        2.1 mV        1.5 mV
M6, M7 and their vias               3.9 mV        5.0 mV        3.3 mV        2.2 mV
M8, M9 and their vias               4.6 mV        1.1 mV        0.5 mV        2.9 mV
total                               24.9 mV       24.2 mV       7.2 mV        8.5 mV
==================================  ============  ============  ============  ============

Rails.
M5 and the rails stop at the banks' halos, so the spine's west edge (x = 79.87 um) lay 9.2 um from the nearest M5 strap of each net at the 10.8 um pitch.
The port buffers' rows draw about 8 uA per um, and a rail of 18 nm on M1 and M2 (28 ohm/um in parallel) fed from one end drops I * r * L^2 / 2, which gives the 8 to 9 mV seen.

M5.
The south rows hang below the first M6 strap (y = 5.78 um), and a single 0.12 um M5 strap (3.9 ohm/um) carried 0.46 mA down those 5.5 um to them.

M8 and M9.
At 0.40 ohm/sq a 1.6 um strap has 0.25 ohm/um, and a bump's 0.3 mA spreads over up to 40 um to reach the spine's south corner.
VDD, whose nearest bump is 20 um away, lost 4.6 mV there.

Change
------

The strap settings, which the floorplan and grid stages share, now read as follows, and the derivation is kept beside them.

=====  ==========================  ==========================
layer  before (w, s, pitch)        after (w, s, pitch)
=====  ==========================  ==========================
M5     0.12, 0.072, 10.8 um        0.216, 0.072, 5.4 um
M6     0.288, 0.096, 10.8 um       unchanged
M7     0.544, 0.544, 21.6 um       unchanged
M8     1.6, 1.6, 20 um             2.0, 1.2, 10 um
M9     1.6, 1.6, 20 um             2.0, 1.2, 10 um
=====  ==========================  ==========================

- At 5.4 um the nearest M5 strap stands 3.8 um from the west edge, so the rail drop falls by (3.8 / 9.2)^2 to about 1.5 mV.
- Each M5 strap serves half the rail length, and the 0.216 um width (a width of the kit's M5 table) halves its resistance, about 1.4 mV for the south rows.
- M8 and M9 get 2.5 times the metal for each net. 2.0 um is the widest that M8 allows, and 1.2 um is above the 1.0 um that the LEF wants between wide straps.
- The pair keeps 3.2 um between the centres of its two straps at an offset of 5 um, so every bump still lands on a strap of its own net (VSS at 5 and VDD at 8.2 um, modulo 20), and its square grows from 1.6 to 2.0 um with the strap.
- M8 and M9 carry only the supply. Signals stay at M7 and below, and the pin slots on M5 follow the new straps, since the floorplan reads the same settings.

Results
-------

=============================  ==============================  ==============================  ==============================
figure (sign-off)              before                          grid change                     grid change, scan_en fix
=============================  ==============================  ==============================  ==============================
drop on VDD                    24.9 mV, 3.56%                  7.26 mV, 1.04%                  7.24 mV, 1.03%
worst VDD point                input34171 (80.19, 0.81)        input34137 (80.217, 1.35)       input34137 (80.217, 1.35)
drop on VSS                    24.2 mV, 3.46%                  8.46 mV, 1.21%                  8.46 mV, 1.21%
worst VSS point                input34172 (80.136, 0.54)       input34153 (80.244, 0)          input34153 (80.244, 0)
routing, router violations     0                               0                               0
setup SS, func                 -1.6 ps                         +26.4 ps                        +55.2 ps
hold SS, func                  +36.1 ps                        +2.7 ps                         +4.9 ps
setup FF, func                 +250.0 ps                       +312.1 ps                       +306.4 ps
hold FF, func                  +11.6 ps                        +0.7 ps                         +2.4 ps
hold SS, shift                 +23.7 ps                        -3.2 ps (7 ends)                +4.9 ps
hold FF, shift                 +5.7 ps                         -4.5 ps (27 ends)               +2.4 ps
power (workload)               7.07 mW                         6.87 mW                         6.88 mW
=============================  ==============================  ==============================  ==============================

The before figures are from the sign-off of run 005's layout that reported the failure, and the slack there is the worst path of each report.
The sign-off groups ir, power, grid, routing and slack passed on the last column, and routing also passed on the grid change alone.
On the flow's own extraction the grid change ended at +18.6 ps setup at SS and +3.4 ps hold at FF (run 005: +1.2 and +15.0 ps).

Shift-mode hold.
With the new pin slots the placement came out different, and 27 scan enables missed hold in shift mode by up to 4.5 ps at FF.
The clock stage puts its two ``scan_en`` delay cells behind the first load of the port's net.
Design repair had already split that net into six branches, so five branches (``load_slew35062`` to ``35072`` on this run) had no delay at all, and run 005 met hold on them only by chance.
In the scratch build the cells were inserted on the port's own net, ahead of every branch, and shift hold then passed with +2.4 ps at FF.
That change is in ``flow/hsr_top/cts.tcl``, which this run does not deliver.

Open
----

- The ``scan_en`` delay cells in ``flow/hsr_top/cts.tcl`` must go on the port's own net. Without that, the grid change alone fails shift-mode hold by 4.5 ps at FF.
- Hold at FF in func mode has only 0.7 to 2.4 ps left. The routed repair undid its first two rounds (setup fell to -100 and -240 ps), so it stopped far short of its 15 ps margin.
- Sign-off counted the banks at 0 mW at the top, because it found no sign-off report on the bank GDS that was used, and so did the run that reported the failure. The bank's own run gives 80.16 mW for each instance. With that figure set for the bank in a scratch copy of the configuration (327.5 mW in all), the new grid drops 124 mV (17.7%) on VDD and 145 mV (20.7%) on VSS, worst on the M5 pins of ``u_bank_ne``. On the worst VDD path, 48 mV is along the bank's own 0.12 um M5 pin, 35 mV in M6, M7 and the V6 cuts over the bank, and 14 mV in M9. Once the bank's report is found, the top fails by this much, and the straps over the banks and the bank's pins will need a design of their own.
- The bank views and GDS are those of run 005. The rebuilt bank of run 008 has more M5 pin shapes, and the top must be run again on it.
- drc and lvs were not run on this GDS. Current density is not judged, since the kit states no limit.

Decision
--------

The whole sign-off of the top at commit a414f20, on the bank of commit 353fc04 whose own report gives 80.16 mW, counted each bank with that power and read:

.. code-block:: none

   fail drop/VDD: 23.886 % (at most 2), 167 mV at u_bank_ne (147.372, 212.76)
   fail drop/VSS: 22.89 % (at most 2), 160 mV at u_bank_ne (147.18, 212.76)

So the top's drop is set by the banks' current, fed down through M6 and M7 to the banks' 0.12 um M5 pins, and not by the spine's rails that this trial mended.
We keep the flow's grid as it was and list the drop as open; the straps over the banks and the banks' M5 supply pins need a design of their own, together with the spine changes above and the ``scan_en`` fix.
