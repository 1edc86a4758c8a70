Cause classes at 1.052 ns and the attempts that closed them
==========================================================

Release 3.0 closes one layout at 950 MHz (``clk`` 1.052 ns, ``axi_clk`` 2.104 ns) and signs it off at 850 MHz as well.
This record gives the first timing of release 2.2's RTL with ECO 2 at 1.052 ns, the failing endpoints grouped by cause before anything changed, and each attempt that decided something, with the worst paths before and after.
Every figure is at SS (0.63 V, 100 C) with 5% derates, 10% on the register file's typical-only view (so every figure is an estimate) and 35 ps of setup uncertainty, in the functional mode, unless stated.

The classes come from ``scripts/timing_classes.tcl`` (one level, its database timed with the clock tree propagated on the global router's wires, before the route stage's repair) and ``scripts/flat_classes.tcl`` (both routed levels flat, as ``make flat-timing`` reads them), grouped by ``scripts/timing_classes.py``.
A class is a launching unit and a capturing unit; for its worst path the grouping gives the slack, the launching register's clock-to-output, the cells and buffers on the data path, the data delay and its part in wires, the launch and capture clock latencies with their derates, and the common path credit.

First timing
------------

Release 2.2's routed layouts at 1.052 ns
  Both routed levels of release 2.2 (clean build of 2bb2f6e) timed flat at 1.052 ns on the flow's extraction, with the new functional SDC: SS setup -91.7 ps with 1,016 endpoints failing (TNS -19,993 ps); FF hold +7.5 ps, as at 850 MHz.
  The thirteen classes (the four banks' units joined):

  ==========================================  =========  ========  =====================================================================
  class (launching -> capturing)              endpoints  worst     worst path
  ==========================================  =========  ========  =====================================================================
  u_spine/u_ingress -> u_spine/u_ingress      16         -91.7     skid ``read_pointer`` to ``req_tid``: 12 cells + 16 buffers, 972 ps
  bank/u_ages -> bank/u_ages                  20         -65.9     ``scan_set_q`` to ``drain_way``: 17 cells + 5 buffers, 879 ps
  bank/u_walker -> u_spine/u_egress           1          -60.6     ``wrp_count`` to the south receive register: 1 cell + 23 buffers
  bank/u_pipe -> bank/u_pipe                  552        -60.2     ``p1_high_q`` to ``update``: 15 cells + 7 buffers, 910 ps
  bank/u_walker -> bank/u_pages               32         -58.8     ``queued_q`` to a page bank's read gate ENA: 7 cells + 4 buffers
  port -> bank/u_walker                       5          -52.6     ``scan_in[24]`` to a walker slot's SI: 10 buffers after 421 ps
  u_spine/u_egress -> u_spine/u_egress        6          -38.2     receive ``held`` to ``warp_mask``: 4 cells + 19 buffers
  port -> u_spine/u_egress                    2          -28.6     ``warp_ready`` to the receive register
  bank/u_pipe -> bank/u_pool                  364        -27.1     ``p1_near_q`` to a page count: 18 cells + 3 buffers
  port -> u_spine/u_ingress                   2          -25.1     ``hit_valid`` to a skid entry
  bank/u_ages -> bank/u_pipe                  4          -15.7     ``drain_valid`` to ``p1_far_q``
  bank/u_pool -> bank/u_pool                  8          -10.6     a page vector bit to another
  bank/u_walker -> bank/u_walker              4          -3.3      ``pend_page_q`` to a walker slot
  ==========================================  =========  ========  =====================================================================

  Launch and capture latencies were 486 to 528 ps and 397 to 453 ps with their derates, and the common path credit 20 to 70 ps, so about 50 ps of each path went to the clock's on-chip variation.

Release 2.2's flow at 1.052 ns
  The bank built from release 2.2's RTL with ECO 2 by release 2.2's flow at 1.052 ns placed with +56.1 ps (after the placement's repair), and its clock tree stage reported +34.6 ps on the placement's estimate.
  On the global router's wires, before the route stage's repair, it stood at -121.7 ps with 621 endpoints failing (TNS -13,584 ps), in eight classes:

  ==========================================  =========  ========  =====================================================================
  class                                       endpoints  worst     worst path
  ==========================================  =========  ========  =====================================================================
  u_ages -> u_pipe                            11         -121.7    ``drain_valid`` to ``p1_far_q``: 85 ps clock-to-output, a BUFx3
                                                                   of 99 ps on its output, 5 cells + 6 buffers; launch 369 ps,
                                                                   capture 279 ps
  u_pipe -> u_dir                             2          -97.8     ``p1_valid_q`` to a directory way's read gate ENA
  u_pipe -> u_pipe                            161        -86.4     ``p1_near_q`` to ``page_write_index``: 14 cells + 5 buffers
  u_walker -> u_pages                         7          -82.9     ``pend_number_q`` to a page bank's read gate ENA
  u_pipe -> u_pool                            423        -49.3     ``p1_near_q`` to a page count: 19 cells + 3 buffers
  u_ages -> u_ages                            5          -42.4     ``scan_set_q`` to ``drain_way``: 15 cells + 8 buffers
  u_pipe -> u_ages                            3          -40.1     ``p1_valid_q`` to ``drain_set``
  u_walker -> u_walker                        9          -37.7     ``pend_number_q`` to a walker slot
  ==========================================  =========  ========  =====================================================================

  The route stage's repair took it to -5.7 ps with 935 buffers and 9,010 resized cells, after which the global router warned that 21% of the die asked for more than detailed routing could fill, up to 137% at (11.4, 16.0) um in the west band, and the detailed router left 357 violations there (stage failed).
  The top level, built on that bank's clock tree views, placed with +61.9 ps in the spine, +176.2 ps into the banks and +97.7 ps out of them, and stood at -0.5 ps on the global router's wires with two endpoints failing: ``hit_valid[3]`` to a skid entry, and a skid read pointer to ``credit[2]``.

Causes
  - Clock-to-output and setup of the RVT scan flops: 82 to 152 ps of clock-to-output on every class's worst path, about a sixth of the period with the setup.
  - Logic depth in the bank's P1 lookup (``u_pipe`` and its fan-out into ``u_pool``), the drain choice (``u_ages``) and the walker: 14 to 19 cells and 850 to 930 ps of data.
  - Clock: 40 to 100 ps between launch and capture latency on the bank's worst paths, on the bank's own tree; the register files' gates (ENA of ``u_rgate``) are checked at the gate's clock pin, one gate delay ahead of the flops.
  - Wire: the bank-to-spine warp bits (23 buffers) and the spine's lane fan-out (16 buffers), on the paths across the levels.
  - The scan inputs: a path from ``scan_in`` into a chain's first SI pin, which the functional mode never uses.
  - Routing: the repair on global routes filled the west band and the channel mouths of the bank.

Attempts
--------

Each attempt was judged at global route or on the routed level, in the order of the plan: restructuring first, then placement, threshold and sizing.

No restructuring
  The two deepest classes, the P1 lookup (``p1_high_q``, ``p1_low_q`` and ``p1_near_q`` to ``page_write_*`` and the pool counts) and the drain choice, read live state (ages, valid bits, the bypass of P2's write) that changes on the edge before the read, so a choice precomputed from registered state would have to bypass those changes too; and the skid read pointer's fan-out at the spine met once the flow repaired it at 1.052 ns (the top stood at -0.5 ps on global routes before repair).
  No RTL was changed: the RTL is release 2.2's with ECO 2's patch applied, byte for byte (``diff -r`` of ``rtl/`` against release 2.2's ``rtl/`` patched with ``eco/eco2/rtl.patch`` at 2bb2f6e is empty), so no equivalence proof between the two RTLs was needed.

1. LVT scan flops (taken, for the bank)
   The scan twins map every plain flop to its LVT scan flop. On the same placement, swapping the flops alone took the bank on global routes from -121.7 ps and 621 endpoints (TNS -13,584 ps) to -85.7 ps and 167 endpoints (-2,675 ps); SLVT flops gave -68.3 ps and 94. Built so, the bank stood at -66.8 ps and 254 endpoints before the route stage's repair and routed with +40.4 ps at SS and +6.9 ps of hold at FF.
   With every spine flop at LVT too, the top routed with +39.4 ps on the bank's views and +39.4 ps flat at 950 MHz, but its hold buffers took 12.3% of its cell area (5,132 cells, limit 10%): each short hop of the spine's chains took a hold buffer. The spine therefore stays RVT (attempt 4).

2. LVT clock buffers in the bank (not taken)
   Building the bank's tree from LVT buffers shortened its SS insertion from 264.4 to 224.3 ps mean (hold cells 2.3% to 2.0%), but on global routes the same placement stood at -77.8 ps with 662 endpoints against -79.1 ps and 594 with RVT buffers, since the common path credit is only 7 to 15 ps inside the bank either way. Its route stage then stopped at -77.8 ps after the repair's incremental global route. Not taken; the tree stays RVT at both levels.

3. Channel mouths (taken)
   With LVT flops and the final constraints, the bank's detailed router ended its first call with 3 violations after 15 minutes and kept 4 to 16 through three rounds of rerouting their nets, all at the east mouth of the middle column's top channel (about 32, 109 um), where the global router found vertical capacity of 2 to 3 tracks a gcell. Holding the cells beside each channel's east mouth to half density during global placement, the route closed with no violation in 78 s, and the routed bank met +46.9 ps at SS and +8.9 ps of hold at FF.

4. The spine's flops (taken)
   With RVT spine flops the routed top met +10.6 ps on the bank's views, but 24 nets of the egress's receive registers (``held_tid`` QN of RVT SDFHx1, which the flow does not resize) stayed over the 320 ps slew limit, and the ECO stage's repair by 1,644 buffers broke the route (23,195 violations, extraction refused). The receive registers' 1,800 flops are LVT, the rest RVT: the routed top met +11.3 ps at SS and +14.7 ps of hold at FF on the bank's views, with no slew fault and hold cells 5.7% (4.0% after the tree).

The scan inputs
  Both functional SDCs leave the setup of paths from ``scan_in`` untimed (design review R-39). At the top's placement the paths into the banks went from +176.2 ps to +327.2 ps, the worst now a functional one.

The bank's clock pin
  The floorplan puts the bank's clock pin at its placement's clock-load centroid, 2 um north of release 2.2's; it is held at release 2.2's place so that the H-tree's taps keep theirs.

Result on the development build
  Bank routed: +46.9 ps SS setup, +8.9 ps FF hold (flow's extraction). Top routed: +11.3 ps, +14.7 ps. Flat on the flow's extraction: 950 MHz +4.2 ps setup at SS, hold +26.1 ps at SS and +8.9 ps at FF; 850 MHz +78.6 ps setup. Flat on the sign-off's extraction at 950 MHz: +11.5 ps setup, +25.6 ps and +9.5 ps hold. The sign-off: ``hsr_bank-950`` PASS (+57.8 ps, +9.5 ps), ``hsr_bank`` PASS (+120.6 ps), ``hsr_top`` PASS, ``hsr_top-950`` all but ``crossings`` (+15.4 ps, +13.8 ps), which the top's crossing entry for the scan inputs then passed. The closing runs are in the run record "Closing sign-off and release 3.0".
  The top's outline, pins and bank places are release 2.2's (compared in the routed DEFs). Inside the bank the floorplan placed the middle macro column 0.096 um further east (14.208 against 14.112 um) and 266 of its 559 pins again along the west edge, since it derives both from the synthesized netlist.
