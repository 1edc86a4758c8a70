Zvolen-HSR integration notes
============================

Zvolen-HSR is the hit shader reordering unit of the ray-tracing core, and each streaming multiprocessor (SM) holds one.
It takes up to four hit records per cycle from the intersection units, collects the records that share a shader key and a coherence hint into buckets, and hands every full or timed-out bucket to the shader scheduler as a 32-lane warp descriptor.
It also carries the SM's L1 fill bus across its die, in at the west edge and out at the east edge.

The unit is one hard macro of 187.596 x 281.61 um in ASAP7, timed at the slow corner (SS, 0.63 V, 100 C) for two speed grades on one layout (release 3.2 is not signed off: its flat timing misses at the AXI ready ports, see Figures that follow the layout): 950 MHz (``clk`` 1,052 ps) and 850 MHz (``clk`` 1,176 ps).
The layout was built with the fast grade's constraints; the slow grade is a second timing of the same databases, with more margin.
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
The table was written by ``scripts/pin_table.py`` from the routed top DEF that ``make handoff`` read at a44f51f (the closing runs of releases 1.0 to 2.0 wrote the same table), and the same target writes it again into ``build/handoff/work/hsr_top_pins.rst``.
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
They are estimates, because the register file has a typical Liberty view only.

Power
~~~~~

The register files' clocks are gated (see Register file clock gates), so their power follows their port duties, and we give two figures:

- *Liberty power* is the sum of internal, switching and leakage power as the Liberty views give it.
  The bank's goal is at most 30 mW at the workload.
- *Total power* adds 1.5 mW for each register file, the requirements' count of a macro at full activity, about 18 mW a bank.
  The supply grid's drop is computed with it, and the top counts each bank at it.

The expected figures at the workload are these, derived from the port duties in the specification (Zvolen-HSR specification, Supply grid):

========  =============  ============
level     Liberty power  total power
========  =============  ============
bank      22.0 mW        40.0 mW
unit      95 mW          167 mW
========  =============  ============

They are expected values at 850 MHz. The development runs of release 3.0 gave 21.03 mW and 39.03 mW a bank and 163.70 mW for the unit at 850 MHz, and 23.32 mW, 43.48 mW and 182.40 mW at 950 MHz, where each register file counts at 1.68 mW for the grid (see Figures that follow the layout).
The SM's supply planning can take the total power, and its energy estimate the Liberty power.

Clocks
------

================  =============  ===================================================
clock             period         source
================  =============  ===================================================
``clk``           1,052 ps       the SM's core clock, 950 MHz grade (1,176 ps at 850 MHz)
``axi_clk``       2,104 ps       ``clk`` divided by two in the SM, rising edges aligned (2,352 ps)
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

Register file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank gates both clock pins of its twelve register files, four directory ways and eight page banks, so a port of a register file sees ``clk`` only in the cycles that use it.
The bank's netlist holds 24 ``ICGx8DC_ASAP7_75t_R`` gates for this, 96 in the unit, each inside the wrapper of its register file:

===============================================  ==========================  ===================================
gate instance in ``hsr_bank``                    drives                      enabled by
===============================================  ==========================  ===================================
``u_dir/g_way[N].u_sram/u_rgate/u_cell``         ``rclk`` of way N           the directory read, shared by the
                                                                             four ways
``u_dir/g_way[N].u_sram/u_wgate/u_cell``         ``wclk`` of way N           the write of way N
``u_pages/g_bank[N].u_sram/u_rgate/u_cell``      ``rclk`` of page bank N     the walker's read of page bank N
``u_pages/g_bank[N].u_sram/u_wgate/u_cell``      ``wclk`` of page bank N     the write of page bank N
===============================================  ==========================  ===================================

N runs from 0 to 3 for the ways and from 0 to 7 for the page banks, and the register file beside each pair of gates is ``u_macro`` in the same ``u_sram``.
In the netlist these are escaped names, such as ``\u_dir/g_way[0].u_sram/u_rgate/u_cell``.
Every other clock gate of the unit is ``ICGx1_ASAP7_75t_R``, and the layout allows ICGx8DC for the macro gates alone.
A simulation of the delivered netlists needs a model of ICGx8DC as well as of ICGx1.

