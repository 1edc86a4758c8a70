Bank supply grid: via arrays on the channel rails, straps over the macro centres
================================================================================

The routed bank of run 007 failed only the static IR drop of its sign-off.
At the workload's 80.2 mW, of which 74.5 mW is in the twelve register files, the limit is 1% of the 0.7 V supply on each net, fed over the bank's M5 straps as ideal sources.
The run started from the netlist and floorplan of run 007, with four threads in every tool, and changed only ``flow/hsr_bank/pdn.tcl``.

.. code-block:: none

   fail drop/VDD: 4.3106 % (at most 1), 30.2 mV at output7611 (0.216, 68.85)
   fail drop/VSS: 1.629 % (at most 1), 11.4 mV at output7611 (0.216, 68.58)

Causes
------

Rails without vias.
The drop was not spread over the west band but confined to single rails.
Binned by row, every west-band cell on the VDD rail at y = 68.85 um read 30 mV and those at y = 32.13 um read 20 mV, while all other rows of the band stayed under 2 mV.
These are the rails of the bridge rows in the middle of the channels.
The pdngen run writes one M1 to M2 via array over each followpin, and where the followpins of two rows abut end to end it kept only one of the arrays that meet at the joint.
The bridge row abutted the west band row at x = 12.96 um and the east band row at 31.914 um, so the west and bridge segments of all six channel rails (three on each net) had no via to M2.
The current of the west-band cells on those rails came from the east band's via array along 32 um of bare M1 (1.268 ohm/sq at 18 nm, 70 ohm/um).
The via stacks to the straps at x = 0.49, 5.89 and 11.29 um on that rail carried picoamperes.
Since M1 still joins the bridges to both bands, ``check_power_grid`` passed.

Macro pins.
Sign-off draws each macro's current (8.9 mA) at its centre, about 0.5 mA on each of its 18 M4 pin stripes.
With the straps on a fixed 5.4 um pitch, the nearest one lay 0.89 um from the centre of a page bank and 1.55 um from that of a directory way.
The current-density file showed the path: 0.49 mA in each stripe from x = 26.604 to the strap at 27.492 um, then through the two V4 cuts of that crossing.
This left the macros at 4.2 to 5.1 mV (0.73% on VDD), which would have left little of the limit once the rails had their vias.

Fixes
-----

Channel bridges.
For the grid stage the band rows at each channel height are replaced by one row across the whole die, and they are created again once pdngen has run.
Each channel rail is then one followpin with one via array from x = 0 to 78.786 um.
We checked every M1 followpin of both nets against the via arrays: before the change 6 rails of each net had none, and now all 507 VDD and 509 VSS rails have a full-length array.

Macro centre straps.
Each column of macros gets one extra VDD and VSS strap pair in the core grid, straddling its centre line and placed on M5 tracks (x = 18.10 to 18.41, 26.45 to 26.76 and 74.45 to 74.76 um).
The straps are the same 0.12 um as the regular ones.
A 0.216 um trial strap was joined to the 96 nm pins with two bar cuts (``via4_5_216_96_2_1``), no more than a 0.12 um strap gets, and it takes more M5 tracks.
The regular straps keep their 5.4 um pitch and offset, so the clock pin and the top's M6 crossings are unchanged.
The comment in the grid script gives the sizing from the current and the sheet resistances.
The logic's rails drop about 28 uV between straps at that pitch, so the pitch is set by the top's landing points and by M5 track use, not by the drop.
The bank now has 18 pin shapes on each net in place of 15.

Results
-------

==============================  ==============================  ==============================
figure                          run 007                         this run
==============================  ==============================  ==============================
drop on VDD                     30.2 mV, 4.31%                  2.45 mV, 0.35%
worst VDD point                 output7611 (0.216, 68.85)       clkbuf_leaf_75_clk (68.634, 134.73)
drop on VSS                     11.4 mV, 1.63%                  2.15 mV, 0.31%
worst VSS point                 output7611 (0.216, 68.58)       clkbuf_leaf_94_clk (12.366, 135.54)
macro pins, VDD                 4.36 to 5.13 mV                 1.74 to 1.86 mV
macro pins, VSS                 4.21 to 4.40 mV                 1.67 to 1.73 mV
global route                    no overflow                     no overflow
detailed route                  0 violations                    0 violations
wire                            280,149 um                      281,307 um
wire on M5                      84,672 um                       82,689 um
SS setup (sign-off)             +70.5 ps                        +65.3 ps
SS hold (sign-off)              +40.4 ps                        +36.2 ps
FF setup (sign-off)             +353.7 ps                       +362.2 ps
FF hold (sign-off)              +10.7 ps                        +10.2 ps
TT hold (sign-off)              +22.7 ps                        +21.0 ps
cells with taps                 29,161                          29,064
cell area with taps             3,979.2 um2                     3,984.7 um2
power                           80.17 mW                        80.16 mW
==============================  ==============================  ==============================

The macro figures for run 007 are from its sign-off's voltage files.
Placement and repair ran on the new grid and came out slightly different, which accounts for the changes in cells and slack.
Detailed routing converged in 38 s:

.. code-block:: none

   iteration     0      1      2      3      4     4 again
   violations  8,430  5,369  4,628  3,312  4,747     0

The groups ir, power, grid, routing and slack pass:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 359 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M5; VSS over its 18 pin shapes on M5
   figures: wire_length_um=2.8131e+05 power_mw=80.164 period_ns=1.176 setup_slack_ns=0.065337 hold_slack_ns=0.010212

From the floorplan, ``make route-bank`` took 1 min 8 s, the GDS merge 7 s (593 pin shapes drawn as metal), and the five sign-off groups 6 min 1 s at ``-j 4``.
``make check-floorplan-bank``, ``check-floorplan-selftest``, ``sdc-bank`` and ``equivalence-bank`` pass, and ``bank-views-routed`` wrote the LEF and the three corners' views from the new layout.

Open
----

- The worst points are now clock leaf buffers in the top rows, at the row ends beside the macros, where a rail is fed from one side only. They leave 65% of the limit in reserve, so we left them.
- Sign-off draws a macro's current at a single point. The real register file spreads it over its pin stripes, where the centre straps and the regular straps together also serve, but no macro current map was available to check that.
- The drop here is the bank's alone, from ideal M5 pins. The top's grid from the bumps down to these straps comes on top of it.
- No check in the flow finds a rail without vias, since M1 alone keeps ``check_power_grid`` connected. A floorplan rule that compares followpins with their via arrays would have caught this.
- FF hold at sign-off is +10.2 ps, against the 4 to 6 ps that flat timing at the top has read worse inside a block.
- Sign-off's drc, lvs, electrical, clocks, placement, macros and the other groups were not run on this layout. The router's own check covers the spacing of the new straps to signal wires, but not the drc deck.
