Bank routing: macros on the pin grid, bands by function, open channels
========================================================================

The bank now runs from the netlist to a routed, filled layout with no router violation, in the outline fixed at RTL freeze (78.786 x 137.7 um).
It meets setup and hold at SS and FF on extracted wires, and the sign-off groups slack, electrical, clocks, routing, placement, macros and grid pass on it.
The run started from commit b4c010c with the outline of run 006, on the netlist of that synthesis (22,524 cells, 4,633 registers, DIR_WAYS = 4), four threads in every tool.

Causes
------

Run 003 found two causes, and both were still there in the new outline.

The macros were placed with ``-exact`` at heights that are no multiple of the M4 track pitch.
The register file's pins sit 0.108 um plus multiples of 0.096 um above its origin, and the M4 tracks run at 0.012 um plus multiples of 0.048 um, so only the macros at y = 0 had their pins on a track.
With the new outline the floorplan put the other rows of macros at 36.45, 73.17 and 109.70 um, which the router would have refused as before (DRT-0073).

The second cause was the number of nets between the two logic bands.
Over the register files M1 to M4 are blocked and M5 runs upright, so every net between the spine-side band and the second band takes one of the three channels of the middle column on M2 or M4.
With no guidance the placer split the age counters over both bands (1,088 flops west of the column and 1,215 east of it), and the rails and strap via stacks of the rows in the channels took a share of their horizontal tracks.
In the new outline the old flow still overflowed at global route:

.. code-block:: none

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (27.4, 137.7) um: 950 nets must cross
   its edge, and at these settings the router counts 980 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

Fixes
-----

Macro grid.
Each origin is now derived from the macro's pin geometry and the track grids, so that every signal pin is centred on an M4 track and lies under an M5 track.
The rows of macros stand at 0, 36.576, 73.104 and 109.680 um, so they reach both die edges and leave the widest channels that the outline allows (8.576, 8.528 and 8.576 um).
The directory ways stand at x = 14.064 um and the east page banks at 70.416 um, with an M5 track through the middle of their pins.
The page banks behind the ways abut them.
A gap of 8 nm, which would have centred their pins on a track too, broke the spacing of the two macros' M1 to M3 obstructions in the router's check (12 markers), and abutted, an M5 track still crosses their pins 4 nm inside the edge.
The floorplan check gained a rule for this (``macro pins on tracks``), which failed on all 208 pins of a copy of the layout with one way moved by 24 nm.

Bands by function.
The registers and clock gates join a band by instance name: the input queue, the pipeline, the warp register with its group gates and handshake, the input registers and ``sts_idle`` on the spine side, and the age counters, the free-page pool and the rest of the walker in the second band (4,729 instances).
The unnamed logic is then split between the bands by a Fiduccia and Mattheyses partition of the netlist, with the directory ways and the ports on the spine side and the page banks on the second band.
It starts from a vote of neighbours at 967 nets across and ends at 520.
Each band is a region that holds its cells through global placement, and the regions are removed afterwards so that port buffers, repair buffers and the clock tree are placed beside the cells they serve.

Channels and grid.
The middle column keeps no rows, so no cell, rail or strap via stands in its channels.
That would have left the column's macros and the two bands on three separate grids (``check_power_grid`` failed), so the grid stage lays one row in the middle of each channel for the rails alone and removes it once the grid is built.
Each channel then carries one pair of rails and their vias to the straps.

Band widths.
The first layouts gave both bands the same density (51%), and the spine-side band, 10.7 um wide, was then the crowded part of the die.
One detailed route came close (13 markers, all at the macro gap and the clock pin), and the next, from an almost equal layout, stalled at the mouth of the south channel.
We judged the widths at global route and kept a planned density of 42% for the spine-side band, which makes it 12.96 um wide and leaves 53.8% to the second band.

================================  =============================================  ==============================================
spine-side band                   global route                                   detailed route
================================  =============================================  ==============================================
equal density, 8 nm macro gap     clean, 16% of the die over the detailed fill   9,445 to 0 in its passes, then 13 markers in
                                                                                 the macro gap and at the clock pin
equal density, macros abutted     clean, 23% over, up to 138% at (8.0, 27.4)     14,014, 22,637, 12,709, 7,498, 4,111, 2,007,
                                                                                 1,285, 1,147, stopped (DRT-9910)
share 0.24                        4 gcell edges over, beside the first way       not started
share 0.26 and 0.30               clean, no crowded area                         not started
share 0.28                        clean, 14% over in the second band             not started
density 0.42, kept                clean, no crowded area                         converged, see below
================================  =============================================  ==============================================