- Each gate stands beside its macro as the last stage of that macro's branch of the bank's clock tree, in place of the leaf buffer that drove the pin in release 1.2.
  The tree balances the flops to the gated pins, so the insertion and skew limits are those of every other clock pin.
- The SE pin of every gate is on ``scan_en``, so in shift mode all gates are open and every register file is clocked on each shift edge.
- The enables meet the gates' clock-gating setup and hold checks at SS and FF in both modes.
  These checks stay inside the bank, so the timing models show the SM no new port, arc or check.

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
Each functional budget is a share of its clock's period, so it differs between the grades:

========================================  ==========  ========  ==================  ==================
interface                                 clock       share     950 MHz in / out    850 MHz in / out
========================================  ==========  ========  ==================  ==================
hit records (``hit_*``)                   clk         40%       420.8 / 420.8       470.4 / 470.4
warps (``warp_*``)                        clk         54.5%     573.3 / 573.3       640.9 / 640.9
L1 fill bus (``l1_in_*``, ``l1_out_*``)   clk         50.2/40%  528.1 / 420.8       590.4 / 470.4
AXI4-Lite (``s_axi_*``)                   axi_clk     45.1%     948.9 / 948.9       1,060.8 / 1,060.8
``rst_n``                                 clk         50.2%     528.1               590.4
``axi_rst_n``                             axi_clk     45.1%     948.9               1,060.8
scan, functional mode                     clk         40%       420.8 / 420.8       470.4 / 470.4
scan, shift mode                          both        absolute  4,000 / 4,000       4,000 / 4,000
========================================  ==========  ========  ==================  ==================

The requirements set the first four rows' shares.
The AXI readies (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) are launched on the falling edge of ``axi_clk``, so that each is low at the first ``axi_clk`` edge after a ``clk`` edge that samples ``rst_n`` low, and they have the AXI budget like the other AXI outputs: a ready is valid at the pin that long before each rising edge of ``axi_clk`` and changes only after a falling edge.
The timing models carry their arcs from the falling edge of the ``axi_clk`` pin.
The top's functional constraints (mode ``func``) hold every row but the last, which the shift constraints hold; chain 39, on ``axi_clk``, has 45.1% of ``axi_clk`` in the functional mode.
In the functional mode the setup of paths from ``scan_in`` is not timed, since a scan input reaches only the SI pin of a chain's first scan flop, which ``scan_en`` held at 0 never selects; their hold is timed.
In the shift mode the functional ports keep release 2.2's budgets at both grades (470, 640, 590 / 470, 1,060 ps).
The hand-off's functional SDC of each grade, in ``950/`` and ``850/``, carries that grade's numbers.
The timing models give the same boundary as setup and hold checks and clock-to-output arcs against the clock pins, and serve both grades.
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

Every bank port is registered on both sides of the boundary, so each bank port gets half the period outside the bank and half inside it: 526 ps at 950 MHz and 588 ps at 850 MHz.
The bank's constraints give the outside half as the external delay of each port, which is what the spine's side of the boundary must meet.
For a bank input, the spine's register, its clock-to-output and the wire to the bank's pin must fit in the spine side.
For a bank output, the wire from the bank's pin and the setup of the spine's register must fit in it.
The sign-off of the bank holds the same budgets, and in shift mode the scan ports get 4,000 ps of the 10 ns period and the other ports 588 ps.

The table was written by ``scripts/port_groups.py`` from the bank's constraints of both modes at 950 MHz, the bank's sign-off configuration and the bank's routed DEF, and ``make handoff`` writes it again for each grade into ``build/handoff/work/hsr_bank_budgets_950.rst`` and ``_850.rst``.
The groups are those of the bank's functional constraints.

