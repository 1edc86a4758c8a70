Zvolen-HSR integration notes
============================

Zvolen-HSR is the hit shader reordering unit of the ray-tracing core, and each streaming multiprocessor (SM) holds one.
It takes up to four hit records per cycle from the intersection units, collects the records that share a shader key and a coherence hint into buckets, and hands every full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It also carries the SM's L1 fill bus across its die, in at the west edge and out at the east edge.

The unit is one hard macro of 187.596 x 281.61 um in ASAP7, built for 850 MHz at the slow corner (1,176 ps at SS, 0.63 V, 100 C).
Inside it, four placements of one hardened bank (``u_bank_nw``, ``u_bank_ne``, ``u_bank_sw``, ``u_bank_se``, each 78.786 x 137.7 um) stand in the corners around a flat spine, which is a 30.024 um column between the banks and a 6.21 um channel between the north and south pairs.
The ports and registers are defined in the interface specification (Zvolen-HSR interface), which stays the reference for verification.
These notes give what the chip needs to place, supply, clock, time and test the unit.

Placement in the SM
-------------------

The hit records, both clocks, both resets, the AXI4-Lite slave and the scan ports are on the south edge, all within the spine's width.
The warps leave on the north edge, also within the spine's width.
The L1 fill bus enters on the west edge and leaves on the east edge at the same heights, over the north banks.
The SM should therefore place the unit with the intersection units and the register bus to the south, the shader scheduler to the north, and the unit in the path of its L1 fill bus.

The unit routes signals on M1 to M7, and its abstract blocks each of these layers over the whole die.
The chip can route nothing across the unit below M8.
M8 and M9 carry only the supply, and every strap of the unit on them is a supply pin (see Supplies).

The banks route on M1 to M5 only.
Over the banks the top level uses M6 and M7 for these:

- the supply straps of both layers, which stack down to the banks' M5 supply pins;
- on M6, the L1 fill bus, 288 wires over ``u_bank_nw`` on the way in and 288 over ``u_bank_ne`` on the way out, at the heights of its pins;
- on M7, the clock branch of each bank, from the H-tree in the channel to the bank's ``clk`` pin;
- spine nets that the router takes across the banks' edges on free M6 and M7 tracks.

Pins
----

Every signal pin is on a die edge.
The table was written by ``scripts/pin_table.py`` from the routed top DEF that ``make handoff`` read at a44f51f (the closing runs of releases 1.0, 1.1 and 1.2 wrote the same table, since ECO 1 kept every pin), and the same target writes it again into ``build/handoff/work/hsr_top_pins.rst``.
A row is one interface on one edge and layer.
From and to give the extent of the pin centres along the edge (x on the south and north edges, y on the west and east edges).
The pitch is the most common step between neighbouring pins of the row, and the closest is the smallest.
The supply rows are the M9 pins that the DEF holds.

===============  ============  ======  =====  ====  =========  =======  ==========  ============
interface        direction     edge    layer  pins  from (um)  to (um)  pitch (um)  closest (um)
===============  ============  ======  =====  ====  =========  =======  ==========  ============
clocks           input         south   M7     2     93.712     93.840   0.128       0.128
resets           input         south   M5     1     95.580     95.580
resets           input         south   M7     1     95.632     95.632
hit records      input/output  south   M5     129   78.876     95.484   0.096       0.096
hit records      input         south   M7     87    78.864     95.504   0.128       0.128
warps            output        north   M5     265   78.876     108.684  0.096       0.048
warps            input/output  north   M7     185   78.864     108.688  0.128       0.128
L1 fill bus in   input         west    M6     288   159.632    203.280  0.128       0.128
L1 fill bus out  output        east    M6     288   159.632    203.280  0.128       0.128
AXI4-Lite        input/output  south   M5     60    95.676     103.164  0.096       0.096
AXI4-Lite        input/output  south   M7     38    95.888     103.056  0.128       0.128
scan             input/output  south   M5     46    103.260    108.684  0.096       0.048
scan             input/output  south   M7     35    103.184    108.688  0.128       0.128
VDD              inout         inside  M9     23    7.000      183.000  8.000       8.000
VSS              inout         inside  M9     23    3.000      179.000  8.000       8.000
===============  ============  ======  =====  ====  =========  =======  ==========  ============

The pins on the south and north edges are spread over M5 and M7, two tracks apart on each layer, and a few neighbours on M5 stand one track apart.
The pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7 and 0.070 x 0.032 um on M6.
The abstract holds the exact shape and place of every pin.

Supplies
--------

