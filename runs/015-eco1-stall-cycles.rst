ECO 1: STALL_CYCLES counts back-pressure only
=============================================

Release 1.2 changes one rule of the unit: STALL_CYCLES counts a cycle only when a lane has ``hit_valid`` high and ``hit_ready`` low because its skid buffer is full, with CONTROL.ENABLE set and no flush running (interface specification, section "Registers", paragraph "Stall cycles").
Release 1.1 also counted the cycles in which ``hit_ready`` is held low on purpose, while ENABLE is clear, while a flush runs and after a reset.
The change was made as a functional ECO on the routed top of release 1.1, which ``make`` still builds unchanged; the bank is not touched.

RTL and bench
-------------

``eco/eco1/rtl.patch`` gives each skid buffer a ``full`` output, carries the four lanes' ``hit_full`` from the ingress to the registers, and registers the stall event as ``enable & ~flush_busy & |(hit_valid & ~hit_ready & hit_full)`` in place of ``|(hit_valid & ~hit_ready)``.
The event is registered and counted as before, so the latency of the count and every other counter are unchanged.
``eco/eco1/bench.patch`` changes the reference model and adds directed checks at each edge of the rule.
``make eco1-source`` applies both to a copy of ``rtl/``, ``tb/`` and ``designs/`` under ``build/hsr_top-eco1/src`` (``scripts/eco_source.py``), and the ECO's sign-off configuration ``signoff/hsr_top-eco1.toml`` reads that copy.

Gate-level change
-----------------

Synthesis of the patched RTL (``make synth-eco1``) shows the change in the cone of the stall event register ``u_spine/u_regs/increment[18]`` (``increment[6][0]`` flattened): each lane's product term gains a NOR2 of its two ``filled`` registers' inverted outputs, and the OR of the terms is ANDed with ENABLE, with FLUSH_BUSY inverted and with the reset release.
In the routed top of release 1.1 that cone is two gates, an AO332 and an AO32, which read for each lane ``hit_valid`` and the lane's ``in_ready`` register inverted, and the core's reset release ``core_rst_n`` on three pins.
Every register of the unit gives an inverted output, so each needed term fits one NOR3 without a new inverter, and nothing of the old cone is removed:

=============================  ===============================================  =============================
new cell (NOR3xp33, R)         inputs                                           drives
=============================  ===============================================  =============================
``eco1_stall_lane0`` to ``3``  the lane's ``hit_ready`` (the inverter ahead of  the cone pins that read the
                               the output buffer), ``filled[0]`` and            lane's ``in_ready`` inverted
                               ``filled[1]`` inverted                           (one pin, two for lane 3)
``eco1_stall_qualify``         ``core_rst_n`` inverted, ENABLE inverted,        the three reset release pins
                               FLUSH_BUSY                                       of the AO332
=============================  ===============================================  =============================

A lane's gate gives ``~hit_ready & full``, and the qualifying gate gives ``core_rst_n & enable & ~flush_busy``, so the cone computes the patched RTL's event.
That is 5 cells, and no buffer was needed: every new gate drives one to three pins of a cone gate within 1.3 um of it, and timing after the change kept its margins.
Routed again are the 5 new nets, the 15 nets that the new gates read and the 5 nets whose pins moved to them: 25 nets.

``flow/hsr_top/eco1.tcl`` finds every object by query: the cone by tracing the event register's D pin back through buffers, each cone input by its source register and the number of inverters on the way, and the inputs of the new gates by register name.
It stops on any cone input that it does not expect.
Each new cell takes the place of a run of R fillers exactly as wide as the cell (15 fillers in all), nearest to the pins it drives, so nothing else moves; then the touched nets lose their wires, and incremental global routing and detailed routing route them.
The stage then extracts, reads both modes' constraints again and times SS and FF in both modes; no path needed repair.
The cells stand at x 93.2 to 94.9 um, y 4.9 to 6.8 um, at the south end of the spine, beside the cone.

.. image:: ../doc/pictures/hsr_top_eco1.png
   :alt: The five new cells (green) and the 25 nets routed again (yellow) at the south end of the spine

Equivalence and frozen check
----------------------------

``make equivalence-eco1`` proves the ECO's netlist equal to the patched RTL with the banks as boxes compared at their pins: EQUIVALENT in 3.5 s, 782 outputs and 484 macro pins compared, 0 points open.
The proof starts from both resets with the glitch rule off; from a free start it found no relation between the registers of the two-clock top within 249 s (no answer, exit 2).
``make equivalence-eco1-selftest`` proves release 1.1's netlist against the patched RTL and is refused (NOT-EQUIVALENT, the first difference on ``s_axi_rdata[0]``).
The sign-off's ``equiv`` compares the ECO's netlist with the patched RTL resynthesized, and its ``rtl`` with the patched copy; both pass.

The sign-off's ``frozen`` check compares the ECO's DEF with release 1.1's routed DEF, keeping ports, pins, pin order, outline, the clock tree and the placement of every start cell:

============================  ======  =====
figure                        goal    ECO 1
============================  ======  =====
``cells_added``               5       5
``cells_removed``             0       0
``cells_resized``             0       0
``cells_moved``               0       0
``nets_rerouted``             25      25
============================  ======  =====

The fillers that the new cells replaced are not start cells to the check, so its ``except`` list is empty.

Before and after
----------------

Sign-off figures of the top (bank by its views), from ``signoff run signoff/hsr_top.toml`` and ``signoff run signoff/hsr_top-eco1.toml`` on the dev build, the ECO configuration's being its whole run with ``--record`` at commit 575230b (``signoff-hsr_top-eco1.txt`` beside this file), on layouts that 25b40c5 builds alike; the project's own figures from ``make measure-top``, ``make measure-eco1``, ``make flat-timing`` and ``make flat-timing-eco1`` on the same layouts.

==========================================  ==========================  ==========================
figure                                      release 1.1 top             ECO 1 top
==========================================  ==========================  ==========================
setup, func SS                              +21.5 ps                    +21.5 ps
setup, func FF                              +274.4 ps                   +274.2 ps
hold, func SS                               +24.4 ps                    +24.4 ps
hold, func FF                               +11.2 ps                    +11.1 ps
setup, shift SS                             +4,042.9 ps                 +4,038.4 ps
flat, flow's extraction, func SS            +14.6 / +24.8 ps            +14.6 / +24.7 ps
flat, flow's extraction, func FF            +272.3 / +10.9 ps           +272.1 / +10.9 ps
static IR drop, worst rail                  0.852%                      0.852%
power at the workload                       255.70 mW                   255.71 mW
hold cells of cell area                     6.4%                        6.4%
SLVT share                                  1.9%                        1.9%
cell area (top level's own)                 3,195.3 um2                 3,195.6 um2
router violations                           0                           0
==========================================  ==========================  ==========================

The flat rows give setup and hold.
The new gates add 0.36 um2 of cells and 517 um of wire, most of it the reset release net, which was routed again whole.
The worst shift-mode setup path at SS is the same in both (``scan_en`` into ``u_spine/u_axi/wr_addr[3]``) and lost 4.5 ps of its 4 ns; its wires were not touched, and the cause was not traced further.
The clock tree is the release's; the flow's report of its insertion moved by 0.5 ps at SS with the new extraction.

What was not checked
--------------------

- The ECO stage has no repair step of its own: a finding under the margins stops it, and none came.
- The reset release pins of the cone were all moved to the qualifying gate, which is right here because every product term of the cone carries the reset release; the equivalence proof, not the script, shows it.