================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================
group                             bank ports                                            at the bank  bits  spine side (ps)  bank side (ps)  shift (ps)  sign-off func / shift (ps)
================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================
append requests                   req_count req_hint req_key req_set req_tid req_valid  input        98    526              526             588         526 / 588
append requests                   req_credit                                            output       1     526              526             588         526 / 588
warps                             wrp_ready                                             input        1     526              526             588         526 / 588
warps                             wrp_count wrp_key wrp_tid wrp_valid                   output       423   526              526             588         526 / 588
configuration, events and status  cfg_flush cfg_tick cfg_timeout_en cfg_timeout_limit   input        11    526              526             588         526 / 588
configuration, events and status  evt_evict evt_full evt_timeout sts_idle               output       4     526              526             588         526 / 588
reset                             rst_n                                                 input        1     526              526             588         526 / 588
scan ports                        scan_en scan_in                                       input        9     526              526             4000        526 / 4000
scan ports                        scan_out                                              output       8     526              526             4000        526 / 4000
================================  ====================================================  ===========  ====  ===============  ==============  ==========  ==========================

The bank side is the period less the spine side, before the 35 ps setup uncertainty; at 850 MHz both sides are 588 ps.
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

The spare flops of both levels (see Spare cells) are on no chain.
``scan_en`` high shifts every chain by one bit on each rising edge of its clock.
It also holds every clock gate open, so every chain shifts whatever the functional enables hold.
In shift mode both clocks run at 10 ns (100 MHz) with their rising edges aligned, and ``scan_en``, ``scan_in`` and ``scan_out`` are timed with the 4,000 ps budget of the port table.
Shift and functional operation are the only modes timed, so ``scan_en`` must be 0 throughout functional operation and must change only while the clocks run at the shift rate.
The functional ports keep their own budgets in shift mode.

The scan flop has only an inverted output, so a chain with an odd count of flops gives out the complement of its input pattern, and one with an even count the pattern itself.
The trace of the scan shift check gives each chain's length and polarity on the routed netlists, and ``make handoff`` writes it into ``build/handoff/work/scan_chains.txt``.
The lengths are in the table of figures below.

Spare cells
-----------

Both levels carry groups of spare cells for a later metal-only fix.
A group is 15 abutted cells in one row, named ``spare_rROW_cCOLUMN_KIND_N``, with its own tie cells and two tie nets, ``spare_rROW_cCOLUMN_low`` and ``spare_rROW_cCOLUMN_high``.
Every input of a group's cells is on one of its own tie nets and every output is open, so a free spare switches nothing and draws only leakage.
The cells are fixed in place, and all but the flop are don't-touch.

=======  ============================================  ============================
kind     cell                                          inputs on
=======  ============================================  ============================
tielo    ``TIELOx1_ASAP7_75t_R``                       drives ``_low``
tiehi    ``TIEHIx1_ASAP7_75t_R``                       drives ``_high``
nand2    ``NAND2x1_ASAP7_75t_R``                       ``_high``
nor2     ``NOR2x1_ASAP7_75t_R``                        ``_low``
and2     ``AND2x2_ASAP7_75t_R``                        ``_high``
or2      ``OR2x2_ASAP7_75t_R``                         ``_low``
inv (2)  ``INVx2_ASAP7_75t_R``                         ``_low``
buf (2)  ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``  ``_low``
aoi22    ``AOI22x1_ASAP7_75t_R``                       ``_low``
oai22    ``OAI22x1_ASAP7_75t_R``                       ``_low``
xor2     ``XOR2x1_ASAP7_75t_R``                        ``_low``
nand4    ``NAND4xp75_ASAP7_75t_R``                     ``_high``
flop     ``SDFHx1_ASAP7_75t_R``                        ``_low`` (CLK, D, SI and SE)
=======  ============================================  ============================

The groups stand on a regular grid at each level.

=======  ======  ==========================================================================
level    groups  grid
=======  ======  ==========================================================================
bank     18      six rows 25 um apart, one column in the spine-side band (x 0 to 13.0 um)
                 and two columns 25 um apart in the second band (x 31.9 to 69.3 um)
top      32      two columns 15 um apart up the spine (x 78.8 to 108.8 um), 12 rows
                 25 um apart, and 8 groups 25 um apart along the channel row at y 141.5 um
=======  ======  ==========================================================================

The middle macro column of the bank has no rows, so it has no spares.
The bank's spares serve a fix inside the bank, which is a change of the bank's own layout and so of all four instances.

Spare lists
~~~~~~~~~~~

``make handoff`` writes a list of each level's spares from its routed layout, ``hsr_top/hsr_top_spares.csv`` and ``hsr_bank/hsr_bank_spares.csv``, with one line a cell.

