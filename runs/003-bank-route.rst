Bank clock tree and routing: the middle macro column
=====================================================

We took the placed bank of run 002 (setup +61.5 ps at SS, ideal clocks) through the clock tree, repair at SS and FF, and global routing.
The tree and repair close at both corners.
Global routing does not close, and detailed routing could not start on the layout as floorplanned, so there is no final DEF, GDS or routed view yet.

Clock tree
----------

One tree from the ``clk`` pin at (30.1, 64.1) um reaches the 4,633 flops, the 96 clock gates and both clock pins of the twelve register files.
It has 762 buffers on nine levels and is priced as M5 wire.
The register files sit inside the flops' spread at both corners, so no macro is clocked early.

======  ==================  ======  ======  ====================
corner  flops               mean    skew    register files
======  ==================  ======  ======  ====================
SS      304.4 to 326.2 ps   316.7   21.8    306.6 to 322.7 ps
FF      161.5 to 183.1 ps   171.5   21.6    167.0 to 181.3 ps
======  ==================  ======  ======  ====================

Latency is taken midway between early and late arrival, as sign-off does.

Hold repair
-----------

With the tree in place hold failed at 1,231 endpoints.
The worst are the input ports, whose minimum delay of 0 counts from the mean arrival while the capturing flop sees the late, derated tree, and the register files' write pins, which need 50 ps of hold:

.. code-block:: none

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_walker/wrp_key[3]$_DFF_P_
   Corner: slow
                         340.1   data required time
                        -296.7   data arrival time
                         -43.4   slack (VIOLATED)

   Endpoint: u_dir/g_way[0].u_sram/u_macro
   Corner: fast
           183.7 ^ u_dir/g_way[0].u_sram/u_macro/wclk (fakeregfile_64x64)
     50.0  233.7   library hold time
                   -23.2   slack (VIOLATED)

Buffers alone took 1,731 cells.
We free the delay cells (HB1 to HB4, barred with the other fractional sizes) for hold repair only, with a hold margin of 10 ps.

=======================  ===========  ===========  ==========  ==========  ===========  ===========
repair after the tree    SS setup     SS hold      FF setup    FF hold     hold cells   share
=======================  ===========  ===========  ==========  ==========  ===========  ===========
before repair            +11.2 ps     -44.5 ps     +355.1 ps   -31.4 ps
buffers                  +35.1 ps     +33.1 ps     +355.2 ps   +10.0 ps    1,731        3.4%
delay cells              +53.5 ps     +30.5 ps     +355.1 ps   +10.0 ps    1,244        2.0%
=======================  ===========  ===========  ==========  ==========  ===========  ===========

The bank then holds 29,071 cells and 4,011.7 um2 of cell area, 54.4% of the core outside the macros.

Global route
------------

The router stops on overflow:

.. code-block:: none

   [WARNING GRT-1285] 888 nets must cross the edge of the area from (0.0, 0.0) to (33.1, 133.9) um,
   but at these settings the router counts 861 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 24% of the die asks for more than detailed routing can fill, up to 164% near (37.6, 26.2) um.

Allowed to finish, it left 317 tracks of overflow on 301 gcell edges, 91 on M2 and 226 on M4, all horizontal.
The picture (``make congestion-bank``) shows every congested gcell in the three channels of the middle column.
Over the register files M1 to M4 are blocked and M5 runs upright, so a wire from the spine-side band to the second band must pass a channel on M2 or M4.
Within the channels the congestion sits in the gcells at x = 26.8, 32.5 and 37.6 um, under the M5 strap pairs at 27.3, 32.7 and 38.1 um, whose via stacks to the M2 rails take M4 tracks.

We counted the nets that cross x = 33.1 um.

===================  =========  ==============  =======  =====
database             logic      register files  clock    total
===================  =========  ==============  =======  =====
placed               784        29                       813
after the tree       744        17              128      889
===================  =========  ==============  =======  =====

The placement already asks for 94% of the tracks, before the tree, the hold cells and detailed routing.
The age counters are split across the column (``u_ages/g_set``, 1,099 flops in the spine-side band and 1,269 in the second band), and 46 gated groups of the tree span it, each with a clock net across.
Fencing the age counters' flops alone into the second band (a trial, not kept) raised the crossing to about 5,200 nets, since their logic, which synthesis leaves unnamed, stayed behind.
No setting of the router or the tree closes a deficit of this size, so we changed none.

Detailed route
--------------

The detailed router refused the layout before routing anything:

.. code-block:: none

   [ERROR DRT-0073] No access point for u_dir\/g_way\[3\].u_sram\/u_macro/rdata_out[0] (fakeregfile_64x64).
   1305 pins have none (... fakeregfile_64x64/raddr_in[0] N: 6, ...)

The floorplan places the macros with ``-exact`` at y = 35.37, 70.74 and 105.92 um.
The macro pins lie 0.108 um above a multiple of 0.096 in the macro, and the M4 tracks run at 0.012 um plus multiples of 0.048, so only the macros at y = 0 have their pins on track.
In a scratch copy of the floorplan we moved the other slots down to the next multiple of 0.048 um (35.328, 70.704 and 105.888 um).
Detailed routing then started, from 19,610 violations, and swung between 7,600 and 16,000 over 13 iterations before we stopped it.
On global routes that layout missed setup at SS by 676 ps before repair and by 226 ps after it, from the detours round the channels.

Open
----

- The macro slots must be snapped to the M4 track grid in the floorplan.
- The middle column needs more horizontal capacity or fewer crossing nets: wider channels, no rails or strap vias in the channels, the age counters kept to one band, or a different arrangement of the page banks. This is a floorplan decision.
- Sign-off's quick groups could not run on this flow (no ``build/hsr_bank/final.def``). On the scratch layout with the snapped macros and an unfinished route, placement, grid and macros passed, and routing, slack (-69 ps at SS), electrical (139 pins over the slew limit at SS) and clocks (116 ps clock slew at TT on 8 pins) failed.
- The GDS merge ran on that scratch layout (586 pin shapes copied to metal, the register file left as a black box). The routed views, antenna check, fill and final timing have not run on a routed bank.
