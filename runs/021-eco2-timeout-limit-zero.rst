ECO 2: a TIMEOUT.LIMIT of 0 turns timeouts off
==============================================

Release 2.1's RTL times a bucket out as soon as the scanner reaches it when LIMIT is 0.
ECO 2 changes that by metal alone on release 2.1's routed top, so that timeouts act only while CONTROL.TIMEOUT_EN is 1 and LIMIT is not 0 (interface specification, section "Registers", entry "Timeouts and LIMIT 0"; specification, section "ECO 2").
The RTL and bench changes are patches in ``eco/eco2`` that make applies to a copy; the frozen RTL, constraints and scripts of release 2.1 stay as they are.
The figures are from the dev build of 8efa038 and its sign-off runs; the closing run record gives the clean run's.

The change at gate level
------------------------

In the patched RTL the spine drives the banks' ``cfg_timeout_en`` with TIMEOUT_EN AND (LIMIT != 0).
On the routed top the enable register gives QN, and the inverter ``_14516_`` behind it drives the enable net ``_06015_``: the CONTROL read path (``_21969_/C2``) and the two buffers that fan out to the four banks' pins.
That net runs on M5 and jogs on M6 on its way north, so rerouting it would change M6.
The ECO therefore leaves the net and its driver in place and changes what the driver sees:

=============================  ================  ===========================================  ===========================
spare                          cell              inputs                                       output
=============================  ================  ===========================================  ===========================
``spare_r2_c1_nand4_0``        NAND4xp75         QN of LIMIT[3:0]                             ``eco2_limit_low_any``
``spare_r2_c0_nand4_0``        NAND4xp75         QN of LIMIT[7:4]                             ``eco2_limit_high_any``
``spare_r2_c1_nor2_0``         NOR2x1            the two NAND4s                               ``eco2_limit_none``
``spare_r2_c1_or2_0``          OR2x2             QN of TIMEOUT_EN, ``eco2_limit_none``        ``eco2_timeout_en_n``, into ``_14516_/A``
``spare_r2_c1_inv_0``          INVx2             QN of TIMEOUT_EN                             ``eco2_timeout_en_read``, into ``_21969_/C2``
=============================  ================  ===========================================  ===========================

The enable net then carries NOT(QN OR (LIMIT = 0)) = TIMEOUT_EN AND (LIMIT != 0), and CONTROL reads TIMEOUT_EN through the spare inverter.
The two groups are the free ones nearest the registers and the enable's inverter (6.6 and 14.8 um from their centre), in the spine's south band at y 53.2 um.
``make equivalence-eco2`` proves the ECO netlist equal to the patched RTL from both resets (``EQUIVALENT``, 782 outputs and 484 macro pins compared, 0 points open), and its self-test refuses release 2.1's netlist (``NOT-EQUIVALENT``).

.. image:: ../doc/pictures/hsr_top_eco2.png
   :alt: The spine's south band with the five spare cells used by ECO 2 (green) and the 19 nets routed again (yellow)

The stage
---------

``flow/hsr_top/eco2.tcl`` reads release 2.1's routed top, finds the register, the limit bits, the bank branch and the two nearest free groups by query, takes the five spares' inputs off their ties, connects them, and destroys the wires of every net whose pins changed but the enable net.
Routing is held to M2 to M5 and is incremental.
The enable net keeps its wires, and the router mends only its stub to the read pin that left it.
It took 32 s at four threads.

.. code-block:: none

   eco2 change: 5 spare cells used in groups spare_r2_c1 and spare_r2_c0, 19 nets routed again, 0 router violations
   eco2 before: func slow setup 32.3 ps hold 20.7 ps, func fast setup 242.7 ps hold 15.0 ps, ...
   eco2 after: func slow setup 32.3 ps hold 20.7 ps, func fast setup 242.7 ps hold 15.0 ps, ...
   masks: 19 nets with changed routing; layers changed: V1 M2 V2 M3 V3 M4 V4 M5

Routed again are the eight limit bits' QN nets, the enable register's QN net, the five new nets and the two ties of each group (18), and the enable net at its read stub (19).
A first version put an AND2 behind the enable net and moved the two branch buffers onto it; rerouting the enable net then removed its M6 jog and two V5 cuts (``masks: ... V5 M6``), which the frozen masks forbid, so the change moved to the driver's end.

Masks
-----

``scripts/eco_masks.py`` compares the routing of the two DEFs layer by layer:

=====  ================  ============  ======
layer  segments removed  added         nets
=====  ================  ============  ======
V1     24                29            19
M2     53                60            19
V2     38                54            18
M3     31                59            18
V3     3                 36            10
M4     2                 33            10
V4     0                 29            4
M5     0                 15            4
=====  ================  ============  ======

The masks that changed are M2 to M5 and V1 to V4; V5 to V8, M6 to M9, the base layers and the fill are those of release 2.1.
The wire length on M6 and M7 is 55,979.836 and 69,444.506 um at sign-off before and after.

Sign-off of the ECO configuration
---------------------------------

``signoff/hsr_top-eco2.toml`` includes ``hsr_top``'s locked limits, and its [frozen] table holds ports, pins, pin order, outline, the clock tree, the placement, the base layers and V5 to M9 against ``build/hsr_top/final.def``.
Its goals are no cell added, removed, resized or moved and at most 19 nets routed again.

.. code-block:: none

   PASS  frozen       15 of 15 items passed
   PASS  goals        9 of 9 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

=====================================  =====================  =====================
figure (sign-off)                      release 2.1 top        ECO 2 top
=====================================  =====================  =====================
setup func SS                          +27.0 ps               +27.4 ps
hold func SS / FF                      +21.5 / +11.1 ps       +22.0 / +11.1 ps
static IR drop, worst rail             0.702%                 0.702%
unit total power at the workload       161.80 mW              161.80 mW
=====================================  =====================  =====================

The bench patch's directed run (chained on ``evict`` as ``limit_zero``) fails on release 2.1's RTL and passes on the patched RTL, and every other run passes on both:

.. code-block:: none

   release 2.1 RTL with the bench patch only
   FAIL  bench  14 of 16 items passed
     fail run/test=evict,seed=4,then=limit_zero: ... bank 0 sent a partial warp of 1 records (key f022a7dd) with no timeout, eviction, low mark or flush due
   patched RTL
   PASS  bench  16 of 16 items passed

The mutants of the ECO configuration, on the patched RTL, caught 26 of 30 (bars 85%) and 17 of 20 control mutants (70%); the one mutant drawn in the new spine term (``|cfg_timeout_limit`` inverted) was caught.
The scan shift through every chain of the ECO netlist (``make scan-shift-eco2-routed``) and the reset X check on it (``make reset-xcheck-eco2`` and its self-test) passed.

Not checked
-----------

- The sign-off's dev run of the ECO configuration failed only DRC and LVS, for want of the GDS (made by ``make gds-eco2``, which ``make signoff`` runs), and ``record``, before its row was recorded.
- The directed run was checked against release 2.1's RTL through the sign-off's bench, not against a netlist of it.