===============  =========================================================
column           content
===============  =========================================================
``instance``     the cell's name
``cell``         its master
``x_um, y_um``   its lower left corner, in um from the level's origin
``orientation``  as DEF names it (``N`` or ``FS``)
``group``        ``spare_rROW_cCOLUMN``
``state``        ``free`` or ``used``
===============  =========================================================

A cell is used once any of its inputs has left its group's tie nets or any output reaches a pin.
A tie cell is used once its net reaches a pin outside its group.

Metal fixes
~~~~~~~~~~~

A fix takes the free spares nearest the logic that it changes, from the places in the list.
The chosen cells' inputs come off the tie nets onto the signal nets, and their outputs are wired into the logic.
An input that the new function does not need stays on its tie, so a NAND2 with one input left on ``_high`` is an inverter.
The tie cells and every other cell's tie connections stay.
Only the nets that the fix touches are routed again, and no cell moves.

A spare flop's CLK must come off ``_low`` onto a leaf of the clock tree near its group, and its timing must then be checked at that leaf's arrival.
Its SI and SE stay on ``_low``, because the spares are on no scan chain, so a used spare flop is a functional register outside every chain and has no reset.
A free spare flop's output stays unknown in simulation, which is expected, since it drives nothing.

After a fix the project's checks report the used spares as used.
They refuse a spare whose inputs were moved while its outputs stay open, an input left open or on another group's tie, and a spare on a scan chain.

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
     - ``hsr_top/950/hsr_top_func_SS.sdc``, ``_FF``; ``hsr_top/850/`` the same; ``hsr_top/hsr_top_shift_SS.sdc``, ``_FF``
     - the functional mode at each grade, the shift mode for both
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
     - ``hsr_bank/950/hsr_bank_func_SS.sdc``, ``_FF``; ``hsr_bank/850/`` the same; ``hsr_bank/hsr_bank_shift_SS.sdc``, ``_FF``
     - the functional mode at each grade, the shift mode for both
   * - spare lists
     - ``hsr_top/hsr_top_spares.csv``, ``hsr_bank/hsr_bank_spares.csv``
     - every spare cell of each level, with its place and state (see Spare cells)

The bank's views come from its own routed database, and the top's from the routed top.
The timing models and Liberty views were written at the fast grade's period and serve both grades: written again at the slow grade's, the bank's SS view and the top's SS functional model are the same files, which ``make handoff`` checks.
The delivered parasitics are the fast grade's sign-off runs' extraction, which is the slow grade's too (one layout).
The unit's timing models were each written in a session with only that corner's libraries loaded, on the sign-off's extraction of the top, from the mode's constraints without their driving cell.
The banks inside them are timed by the bank's own models of the same mode, which hold the bank's extracted wires.

Parasitics
~~~~~~~~~~

Each level is delivered with the sign-off's own extraction, the one on which its timing was signed off.
The sign-off extracts a level with the kit's one rule set and writes a file for each corner, so the three files of a level hold the same extraction.
The flow's own extraction, on which the ECO stages judge and save each routed level, is not delivered.
From release 3.4 it is made by the sign-off's extraction engine with the same rules and via resistances, on the stage's DEF, so it reads the layout as the sign-off does; until release 3.3 the layout tool's own extraction read the long clock leaves up to 14% lighter and most other nets 6 to 12% heavier, and flat timing on it passed paths by up to 13 ps that missed on the sign-off's.
Flat timing of both routed netlists on each extraction (``make flat-timing`` and ``make flat-timing-signoff`` in the closing runs of release 3.4, 950 MHz):

=====  ======  =====  ===========  ===============  ==========
mode   corner  check  flow (ps)    sign-off (ps)    flow less
                                                    sign-off
=====  ======  =====  ===========  ===============  ==========
func   SS      setup  +17.1        +17.1            0.0
func   SS      hold   +23.1        +23.1            0.0
func   FF      setup  +45.6        +45.6            0.0
func   FF      hold   +5.7         +5.7             0.0
shift  SS      setup  +146.4       +146.4           0.0
shift  SS      hold   +23.1        +23.1            0.0
shift  FF      setup  +517.7       +517.7           0.0
shift  FF      hold   +5.7         +5.7             0.0
=====  ======  =====  ===========  ===============  ==========

