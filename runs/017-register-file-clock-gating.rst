Register file clock gating (release 2.0)
========================================

Release 1.2 clocked both pins of every register file from the free-running ``clk``, and the register file's Liberty charges 1.345 pJ on every edge of ``rclk`` and ``wclk`` whatever its enables say.
That was 4.57 of each macro's 4.70 mW and 54.9 of a bank's 62.16 mW at the workload.
Release 2.0 gates each port's clock with its enable and implements both levels again from the RTL, on release 1.2's outline, pins, macro places, supply grid and H-tree (specification, sections "Clocking" and "Supply grid").
Every power figure below rests on the register file's typical-only Liberty view and is an estimate.

Gate-level structure
--------------------

``hsr_sram_64x64`` drives ``rclk`` through ``u_rgate`` and ``wclk`` through ``u_wgate``, each an ``ICGx8DC_ASAP7_75t_R`` behind the wrapper ``hsr_macro_clock_gate``, with ENA on the port's enable and SE on ``scan_en``.
The bank's synthesized netlist holds 24 of them (four directory ways and eight page banks, two ports each) beside the 96 ``ICGx1`` flop gates, and synthesis keeps them as written.

The clock stage first moves each macro clock pin from its gate's output to the gate's clock net and takes the gate out of the tree, so that the builder treats the 24 pins as sinks of the one tree, as in release 1.2.
The builder gives each pin a leaf buffer of its own (one load on its net).
Each gate then takes that buffer's place and input net, and drives its pin alone.
Left to itself the builder put a root buffer behind every gate and balanced the flops to that longer branch: on the same placement the flops' mean arrival came out at 305.0 ps at SS, against 257.3 ps with the gates in place of the leaf buffers.
Each gate stands at its leaf buffer's place, beside its macro's pin corner:

.. image:: ../doc/pictures/hsr_bank_gates.png
   :alt: The routed bank with its 24 register file clock gates (green) beside the pin corners of the twelve macros

Port duties
-----------

``make port-duties`` reads each port's enable from the activity that the bank's sign-off annotated for its power (the bench's workload run) and prices it at 2 x 1.345 pJ a cycle, 2.29 mW a port enabled in every cycle:

===========================  ===========  ============  =========  ==========
register file                read duty    write duty    read mW    write mW
===========================  ===========  ============  =========  ==========
directory way 0              0.936        0.907         2.14       2.07
directory ways 1 to 3, each  0.936        0             2.14       0
page banks 0 to 7, each      0.027-0.032  0.132-0.155   0.06-0.07  0.30-0.35
all twelve                                              9.10       4.68
===========================  ===========  ============  =========  ==========

The directory is read on 93.6% of cycles, every operation reading all four ways, and the page writes come to 1.14 a cycle, as the specification's table expects (4.0, 1.0, 1.22 and 0.25 with one operation a cycle).
Every directory write of the workload goes to way 0, since no set holds two buckets at once there, so ways 1 to 3 draw only their read and leakage power.

Power at the workload
---------------------

Bank and top sign-off (``signoff run``), TT, before on release 1.2's clean run (25b40c5) and after on the dev build of e68ed17, whose layouts the closing run rebuilt alike (run record "Closing sign-off and release 2.0").
Liberty power is internal, switching and leakage power summed; release 2.0's total adds 1.5 mW for each register file (``power.macro_mw``), which release 1.2 did not. The unit's Liberty power is the top level's own 6.92 mW and four banks' 20.73 mW.

==============================  ============  =================  =============
group                           release 1.2   release 2.0        expected
==============================  ============  =================  =============
register files, Liberty         56.54 mW      15.43 mW           16.35 mW
clock tree                      1.82 mW       1.55 mW            1.8 mW
sequential                      1.74 mW       1.74 mW            1.7 mW
combinational                   2.05 mW       2.01 mW            2.1 mW
bank, Liberty power             62.16 mW      20.73 mW           22.0 mW
register files, addition        0             18.0 mW            18.0 mW
bank, total power               62.16 mW      38.73 mW           40.0 mW
unit, Liberty power             255.70 mW     89.85 mW           95 mW
unit, total power               255.70 mW     161.85 mW          167 mW
==============================  ============  =================  =============

The expected figures are the specification's table ("Supply grid") and release 1.2's logic; the port duties above predict 13.78 mW of clock pin power, which with 1.55 mW of leakage gives 15.33 mW against the run's 15.43 mW (the rest is the register files' input pins).
The 24 gates draw 0.09 mW between them, most of it on the directory's read gates, whose clock pin toggles on every cycle.
The clock tree came out 0.27 mW lower with the new tree, which is 15 to 20 ps shorter (below); the cause was not traced further. The sequential and combinational groups are release 1.2's within 0.04 mW.
The bank's goal ``liberty_power_mw`` is met at 20.73 mW against its 30 mW.

Further recovery was looked for in the power report.
The directory's four ways draw 8.57 mW on their read clocks, and every operation needs all four ways for its tag compare.
A drain reads all four ways and uses only the way it drains, but drains are 0.17% of the cycles at the workload (``p1_drain_q``), so a per-way read enable for drains would save about 0.01 mW a bank; it was not made.
No other group shows a cause: the page banks' reads come on 3% of cycles and their writes on 14%, one for each page that an append fills, and the logic groups are as in release 1.2.

Clock structure
---------------

The flow's own report on the bank (``cts.clock.txt`` and ``final.clock.txt``, mean of early and late arrival, the flow's extraction after routing), before on release 1.2's clean run and after on the dev build:

