Bank placement: setup repair after placement
============================================

The first placement of the bank RTL at DIR_WAYS = 4 (commit 626cb2f) ran synthesis, the floorplan, the power grid, global placement, the scan stitch, port buffers and design repair, then timed at SS with placement parasitics, 5% derates (10% on the register-file macro) and 35 ps setup uncertainty.
It missed by 87 ps:

.. code-block:: none

   Startpoint: u_pipe/p1_high_q[5]$_SDFF_PP0_
   Endpoint: u_pipe/desc_head[4]$_DFF_P_
       24   29.6   27.8   25.3  164.0 ^ rebuffer423/Y (BUFx16f_ASAP7_75t_L)
        1   16.2  213.8  125.0  684.8 ^ _25287_/Y (AND5x1_ASAP7_75t_L)
       53   34.2   37.5   21.0 1089.9 ^ rebuffer1605/Y (BUFx12f_ASAP7_75t_SL)
                             -87.0   slack (VIOLATED)

The path is P1's hit and allocate decision fanning out to the descriptor register.
Design repair only fixes slew and load, so a weak AND5 drives 16 fF and a 53-load net hangs off one buffer.
We added setup repair on placement parasitics before legalization (``flow/hsr_bank/place.tcl``).

==============  ===========  ===========  ===========  ======  ===========  =====
run             setup WNS    setup TNS    hold WNS     cells   cell area    SLVT
==============  ===========  ===========  ===========  ======  ===========  =====
design repair   -87.0 ps     -10,887 ps   +18.2 ps     27,190  3,750.9 um2  1.8%
setup repair    +61.5 ps     0            +18.2 ps     27,083  3,754.3 um2  0.4%
==============  ===========  ===========  ===========  ======  ===========  =====

The clocks are ideal at this stage, so hold and the clock tree's effect are not judged here.
