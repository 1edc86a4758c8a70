Port budgets read before the wires
==================================

Release 1.0 signed the top off with hold of only +3.8 ps at SS and +5.8 ps at FF, on the L1 fill bus inputs into ``u_spine/u_l1/stage1``, while the flow's own route and ECO stages read +15.1 ps at SS and +15.0 ps at FF there and so saw nothing to repair (run record "Hold margins after the grid change").
This record finds the cause of that gap and the fix.

Cause
-----

The top's constraints count every port budget from a register that they choose when they are read: the one at the mean clock arrival of the timing at hand (the sign-off's budget procedure, which adds a reference pin once the tree is built).
The flow's route and ECO stages load the slow and the fast corner in one session and read the constraints before any wire of that session is extracted.
The register chosen then stands later than the mean of the extracted tree, so every input's hold reads better by the difference than it does at sign-off, where one corner is loaded and the wires are read first.

``make port-reference`` (``scripts/port_reference.tcl``) times the hold of ``l1_in_data[54]`` into its first L1 register on the routed top, with the bank's views and the flow's extraction, with the constraints read before (``sdc_first``) or after (``spef_first``) the wires and with one corner loaded or both.
On the top of release 1.0 (the layouts of a44f51f and e88025e):

=============  =======  ======  ==========================  =========
order          corners  corner  input counts from (ps)      hold (ps)
=============  =======  ======  ==========================  =========
sdc_first      SS       SS      444.6                       -0.3
sdc_first      FF       FF      248.7                       +4.4
sdc_first      both     SS      460.0                       +15.1
sdc_first      both     FF      262.1                       +17.7
spef_first     SS       SS      445.3                       +0.4
spef_first     FF       FF      248.8                       +4.5
spef_first     both     SS      446.8                       +1.9
spef_first     both     FF      249.0                       +4.6
=============  =======  ======  ==========================  =========

With both corners loaded and the constraints read first, the reference is 15.4 ps late at SS and 13.4 ps late at FF; read after the wires, it is within 1.5 ps of the one-corner sessions.
The flow's hold repair had therefore stopped those inputs about 15 ps short of its margin.
The one-corner rows also show that on the flow's own extraction this end held by only -0.3 to +0.4 ps at SS; the sign-off's extraction gave it +3.8 ps, so release 1.0 passed by the extractions' difference.

Fix
---

The top's route stage extracts the detailed-routed wires and reads the constraints again ahead of its routed repair, and the ECO stage reads both modes' constraints again after each extraction (ba3f673).
The bank's stages read their constraints in the same order; the bank's port paths are not its thin ones (its worst hold is on internal scan hops, and flat timing finds the paths into and out of the banks at +15 ps and more at FF), so the bank's flow was left unchanged and its layout is the same.

Rebuilt top, from the bank of release 1.0, judged by the sign-off's timing groups alone (``--only slack,corners,electrical,parasitics`` with its own ``--out``) and by the project's own scripts:

===========================  ====================  ====================
figure                       release 1.0 top       top of ba3f673
===========================  ====================  ====================
setup, sign-off, SS          +30.3 ps              +21.5 ps
hold, sign-off, SS           +3.8 ps (L1 input)    +24.4 ps (L1 input)
hold, sign-off, FF           +5.8 ps (L1 input)    +11.2 ps (into the AXI4-Lite slave)
flat, flow's wires, SS       +21.9 / +2.9 ps       +14.6 / +24.8 ps
flat, flow's wires, FF       +286.8 / +8.4 ps      +272.3 / +10.9 ps
hold cells of cell area      5.6%                  6.4%
``stage1[54]``, one corner   -0.3 ps SS            +50.6 ps SS, +27.7 ps FF
===========================  ====================  ====================

The flat rows give setup and hold.
The rest of the top is as it was: the clock tree and its measurements are unchanged, since the fix acts after the tree.
The top's route stage lost 7 ps of setup for the hold that it added; setup stays positive at every corner.
The whole sign-off and the release bars on this commit are in the run record "Closing sign-off and release 1.1".
