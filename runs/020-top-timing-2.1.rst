Top timing of release 2.1
=========================

Release 2.0's top met setup at sign-off by 4.8 ps at SS, against 21.5 ps in release 1.2, on ``warp_ready`` into the south pair's ``favour_se``, and its hold cells rose from 5.2% to 8.0% of the top's cell area with one more balance cell ahead of the spine.
Both are taken up in release 2.1's re-implementation.
Before is the clean run of 56b93d0 (release 2.0); after is the dev build of e35a006, whose sign-off timing ran with ``signoff run signoff/hsr_top.toml --only timing``.

The path
--------

``warp_ready`` enters at the north edge, passes the output arbiter's load term and comes down the spine to the south pair at the channel, about 140 um, through a port buffer, three slew buffers and a wire buffer.
Its budget counts from the unit's mean clock arrival, and in release 2.0 it reached a register whose leaf stands beside the spine's root, 14 ps before the flow's mean (469.3 against 483.3 ps at SS), with a 40 ps hold buffer on the shared stem.
At sign-off, with the 5% derates, the capture edge came 83 ps before the reference register's launch edge (441.8 against 524.9 ps).

.. code-block:: none

   release 2.0, sign-off, func SS
     0.5249 ^ u_spine/u_ingress/g_lane[2].u_skid/entry[75]$_DFFE_PP_/CLK   (reference)
     1.1649 v input external delay
     1.2305 v hold49608/Y (BUFx2_ASAP7_75t_R)
     1.5578 v u_spine/u_egress/u_south_pair/favour_se$_DFFE_PP_/D
     1.6178 ^ u_spine/u_egress/u_south_pair/favour_se$_DFFE_PP_/CLK        (capture, 0.4418 after the edge)
     0.0048   slack (MET)

The registers that ``warp_ready`` reaches sit on three leaves of the spine's tree at the clock stage: the two beside the pin at 475 ps and the south pair's leaf (26 registers, ``favour_se`` and both receive registers' ``wrp_ready`` among them) at 466.1 ps, against the banks' mean of 479.1 ps.
On the routed top of release 2.1 before the fix, that leaf's registers took in paths with 23.5 ps of setup at worst and sent out paths with 159 ps or more, with 51 ps of hold or more at FF, so a later clock there costs nothing that is short.

The fixes
---------

- The balance's extra delay cell of release 2.0 is gone (38437ef): cells go ahead of the late side's root while the gap is over half a cell, and the last is sized.
- The clock stage gives each leaf with a register that ``warp_ready`` reaches, and that comes more than a third of a cell before the banks' mean, one delay cell ahead of it (e35a006).
  Only the south pair's leaf qualified, and its registers moved from 451.6 to 488.2 ps at SS on the routed top, 18.5 ps after the banks' mean of 469.7 ps.
- The spine's tree came out tighter in release 2.1: the gated nets' trees at 140 to 152 ps (125 to 167 ps in release 2.0) left the root's tree 13 ps of skew (36 ps), and the spine's registers spread over 448 to 489 ps at SS (464 to 499 ps).
- Routed, the stem of ``warp_ready`` no longer carries a hold buffer.

No RTL change was needed.
The spine's registers as a whole stay 16 ps before the banks' mean after routing; moving them all later would put hold cells back on the banks' 1,800 warp bits into the spine, which is what the extra cell of release 2.0 did.

Before and after
----------------

=============================================  ======================  ======================
figure                                         release 2.0 (56b93d0)   release 2.1 (e35a006)
=============================================  ======================  ======================
sign-off setup, func SS                        +4.8 ps (favour_se)     +27.0 ps (scan_in[24])
sign-off setup into favour_se                  +4.8 ps                 +71.2 ps
sign-off hold, func SS / FF                    +20.2 / +9.2 ps         +21.5 / +11.1 ps
flow setup / hold after routing                +11.4 / +15.0 ps        +32.3 / +15.0 ps
flat setup, flow's extraction, func SS         +10.3 ps                +22.2 ps
flat hold, flow's extraction, func SS / FF     +8.6 / +9.5 ps          +26.6 / +7.5 ps
favour_se clock at SS (flow)                   469.3 ps                488.2 ps
spine / banks' mean at SS (flow)               482.6 / 483.3 ps        453.8 / 469.7 ps
top hold cells (flow's count)                  8.0% (1,273 more)       5.2% (2,074 cells)
=============================================  ======================  ======================

The closing run's sign-off, flat timing on both extractions and measured hold cells are in the run record "Closing sign-off and release 2.1".

Not done
--------

- The RTL way, making ``favour_se`` wait on ``warp_ready`` no longer within one cycle, was not taken, since the clock fix left 71 ps.
- The trim is chosen by the port's reach and the leaf's arrival at the clock stage. Its slack there is an estimate on global routes, which showed the leaf's outgoing paths at 27.5 ps where the routed top had 159 ps, so the choice does not rest on slack.