The unit has one supply, VDD and VSS at 0.7 V (0.63 V at SS), and no other domain.
The top's grid ends in M8 and M9 straps over the whole die, stacked down to the banks' M5 supply pins and to the spine's M1 and M2 rails.
The grid is derived in the specification (Zvolen-HSR specification, Supply grid).
In the abstract every M8 and M9 strap is a pin of its net, so the chip's grid can land on any of them.

The top's sign-off feeds the grid only at the SM's bump sites, 40 um apart for each rail and staggered between the rails.
Each site is a 16 um square pad that joins the M9 straps of its net under it.
The pad centres are these:

========  ==================  ==================  =====
net       x (um)              y (um)              sites
========  ==================  ==================  =====
VDD       8.2 + 40 i          20 + 40 j           35
VSS       25 + 40 i           40 + 40 j           30
========  ==================  ==================  =====

Here i runs from 0 to 4 on both rails, and j from 0 to 6 for VDD and from 0 to 5 for VSS.

The unit's static drop limit of 3% of the supply on each rail is shared between the levels, since their drops add.
The sign-off limits give 2.5% to the top, from the bumps to the banks' M5 supply pins, and 0.5% to each bank, from those pins to its cells.
The drop and power figures of both levels are in the table of figures below.
They are estimates, because the register files are counted at their typical Liberty power.

Clocks
------

================  =============  ===================================================
clock             period         source
================  =============  ===================================================
``clk``           1,176 ps       the SM's core clock
``axi_clk``       2,352 ps       ``clk`` divided by two in the SM, rising edges aligned
================  =============  ===================================================

Both clock pins are on the south edge at the spine, on M7.
``clk`` runs up the spine on M7 to the root of an H-tree at the die centre.
The H-tree's arms run along the channel on M6, and its branches run on M7 over the banks to one tap per bank, the bank's ``clk`` pin.
The spine's registers are balanced to the banks' registers, and ``axi_clk`` follows the same trunk and is balanced to ``clk`` at the registers that cross between the two.

The unit has no synchronizer between ``clk`` and ``axi_clk``.
Every path between them is timed as a path between related clocks, so ``axi_clk`` must come from a divider on the SM's ``clk`` and must reach its pin with its rising edges aligned to those of ``clk``.
The unit's constraints hold 35 ps of setup and 8 ps of hold uncertainty on both clocks.
Any skew between the two clock pins comes out of that allowance, together with the jitter of both clocks.

The insertion delay and skew figures are in the table of figures below.
The timing models carry the clock-tree delays from each clock pin to the registers, so the SM's timing with the models needs no latency of its own for the unit.

Resets
------

Both resets are synchronous and active low, and neither passes a synchronizer inside the unit.
Each must be driven from a register on its own clock and must meet the port budget of that clock.

=============  =======  ===============================================  ====================
reset          clock    effect                                           minimum length
=============  =======  ===============================================  ====================
``rst_n``      clk      core, banks and registers to their reset values  4 ``clk`` cycles
``axi_rst_n``  axi_clk  the AXI4-Lite channel logic alone                2 ``axi_clk`` cycles
both           both     as after power-up                                both lengths
=============  =======  ===============================================  ====================

The effects in full are in the interface specification (Zvolen-HSR interface, Resets).
The L1 fill bus keeps moving during either reset.

Port budgets
------------

A budget is the delay outside the unit, counted from the mean clock arrival at the unit's registers.
On an input, the SM's path from its launching register to the unit's pin may take up to the budget, and the unit takes the rest of the period.
On an output, the path from the unit's pin to the SM's capturing register, its setup included, may take up to the budget.
Every minimum delay is 0, so an input must not change at the pin before the mean clock arrival at the unit's registers.

========================================  ==========  ============  =============
interface                                 clock       input (ps)    output (ps)
========================================  ==========  ============  =============
hit records (``hit_*``)                   clk         470           470
warps (``warp_*``)                        clk         640           640
L1 fill bus (``l1_in_*``, ``l1_out_*``)   clk         590           470
AXI4-Lite (``s_axi_*``)                   axi_clk     1,060         1,060
``rst_n``                                 clk         590
``axi_rst_n``                             axi_clk     1,060
scan, shift mode                          both        4,000         4,000
========================================  ==========  ============  =============

The requirements set the first four rows, and the top's functional constraints (mode ``func``) hold every row but the last, which the shift constraints hold.
The timing models give the same boundary as setup and hold checks and clock-to-output arcs against the clock pins.
They were written without a driving cell on the inputs, so the SM's own drivers set the input slews.

