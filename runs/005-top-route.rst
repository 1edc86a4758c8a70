Top clock tree and routing: H-tree, spine trees, the spine's widest cut
=======================================================================

The top now runs from its netlist to a routed, filled layout and a GDS that holds the bank's own GDS four times.
It meets setup and hold at SS and FF on extracted wires, and the sign-off groups slack, electrical, clocks, routing, placement, macros and grid pass on it.
The run started from commit 2e9ab47, with the bank's views written from the routed bank (outline 78.786 x 137.7 um) and four threads in every tool.
The whole top takes about three minutes from synthesis to GDS.

Clock
-----

``clk`` and ``axi_clk`` rise side by side on M7 from their pins on the south edge, each through a buffer at the pin and a repeater at 70 um, to a root in the channel at the die centre.
The H-tree's root drives both arms on M6 along the channel, and at each end two branch buffers drive M7 straight over the north and south bank to the bank's clock pin.
The trunks and taps are held to M7 and the arms to M6 by layer settings on their nets, and the router placed them there.
Below their own roots the spine's registers and the AXI slave get trees from the tree builder, the five gated nets first.
Delay cells at the centre then bring the spine's registers to the mean of the banks' registers (tap plus the view's latency) and ``axi_clk`` to the core registers, on global routes.

=============================  ==========================  ==========================
figure (extracted, final)      SS                          FF
=============================  ==========================  ==========================
taps nw, ne, sw, se            219.8, 219.0, 219.4, 218.8  129.9, 129.1, 129.7, 128.9
taps matched within            1.0 ps                      1.0 ps
spine registers                450.2 to 484.4, mean 465.9  246.4 to 281.1, mean 264.8
bank registers (view + tap)    468.3 to 521.0, mean 494.5  265.8 to 297.7, mean 281.7
insertion, greatest            521.0 ps                    297.7 ps
skew across the unit           70.8 ps                     51.3 ps
axi_clk against core regs      452.7 against 457.5         254.3 against 253.0
=============================  ==========================  ==========================

On the clock stage's global routes the means were 494.3 and 499.3 ps at SS, 284.3 and 284.5 ps at FF.
The project's clock measurement, on late arrivals, gives taps of 234.4 to 235.5 ps at SS and 138.2 to 139.2 ps at FF and an insertion of 520.6 and 301.5 ps.
Its skew figure counts each bank's clock pin as a sink at the tap's arrival and so fails (286.2 ps at SS); its flat mode, which would replace that by the bank's own registers, stopped on this layout (STA-0276, path instance ``u_bank_nw`` not found).

Spine cut (DR-6)
----------------

The cut lies on the first gcell edge north of the channel, at y = 144.21 um, across the spine's 30 um.
A net counts on a layer when its global-route guide on that layer runs across the edge.

=====  ============  ===========  =====
layer  nets across   free tracks  usage
=====  ============  ===========  =====
M3     639           833          77%
M5     464           622          75%
M7     348           452          77%
=====  ============  ===========  =====

.. code-block:: none

   spine cut: y 144.21 um, 1357 nets cross (606 run 10 um or more each way), 812 crossings on M5 and
   M7 against 1074 free tracks there, 0 gcells over capacity on the cut, 0 in the whole die

The 606 nets that run far on both sides are the buses that DR-6 counted (about 700 against about 1,100 tracks); the rest are local nets of the cells beside the cut.
No gcell of the die went over capacity, so the picture ``build/hsr_top/route.congestion.png`` shows only the die and the bank frames.

Failing paths, causes and fixes
-------------------------------

Pin access.
The first detailed route stopped before it began: 1,116 bank pins had no access point (DRT-0073).
The north banks stand a bank and the channel up, which is no whole number of M4 pitches, so their M4 pins lay between tracks.
The clock stage gives M4 a second track pattern north of the channel.
The bank's clock pin lies inside its M5 obstruction, which its abstract lays over the whole outline.
The top's copy of the abstract (``scripts/pin_windows.py``) opens a window of 0.1 um around each pin inside the outline; the view writer should do this itself.

Gated registers.
Built in one call, the spine's tree took the clock gates for registers, and the 2,245 gated registers came 160 ps late (spine skew 197 ps).
The gated nets now get their trees first, and the spine's skew is 29 ps on global routes.

Estimates.
On global routes the spine's registers came 26 ps later and the banks' registers 14 ps earlier than on placement estimates, so the balance runs on global routes.
Hold repair there put nine buffers on each failing end (3,027 for 329 ends), so hold is repaired on placement estimates with a 15 ps margin and only the ends that still miss are mended on global routes.
The delay cells of the ``axi_clk`` chain, legalized after the balance, moved apart and came 28 ps late; each now takes a free gap as it is inserted.

Hold and slew after routing.
On the route stage's own global routes the first L1 registers missed hold by 25.6 ps at SS and 4.1 ps at FF, against none on the clock stage's.
Their input wires cross a bank on M6, and they stand at the late end of the spine's tree.
Hold is mended on extracted wires after detailed routing, each round routed and extracted again.
The first sign-off run found 6.9 ps of hold missing at FF on three scan hops and 36 pins over the slew limit (0.354 ns against 0.32), mostly scan outputs of the north receive registers that also feed the south pair's choice 70 um away.
The routed hold margin went from 3 to 15 ps (at 10 ps sign-off still found only 0.005 ps), and design repair runs on placement estimates with a 20% slew margin and again in the routed rounds; both checks then passed.
In shift mode ``scan_en`` reached three scan enables 3.8 ps short of hold at FF, since the functional constraints hold it low and no repair saw those paths; two delay cells behind its port buffer give them some 40 ps.

L1 bus.
Each ``l1_in`` port got a buffer at the spine's west edge at the height of its pin (288 cells); the outputs already leave through the inverter that restores the second register's polarity.
No register or logic was added, and the electrical check's port buffers pass.

================================================  ==========  ==========  ==========  ==========  =======
run                                               setup SS    hold SS     setup FF    hold FF     DRC
================================================  ==========  ==========  ==========  ==========  =======
first detailed route, 1,116 pins without access   not timed   not timed   not timed   not timed   stopped
route stage, global routes                        +58.4 ps    +15.4 ps    +280.6 ps   -4.1 ps     n/a
sign-off 1, CTS-stage views, routed margin 3 ps   +103.9 ps   met         met         -6.9 ps     0
sign-off 4, routed views, routed margin 15 ps     +8.5 ps     met         met         +12.1 ps    0
the same layout, own extraction                   +1.2 ps     +32.2 ps    +258.1 ps   +15.0 ps    0
================================================  ==========  ==========  ==========  ==========  =======

Hold buffers: 1,624 (142.0 um2, 4.7% of the cell area) after the clock stage and 2,265 (200.0 um2, 6.2%) after the routed repair.
The top holds 22,729 cells of 3,231.4 um2 before fill; global route left no overflow, detailed routing no violation, and the kit's technology LEF has no antenna rules.

Open
----

- After extraction the spine's tree comes 17 to 29 ps faster than on global routes, while the taps do not move, so the spine's registers end 28.6 ps (SS) and 16.9 ps (FF) ahead of the banks' mean. This is the margin that setup at SS has lost (+1.2 ps by our extraction, +8.5 ps at sign-off); a balance on extracted wires would take it back.
- Flat timing across both levels and the clock measurement's flat mode are not run. drc, lvs, ir and power were not run on this GDS.
- The window in the abstract belongs in the bank's view writer.

Second run: names and setup margin
----------------------------------

The whole sign-off of the first run could not read its netlist: the trunk, root, H-tree and spine root cells had the names of their own output nets, which a Verilog netlist can't hold.
Each such net now takes its driver's name with ``_out``.
The sign-off's slack check then found one path 1.6 ps short at SS, from ``scan_in[26]`` to ``u_bank_se/scan_in[2]``, which our extraction had put 3 ps higher, so the routed setup repair aims for 10 ps.
The second run (commit a414f20) also takes the bank of commit 353fc04 with its new grid.

=================================  ===============  ===============
figure                             first run        second run
=================================  ===============  ===============
setup WNS, SS, own extraction      +1.2 ps          +97.9 ps
hold WNS, FF, own extraction       +15.0 ps         +14.9 ps
taps matched, SS / FF              1.0 / 1.0 ps     0.4 / 0.2 ps
insertion, greatest, SS            521.0 ps         515.3 ps
skew across the unit, SS           70.8 ps          50.7 ps
hold buffers                       6.2%             6.5%
flat timing, func SS setup         -24.9 ps         +54.2 ps
flat timing, func FF hold          +8.5 ps          +10.6 ps
=================================  ===============  ===============

The flat figures come from ``make flat-timing``, both levels' routed netlists with each bank instance's own SPEF.
The project's flat clock measurement on the second run (``make measure-top``, placement-style estimates on the flat DEF) gives insertion up to 579.3 ps at SS and 343.1 ps at FF, skew 61.1 and 52.5 ps, and tap spread 4.6 and 4.3 ps, all within their limits.