TT is not timed flat.
The manifest of ``make handoff`` gives the same table for the layouts that it delivers.

Scan timing
~~~~~~~~~~~

The functional constraints hold ``scan_en`` at 0, so the functional models carry no check on ``scan_en`` and do not time the chains.
To time the scan ports, the SM loads the shift models of each corner in place of the functional ones, with both clocks at the 10 ns shift period and the shift budgets of the port table.
The shift models hold a setup and hold check on ``scan_en`` and on each ``scan_in`` bit, and a clock-to-output arc to each ``scan_out`` bit.
The functional ports keep their arcs in the shift models, so the same run also times them at the shift rate.
Release 2.0's shift models give these figures:

===========================  ================================  ================================
model                        ``clk`` to ``scan_out[0]`` (ps)   setup on ``scan_en`` (ps)
                             SS / TT / FF                      SS / TT / FF
===========================  ================================  ================================
``hsr_top_shift_*.lib``      900.3 / 631.9 / 480.3             2,443.3 / 1,599.4 / 1,142.7
``hsr_bank_shift_*.lib``     436.6 / 300.7 / 224.4             1,543.2 / 1,007.1 / 714.9
===========================  ================================  ================================

The register file in the banks has a typical Liberty view only, which stands in at every corner with twice the cells' derate.
Every timing view at SS and FF, and every power and IR drop figure of either level, rests on it and is an estimate.
The TT views and the layout views do not depend on it.

``make handoff`` reads each abstract back against its routed database and each set of models back at all three corners, and times one arc from ``clk`` through an instance of the unit.
``make handoff`` reads the shift models back too, and requires a clock-to-output delay that falls from SS to TT to FF and a setup check on ``scan_en`` at every corner.
``make handoff-selftest`` shows that the checks refuse an abstract with an obstruction on M8 and a pin left out, a set of models whose FF file holds the SS model, functional models under the shift models' names, a differing copy of the bank's views and a sign-off report of another layout.

Figures that follow the layout
------------------------------