L1 fill bus
-----------

``l1_out_*`` equals ``l1_in_*`` two ``clk`` edges earlier, every cycle, with no handshake (Zvolen-HSR interface, L1 fill bus).
The bus is registered exactly twice inside the unit, in the spine between the north banks.
Between the pins and the registers there are only buffers, and inverters that restore the polarity of the scan flops' inverted outputs.
Its two register stages have no reset and no enable.
The pin-to-pin latency is therefore two cycles, and the path through the unit is split into the in budget, one full cycle between the stages, and the out budget.

The registers of both stages are scan flops on the spine's chains.
While ``scan_en`` is high they shift chain data, and ``l1_out_*`` then does not follow ``l1_in_*``.

Partition budgets
-----------------

Every bank port is registered on both sides of the boundary, so each bank port gets half the period outside the bank and half inside it.
The bank's constraints give the outside half as the external delay of each port, which is what the spine's side of the boundary must meet.
For a bank input, the spine's register, its clock-to-output and the wire to the bank's pin must fit in the spine side.
For a bank output, the wire from the bank's pin and the setup of the spine's register must fit in it.
The sign-off of the bank holds the same budgets, and in shift mode the scan ports get 4,000 ps of the 10 ns period.

The table was written by ``scripts/port_groups.py`` from the bank's constraints of both modes, the bank's sign-off configuration and the bank's routed DEF, and ``make handoff`` writes it again into ``build/handoff/work/hsr_bank_budgets.rst``.
The groups are those of the bank's functional constraints.

================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================
group                             bank ports                                            at the bank  bits  spine side (ps)  bank side (ps)  shift (ps)  sign-off func / shift (ps)
================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================
append requests                   req_count req_hint req_key req_set req_tid req_valid  input        98    588              588             588         588 / 588
append requests                   req_credit                                            output       1     588              588             588         588 / 588
warps                             wrp_ready                                             input        1     588              588             588         588 / 588
warps                             wrp_count wrp_key wrp_tid wrp_valid                   output       423   588              588             588         588 / 588
configuration, events and status  cfg_flush cfg_tick cfg_timeout_en cfg_timeout_limit   input        11    588              588             588         588 / 588
configuration, events and status  evt_evict evt_full evt_timeout sts_idle               output       4     588              588             588         588 / 588
reset                             rst_n                                                 input        1     588              588             588         588 / 588
scan ports                        scan_en scan_in                                       input        9     588              588             4000        588 / 4000
scan ports                        scan_out                                              output       8     588              588             4000        588 / 4000
================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================

The bank side is the period less the spine side, before the 35 ps setup uncertainty.
The bank's sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF.

Scan
----

The unit has full scan on 40 chains, each with its own ``scan_in`` and ``scan_out`` bit and one clock.

============  ===============================  =========
chains        flops of                         clock
============  ===============================  =========
0 to 7        ``u_bank_nw``                    clk
8 to 15       ``u_bank_ne``                    clk
16 to 23      ``u_bank_sw``                    clk
24 to 31      ``u_bank_se``                    clk
32 to 38      the spine                        clk
39            the spine's AXI4-Lite slave      axi_clk
============  ===============================  =========

``scan_en`` high shifts every chain by one bit on each rising edge of its clock.
In shift mode both clocks run at 10 ns (100 MHz) with their rising edges aligned, and ``scan_en``, ``scan_in`` and ``scan_out`` are timed with the 4,000 ps budget of the port table.
Shift and functional operation are the only modes timed, so ``scan_en`` must be 0 throughout functional operation and must change only while the clocks run at the shift rate.
The functional ports keep their own budgets in shift mode.

The scan flop has only an inverted output, so a chain with an odd count of flops gives out the complement of its input pattern, and one with an even count the pattern itself.
The trace of the scan shift check gives each chain's length and polarity on the routed netlists, and ``make handoff`` writes it into ``build/handoff/work/scan_chains.txt``.
The lengths are in the table of figures below.

Views delivered
---------------