======================  ======  ========================  ========================
stage, corner           branch  release 1.2               release 2.0
======================  ======  ========================  ========================
clock tree, SS          flop    271.1 to 288.3 ps         251.1 to 274.3 ps
clock tree, SS          macro   275.3 to 291.4 ps         264.0 to 280.3 ps
clock tree, FF          flop    141.0 to 156.0 ps         130.8 to 148.2 ps
clock tree, FF          macro   144.5 to 161.1 ps         141.8 to 152.3 ps
routed, SS              flop    263.7 to 294.8 ps         248.2 to 282.1 ps
routed, SS              macro   277.1 to 295.2 ps         263.7 to 281.1 ps
routed, FF              flop    141.0 to 164.8 ps         131.3 to 155.0 ps
routed, FF              macro   147.8 to 166.2 ps         140.9 to 152.8 ps
routed, skew SS / FF    all     31.5 / 25.2 ps            33.9 / 23.7 ps
======================  ======  ========================  ========================

The gate's delay with its wire (43.0 to 47.4 ps at SS, 20.7 to 22.8 ps at FF) is about that of the leaf buffer it replaced, which took 39.1 to 49.9 ps and 20.2 to 27.0 ps in release 1.2's routed bank, so the macro pins stand against the flops as they did, in the upper half of the flops' spread.
The whole tree came out 15 to 20 ps shorter than release 1.2's on the new placement.

At the gates (``final.gates.txt`` of the bank's ECO stage, extracted wires; release 1.2 had no macro gates):

================  ==========  ===================  ===================  ==================
scene             gate delay  slew at macro pins   enable setup (min)   enable hold (min)
================  ==========  ===================  ===================  ==================
func SS           43.0-47.4   40.3 ps at most      +84.3 ps             +166.0 ps
func FF           20.7-22.8   18.2 ps at most      +584.1 ps            +73.1 ps
shift SS          43.0-47.4   40.3 ps at most      +8,908.3 ps          +166.0 ps
shift FF          20.7-22.8   18.2 ps at most      +9,408.1 ps          +73.1 ps
================  ==========  ===================  ===================  ==================

The slew at the 24 macro clock pins was 30.2 to 33.6 ps at SS and 15.0 to 18.8 ps at FF in release 1.2, against the 60 ps limit.
The tightest enable is a directory way's read enable, the issue logic of P0.
The sign-off's ``slack`` check times the same clock-gating checks in both modes at SS, TT and FF and passed.

The project's own measurement (``make measure-bank measure-top``, placement estimate of the routed DEFs, the top flat with the banks' own layouts):

==========================  ==========================  ==========================
figure                      release 1.2                 release 2.0
==========================  ==========================  ==========================
bank insertion, SS          288.2 to 316.5 ps           277.7 to 309.1 ps
bank insertion, FF          153.2 to 171.2 ps           144.7 to 165.2 ps
bank skew, SS / FF          28.3 / 18.0 ps              31.3 / 20.5 ps
unit insertion, SS          520.3 to 579.2 ps           506.3 to 573.9 ps
unit insertion, FF          277.1 to 343.1 ps           276.5 to 336.2 ps
unit skew, SS / FF          59.0 / 65.9 ps              67.6 / 59.8 ps
H-tree taps, SS / FF        4.6 / 4.3 ps                3.6 / 3.4 ps
==========================  ==========================  ==========================

The unit's latest sinks are now the banks' gated macro pins.

The top's balance
-----------------

The top balances its spine's registers to the banks' mean by whole delay cells ahead of the spine's root, some 30 ps a cell at SS.
On the gated banks the release 1.2 step left the spine 14.5 ps early, and flat timing of both routed levels then missed setup by 7.4 ps at SS on ``warp_ready`` into ``u_spine/u_egress/u_south_pair/favour_se``: in flat timing the port budgets count from the mean arrival of every register of both levels, 513.1 ps, against the top's own reference of 494.5 ps from the banks' views.
The balance now tries one more cell, sized like the last, when the gap is over a third of a step, and keeps it only if the gap shrinks:

==============================  ======================  ======================
figure                          whole cells as in 1.2   one more cell (kept)
==============================  ======================  ======================
spine against the banks' mean   +14.5 ps (early)        -8.5 ps (late)
flat setup, func SS             -7.4 ps                 +10.3 ps
flat hold, func SS / FF         +23.9 / +9.5 ps         +8.6 / +9.5 ps
top sign-off setup, SS          +4.4 ps                 +4.8 ps
top sign-off hold, FF           +12.2 ps                +9.2 ps
top hold cells                  5.2% of cell area       8.0% of cell area
unit skew, own measurement, SS  89.5 ps                 67.6 ps
==============================  ======================  ======================

The later spine costs hold on its paths into the banks, which took 1,273 more hold cells.

Static IR drop
--------------

Bank sign-off, from its M5 pins: 0.367% on VDD and 0.334% on VSS at 62.16 mW in release 1.2; 0.399% on VDD and 0.376% on VSS, both at ``u_dir/g_way[0].u_sram/u_macro``, at 38.73 mW in release 2.0, against 0.5%.
The drop rose while the power fell, because the 18 mW of register file addition is drawn at each macro's pins, and the worst point moved to a directory way, whose Liberty power plus 1.5 mW is now the largest load of the bank.
Top sign-off, from the bumps to the banks' pins: 0.705% on VDD and 0.852% on VSS in release 1.2; 0.676% on VDD and 0.745% on VSS, each bank at its own run's total power of 38.73 mW, in release 2.0, against 2.5%.

What was not checked
--------------------

- Every power and IR drop figure rests on the register file's typical view, and its power is only what Liberty and ``power.macro_mw`` state; the activity comes from a run without cell delays, so glitch power is left out.
- The register file's view gives no clock-gating or minimum-pulse check of its own for a gated clock; the gate's output is a full pulse of ``clk`` by the gate's function.
- The drain-read recovery above was estimated from the activity, not built.