Each row names the run that gave its figure, in the closing runs of release 3.4 (run record "Closing sign-off of release 3.4").
Where the grades differ the row gives both; clock, cell and layout figures belong to the one layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 950 MHz
     - 850 MHz
     - from
   * - insertion delay, any flop or macro clock pin (limit 595 ps)
     - 579.9 ps SS, 342.7 ps FF
     - the same layout
     - ``make measure-top`` (both grades)
   * - skew across the unit, each clock (limit 100 ps)
     - ``clk`` 69.7 ps SS, 55.3 ps FF; ``axi_clk`` 90.2 ps SS, 59.9 ps FF (the ready flops' lead)
     - the same
     - ``make measure-top``
   * - H-tree taps matched within (limit 20 ps)
     - 0.8 ps SS, 0.7 ps FF
     - the same
     - ``make measure-top``
   * - top setup and hold, banks by their views
     - +49.6 ps setup at SS, +5.7 ps hold at FF
     - +74.6 ps setup at SS, hold as at 950 MHz
     - top sign-offs
   * - bank setup and hold
     - +57.8 ps setup at SS, +9.5 ps hold at FF
     - +120.6 ps setup at SS, hold as at 950 MHz
     - bank sign-offs
   * - flat timing on the sign-off's own extraction, and on the flow's
     - func +17.1 ps setup at SS at the three AXI ready ports, +23.1 ps hold at SS, +5.7 ps hold at FF
     - func +29.2 ps setup at SS, hold as at 950 MHz
     - ``make flat-timing-signoff``, ``make flat-timing``
   * - the ready flops' clock ahead of the other ``axi_clk`` registers' mean, SS (5% of the ``axi_clk`` period)
     - 62.0 ps (105.2 ps allowed)
     - the same (117.6 ps allowed)
     - the top sign-offs' ``clocks`` check
   * - static IR drop, bank, from its M5 pins (estimate, limit 0.5%)
     - 0.447%
     - 0.401%
     - bank sign-offs
   * - static IR drop, top, from the bumps to the banks' pins (estimate, limit 2.5%)
     - 0.817%
     - 0.732%
     - top sign-offs, each bank at its own grade's total power
   * - power at the workload (estimate)
     - each bank 23.32 mW Liberty power and 43.48 mW total; the unit 181.93 mW total
     - each bank 21.03 mW and 39.03 mW; the unit 163.28 mW
     - bank and top sign-offs
   * - hold buffers, SLVT share
     - bank 3.8% and 2.7%, top level 6.6% and 3.6%
     - the same layout
     - ``make measure-bank measure-top``
   * - scan chain lengths
     - 579 (chains 0 to 6 of each bank), 580 (chain 7 of each bank), 587 (32 to 38), 94 (39, opened by the three falling-edge ready flops)
     - the same
     - the scan chain trace of ``make handoff``; every chain also shifts in simulation on the placed and the routed netlists

Eight-way derivative
--------------------

Release 3.1 delivers a second part beside the released unit: the same design with eight directory ways a bank (16 register files a bank, 64 in the unit), for the SM's larger part, signed off at 850 MHz alone.
Its function, ports, pin order and edges, clocks, modes, register map and cycle behaviour are the released unit's, and throughput stays four records a cycle, so it drops into the same SM interface; only the outline grows.

- Outline 228.42 x 342.63 um (banks of 99.198 x 168.21 um, the same 30.024 um spine and 6.21 um channel), against 187.596 x 281.61 um.
  The pins keep their edges and order along the longer edges: hit records, AXI4-Lite, clocks and scan at the south edge within the spine, warps at the north edge within the spine, the L1 bus west to east over the north banks, registered exactly twice across the die.
- The supply pins are the M9 straps over the whole die, as in the released unit, and the bump sites keep their 40 um pitch; the M6 landing rows are 5.13 um apart inside the unit.
- The port budgets are the released unit's shares of the 850 MHz period, and the shift budgets are the same.
- Its views are built apart by ``make PRODUCT=w8 handoff`` into ``build/handoff-w8/``, and its manifest names the way count.
  Module and instance names are the released ones (``hsr_top``, ``hsr_bank``, ``u_bank_nw`` to ``u_bank_se``), so the two parts' views must be kept in their own libraries.

The derivative's figures, from the closing runs of release 3.4 (run record "Closing sign-off of release 3.4"):

======================================================  ============================================
figure                                                  derivative, 850 MHz
======================================================  ============================================
insertion delay, any flop or macro clock pin (595 ps)   570.0 ps SS, 364.5 ps FF
skew, ``clk`` (100 ps), taps matched (20 ps)            90.1 ps SS, 76.9 ps FF; 5.9 ps SS, 5.6 ps FF
top setup and hold, banks by their views                +25.4 ps SS, +6.1 ps FF
bank setup and hold                                     +42.4 ps SS, +9.3 ps FF
flat timing on the sign-off's extraction, func          setup +33.2 ps SS (ready ports), hold +17.5 ps
                                                        SS, +6.2 ps FF; the same on the flow's
power at the workload (estimate)                        each bank 31.58 mW Liberty, 55.58 mW total;
                                                        the unit 229.33 mW total
static IR drop, top (2.5%)                              0.852%
static IR drop, bank (0.5%)                             0.885% VDD, 0.663% VSS: open
scan chains                                             eight a bank of 869 and 870 flops, at the
                                                        released ports
======================================================  ============================================

The derivative is not signed off: its bank's static IR drop stands over its limit (see Open items).

Changes in release 3.4
----------------------

The flow judges each routed level on an extraction made by the sign-off's engine (see Parasitics), and both products' top levels and the derivative's bank are new layouts; the released bank's layout, the pins, outlines, supply grids, constraints and register map are as in release 3.3.
The ready flops' clock comes 62.0 ps ahead of the other ``axi_clk`` registers' mean at SS (33.6 ps in release 3.3), and flat timing on the sign-off's extraction passes at both grades and in the derivative.

Changes in release 3.3
----------------------

The AXI readies are launched on the falling edge of ``axi_clk`` and keep the AXI budget counted from ``axi_clk``, like the other AXI outputs (see the budgets above); the top's timing models carry their arcs from that edge.
Both top levels are new layouts; the banks, pins, outlines, supply grids and register map are as in release 3.2.
Release 3.3's flat timing on the sign-off's extraction missed at the ready ports at 950 MHz and at one L1 output in the derivative; release 3.4 closes it.

Changes in release 3.2
----------------------

The AXI readies fell on the first ``clk`` edge of a core reset in either ``axi_clk`` phase, so they were launched by ``clk`` flops, with their budget counted from ``clk``.
Both top levels are new layouts; the banks, pins, outlines, supply grids and register map are as in release 3.1.

Changes in release 3.0
----------------------

The unit is signed off at a second speed grade, 950 MHz, on the same layout as the 850 MHz grade.
Its port budgets are shares of the period (see Port budgets), so at 950 MHz every functional budget is 10.5% shorter; the SM's timing of each grade uses that grade's SDC.
ECO 2's rule is in the RTL: timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0, as in release 2.1's delivered top.
The outline, the pins, the bank places, the supply grid and the H-tree are those of release 2.2; the function, the register map, the counters, the pipeline and the latency are unchanged.
Both levels were implemented again: the bank's scan flops and the spine's receive registers are LVT, and the bank's placement keeps the mouths of its middle column's channels at half density.
Inside each bank the middle macro column stands 0.096 um further east and the bank's own pins along its west edge were placed again, which the unit's boundary does not show.

Changes in release 2.1
----------------------

Both levels carry spare cell groups (see Spare cells), 18 a bank and 32 at the top, and were implemented again with release 2.0's outline, pins, macro places, supply grid and H-tree.
The delivered top is ECO 2's: from it, timeouts act only while CONTROL.TIMEOUT_EN is 1 and TIMEOUT.LIMIT is not 0 (interface specification, section "Registers").
The ECO used five spares in the spine's south band and changed the masks V1 to M5 only, so M6 to M9 and V5 to V8 are those of release 2.1's routed top.
The ports, the pins, the register map, the counters, the pipeline and the latency are as in release 2.0.
The top's clock stage gives the south pair's leaf one delay cell and drops release 2.0's extra balance cell, so the timing figures above changed with it.

Changes in release 2.0
----------------------

The register files' clocks are gated, 24 ``ICGx8DC_ASAP7_75t_R`` gates a bank (see Register file clock gates), to cut the clock pin energy that release 1.2's free-running macro clocks spent on idle edges.
The function, the ports, the pins, the register map and the latency are as in release 1.2.
ECO 1's STALL_CYCLES rule now stands in the RTL, so the top is built without an ECO stage.
The bank is implemented again from RTL with release 1.2's outline, pins, macro places and supply grid, and the top again on the new bank's views with the same floorplan, grid and H-tree.

Changes in release 1.2
----------------------

STALL_CYCLES counts back-pressure only: a cycle in which a lane has ``hit_valid`` high and ``hit_ready`` low because its input buffer is full, with CONTROL.ENABLE set and no flush running (interface specification, section "Registers", paragraph "Stall cycles").
Release 1.1 also counted the cycles in which the unit holds ``hit_ready`` low on purpose, while ENABLE is clear, during a flush and after a reset.
The ports, the pins, the register map, every other counter, the pipeline and the latency are as in release 1.1.
The change is a functional ECO of five gates on the routed top of release 1.1; the bank and its views are those of release 1.1.

Open items
----------

- The eight-way derivative's bank misses its static IR drop, 0.885% on VDD at the first directory column's register files against 0.5%, so neither derivative configuration is signed off; its views are delivered for floorplanning and timing only.
- The fast grade's margins are thin: in flat timing of release 3.4 on the sign-off's extraction (the flow's reads the same) setup is +17.1 ps at SS, at the three AXI ready ports, and hold is +5.7 ps at FF; no path misses. The SM should deliver no input later than its budget of the grade nor earlier than its minimum of 0 ps.
- The insertion delay is 579.9 ps at SS against the 595 ps limit.
- The delivered constraints are written out as plain SDC at SS and FF, for each grade, since the repository's own files take the port budgets from a procedure of the sign-off.
- Four of the bank's mutants survive, all in the free-page pool. Two are hidden by the page bank balance that the specification derives and the bench's pool checker asserts; the other two (``beaten_by[3][2]`` stuck at 0, and bank 1's free bit 61 inverted) are neither killed nor proved unreachable. The mutation bars are met.