``make handoff`` builds the views into ``build/handoff`` from the routed databases of both levels and committed files only.
Its manifest (``MANIFEST.txt``) gives each file's size and sha256, the file it was copied or written from, the log of the run that wrote that file, and the commit and state of the tree.
The views of the bank are the very files that the top's sign-off read.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``hsr_top/hsr_top.gds``
     - the top merged with the bank's own GDS four times
   * - abstract
     - ``hsr_top/hsr_top.lef``
     - signal pins, obstructions on M1 to M7, supply pins on M8 and M9
   * - timing models
     - ``hsr_top/hsr_top_SS.lib``, ``hsr_top_TT.lib``, ``hsr_top_FF.lib``
     - functional mode, SS and FF estimates
   * - shift-mode timing models
     - ``hsr_top/hsr_top_shift_SS.lib``, ``_TT``, ``_FF``
     - scan shift, SS and FF estimates
   * - netlists
     - ``hsr_top/hsr_top.v``, ``hsr_top/hsr_bank.v``
     - the routed netlists of both levels
   * - parasitics
     - ``hsr_top/hsr_top_SS.spef``, ``_TT``, ``_FF``, ``hsr_top/hsr_bank_SS.spef``, ``_TT``, ``_FF``
     - the sign-off's own extraction of each level, one file a corner
   * - constraints
     - ``hsr_top/hsr_top_func.sdc``, ``hsr_top_shift.sdc``
     - both modes of the top
   * - bank abstract
     - ``hsr_bank/hsr_bank.lef``
     - with a window in the obstruction around ``clk``, its one signal pin inside the outline
   * - bank timing models
     - ``hsr_bank/hsr_bank_SS.lib``, ``hsr_bank_TT.lib``, ``hsr_bank_FF.lib``
     - functional mode, SS and FF estimates
   * - bank shift-mode timing models
     - ``hsr_bank/hsr_bank_shift_SS.lib``, ``_TT``, ``_FF``
     - scan shift, SS and FF estimates
   * - bank layout, netlist and parasitics
     - ``hsr_bank/hsr_bank.gds``, ``hsr_bank.v``, ``hsr_bank_SS.spef``, ``_TT``, ``_FF``
     - the routed bank, the same netlist and SPEF as in ``hsr_top/``
   * - bank constraints
     - ``hsr_bank/hsr_bank_func.sdc``, ``hsr_bank_shift.sdc``
     - both modes of the bank

The top's views come from the routed top of ECO 1 (release 1.2), the bank's from the routed bank, which ECO 1 did not touch.
The unit's timing models were each written in a session with only that corner's libraries loaded, on the sign-off's extraction of the top, from the mode's constraints without their driving cell.
The banks inside them are timed by the bank's own models of the same mode, which hold the bank's extracted wires.

Parasitics
~~~~~~~~~~

Each level is delivered with the sign-off's own extraction, the one on which its timing was signed off.
The sign-off extracts a level with the kit's one rule set and writes a file for each corner, so the three files of a level hold the same extraction.
The flow's own extraction, on which the route and ECO stages time, is not delivered.
It reads the flat design a little differently, as flat timing of both routed netlists on each extraction shows (``make flat-timing-eco1`` and ``make flat-timing-signoff-eco1`` in the closing ``make signoff`` of release 1.2):

=====  ======  =====  ===========  ===============  ==========
mode   corner  check  flow (ps)    sign-off (ps)    flow less
                                                    sign-off
=====  ======  =====  ===========  ===============  ==========
func   SS      setup  +14.6        +20.8            -6.2
func   SS      hold   +24.7        +22.8            +1.9
func   FF      setup  +272.1       +267.4           +4.7
func   FF      hold   +10.9        +10.2            +0.7
shift  SS      setup  +3,254.5     +3,291.6         -37.1
shift  SS      hold   +24.7        +22.8            +1.9
shift  FF      setup  +4,644.7     +4,658.1         -13.4
shift  FF      hold   +10.9        +10.2            +0.7
=====  ======  =====  ===========  ===============  ==========

On the flow's extraction setup reads worse and hold better at SS, so timing the chip on it would overstate the hold margin at the unit's boundary.
TT is not timed flat.
The manifest of ``make handoff`` gives the same table for the layouts that it delivers.

Scan timing
~~~~~~~~~~~

The functional constraints hold ``scan_en`` at 0, so the functional models carry no check on ``scan_en`` and do not time the chains.
To time the scan ports, the SM loads the shift models of each corner in place of the functional ones, with both clocks at the 10 ns shift period and the shift budgets of the port table.
The shift models hold a setup and hold check on ``scan_en`` and on each ``scan_in`` bit, and a clock-to-output arc to each ``scan_out`` bit.
The functional ports keep their arcs in the shift models, so the same run also times them at the shift rate.

===========================  ================================  ================================
model                        ``clk`` to ``scan_out[0]`` (ps)   setup on ``scan_en`` (ps)
                             SS / TT / FF                      SS / TT / FF