Flow fixes from sign-off.
The first sign-off of the routed bank failed hold in the shift mode by 24 ps at SS, from ``scan_en`` to five SE pins beside its pin, and found ``scan_en`` without a port buffer.
The functional constraints hold ``scan_en`` at 0, so ``buffer_ports`` passes it by and hold repair never sees its paths.
Placement now inserts its port buffer, and the hold passes after the tree and on global routes release the case analysis, since hold does not depend on the period.
The clock pin was snapped to the LEF's M5 offset, 12 nm off the tracks (one marker), and now goes on a track. The final timing and the routed views now read the extracted SPEF, and the route stage refuses to start detailed routing with setup more than 20 ps short on global routes.

Results
-------

The crossings are counted as nets with pins on both sides of the middle column, clocks included.

=====================================  ===========================  ===========================  ===========================
                                       run 003, old outline         old flow, new outline        this run
=====================================  ===========================  ===========================  ===========================
crossings, placed                      813 (at x = 33.1 um)         756                          524
crossings, after the tree              889                          802                          545
global route                           317 tracks over on 301       26 gcell edges over,         no overflow
                                       gcell edges                  all horizontal
detailed route                         refused (DRT-0073)           not started                  0 violations
=====================================  ===========================  ===========================  ===========================

Detailed routing converged in 51 s:

.. code-block:: none

   iteration     0      1      2      3      4     4 again   5   6
   violations  8,293  5,047  4,211  3,148  4,926    17       0   0

=======================================  ===========  ===========  ===========  ===========  ===========
stage                                    SS setup     SS TNS       SS hold      FF setup     FF hold
=======================================  ===========  ===========  ===========  ===========  ===========
placement, ideal clocks                  +66.4 ps     0            +15.4 ps
tree and repair                          +41.0 ps     0            +32.4 ps     +358.9 ps    +10.1 ps
global route, before repair              -98.2 ps     -16,271.9    +25.2 ps     +358.1 ps    +4.6 ps
global route, after repair               +32.8 ps     0            +39.3 ps     +358.9 ps    +12.2 ps
routed and extracted                     +56.3 ps     0            +41.3 ps     +333.3 ps    +11.8 ps
sign-off                                 +70.5 ps     0            +40.4 ps     +353.7 ps    +10.7 ps
=======================================  ===========  ===========  ===========  ===========  ===========

Hold TNS is 0 at every stage and corner but the FF corner on global routes before repair.
Sign-off's hold at TT is +22.7 ps, and the shift mode has the same hold slacks as the functional mode.

=====================================  ========================================================
final bank                             value
=====================================  ========================================================
cells                                  29,161 with 2,299 taps and end caps, 26,862 without
cell area                              3,979.2 um2 with taps, 3,912.2 um2 without
utilization                            49.5% of the core outside the macros
hold cells                             1,320, 82.8 um2, 2.1% of the cell area
threshold mix                          3.0% SLVT, 4.2% LVT
insertion delay at SS                  265.1 to 296.6 ps, mean 279.4 ps, skew 31.5 ps
insertion delay at FF                  141.8 to 165.0 ps, mean 149.2 ps, skew 23.2 ps
clock slew at TT (sign-off)            38.7 ps, limit 60 ps
wire                                   280,149 um, 328,837 vias
router violations and antennas         0, and the kit has no antenna rules
=====================================  ========================================================

After the tree the bank has 28,166 cells and 3,936.6 um2, against 29,055 cells and 3,995.3 um2 from the old flow in the same outline, and 608 hold cells against 935.
Repair on global routes then brought the hold cells to 1,320, from 1.0% to 2.1% of the cell area.

From the netlist, ``make route-bank`` took 1 min 30 s (placement 15 s, tree 10 s, route 62 s) with 1.4 GB at most.
The GDS merge took 9 s (587 pin shapes drawn as metal, the register file a black box), the routed views 9 s for the three corners, and the sign-off groups 4 min 46 s at ``-j 4``.
``make check-floorplan-bank``, ``check-floorplan-selftest`` (run with the top's placed layout as it stood), ``sdc-bank`` and ``equivalence-bank`` pass.

Open
----

- The planned density of the spine-side band comes from the trials above, not from a model of its wiring. The share between 0.24 and 0.30 moved the result at global route from overflow to clean and back to a warning, so a larger change of the netlist should be judged at global route again.
- FF hold has 10.7 ps at sign-off. Flat timing at the top has read hold inside a block 4 to 6 ps worse, which leaves little margin, and has not been run on this bank.
- The bank's clock pin moved to (35.58, 65.86) um and the middle column to x = 14.064 um. The top still takes the placed or tree views until it switches to the routed views in ``build/hsr_bank/views``.
- A second directory column (more than four ways) is not exercised, and its strip between the columns would belong to neither band.
- ``check-floorplan-selftest`` has no bad layout for the new pin grid rule.
- Sign-off's drc, lvs, power, ir and the other groups were not run.