===========================  ================================  ================================
``hsr_top_shift_*.lib``      938.2 / 655.1 / 494.9             2,104.3 / 1,383.9 / 997.1
``hsr_bank_shift_*.lib``     458.2 / 312.2 / 230.0             1,171.5 / 772.0 / 555.6
===========================  ================================  ================================

The register file in the banks has a typical Liberty view only, which stands in at every corner with twice the cells' derate.
Every timing view at SS and FF, and every power and IR drop figure of either level, rests on it and is an estimate.
The TT views and the layout views do not depend on it.

``make handoff`` reads each abstract back against its routed database and each set of models back at all three corners, and times one arc from ``clk`` through an instance of the unit.
``make handoff`` reads the shift models back too, and requires a clock-to-output delay that falls from SS to TT to FF and a setup check on ``scan_en`` at every corner.
``make handoff-selftest`` shows that the checks refuse an abstract with an obstruction on M8 and a pin left out, a set of models whose FF file holds the SS model, functional models under the shift models' names, a differing copy of the bank's views and a sign-off report of another layout.

Figures that follow the layout
------------------------------

Each row names the run that gave its figure, all in the closing ``make signoff`` of release 1.2, on a clean checkout of commit 25b40c5; the top's rows are of the ECO's top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - insertion delay, any flop or macro clock pin
     - 579.2 ps SS, 343.1 ps FF (limit 595 ps)
     - ``make measure-eco1``
   * - skew across the unit
     - 59.0 ps SS, 65.9 ps FF (limit 100 ps)
     - ``make measure-eco1``
   * - H-tree taps matched within
     - 4.6 ps SS, 4.3 ps FF (limit 20 ps)
     - ``make measure-eco1``
   * - top setup and hold, banks by their views
     - +21.5 ps setup at SS, +24.4 ps hold at SS, +11.1 ps at FF
     - ECO sign-off (SIGNOFF PASS)
   * - bank setup and hold
     - +60.6 ps setup at SS, +10.2 ps hold at FF
     - bank sign-off (SIGNOFF PASS)
   * - flat timing, both levels extracted
     - func +14.6 ps setup at SS, +24.7 ps hold at SS, +10.9 ps at FF, shift met
     - ``make flat-timing-eco1``
   * - flat timing on the sign-off's own extraction of both levels
     - func +20.8 ps setup at SS, +22.8 ps hold at SS, +10.2 ps at FF, shift met
     - ``make flat-timing-signoff-eco1``
   * - static IR drop, bank, from its M5 pins (estimate)
     - 0.367% VDD (2.57 mV), 0.334% VSS (2.34 mV), limit 0.5%
     - bank sign-off
   * - static IR drop, top, from the bumps to the banks' pins (estimate)
     - 0.705% VDD (4.93 mV), 0.852% VSS (5.97 mV), limit 2.5%
     - ECO sign-off, each bank at its own run's power
   * - power at the workload (estimate)
     - 62.16 mW each bank, 56.5 mW of it in the twelve register files; 255.7 mW the unit
     - bank and ECO sign-off
   * - scan chain lengths
     - 579 (chains 0 to 6 of each bank), 580 (chain 7 of each bank), 586 and 587 (32 to 38), 91 (39)
     - the scan chain trace of ``make handoff``, on the routed netlists that it read; every chain also shifts in simulation on the placed and the routed netlists (``make scan-shift-bank-routed scan-shift-eco1-routed``)

Changes in release 1.2
----------------------

STALL_CYCLES counts back-pressure only: a cycle in which a lane has ``hit_valid`` high and ``hit_ready`` low because its input buffer is full, with CONTROL.ENABLE set and no flush running (interface specification, section "Registers", paragraph "Stall cycles").
Release 1.1 also counted the cycles in which the unit holds ``hit_ready`` low on purpose, while ENABLE is clear, during a flush and after a reset.
The ports, the pins, the register map, every other counter, the pipeline and the latency are as in release 1.1.
The change is a functional ECO of five gates on the routed top of release 1.1; the bank and its views are those of release 1.1.

Open items
----------

- The smallest hold at the top is +11.1 ps at FF at sign-off, on a register path into the AXI4-Lite slave, and +10.2 ps at FF in flat timing on the sign-off's extraction. The L1 fill bus inputs hold by +24.4 ps at SS; the SM should still not deliver any input earlier than its budget's minimum of 0 ps.
- The delivered constraints are written out as plain SDC at SS and FF, since the repository's own files take the port budgets from a procedure of the sign-off.
- Three of the bank's mutants survive, each needing one page bank far fuller than the others; the mutation bars are met.
