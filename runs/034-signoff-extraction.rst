The flow's extraction made equal to the sign-off's, and the top layouts of release 3.4
======================================================================================

Release 3.3's top levels met flat timing of both levels on the flow's extraction and missed it on the sign-off's: by 6.7 ps at SS at the three AXI ready ports at 950 MHz (flow's reading +6.2 ps) and by 7.9 ps at the derivative's ``l1_out_data[137]`` (+1.8 ps); the ready flops' lead, set at 65 ps on global routes, came to 33.6 ps on the sign-off's extraction (run record "Closing sign-off of release 3.3").
This record finds the cause in the extraction itself, mends it in the stages that judge and save the routed layouts, and gives the new top layouts of both products.
Every run was made on the development build at four threads a tool.

The two extractions compared
----------------------------

Release 3.3's routed top (the closing build's ``final.odb``) was extracted again by the layout tool with the rules file of the flow, and its SPEF compared net by net with the sign-off's ``parasitics/SS.spef`` of ``hsr_top-950`` (24,635 nets in both; a script outside the repository summed each net's capacitance and resistance):

==============================================  =====================================================
what                                            sign-off's extraction against the layout tool's
==============================================  =====================================================
signal nets over 1 fF, capacitance (median)     0.94 times (9,331 nets)
nets over 20 ohm, capacitance (median)          0.89 times
resistance (median)                             1.01 to 1.02 times
the AXI ready flops' leaf, ``axi_ready_leaf``   1.10 times the capacitance (26.6 against 24.2 fF)
receive gate leaves nw, ne; ``clk_spine_out``   1.14, 1.10; 1.06 times
all nets together                               64.4 pF against 67.8 pF
==============================================  =====================================================

So the layout tool read most nets heavier and the long clock leaves lighter than the sign-off does: a clock path with a long leaf, such as the ready flops', arrives later at sign-off than the flow saw.
The layout tool's own options did not close the difference: with ``-cc_model 10 -context_depth 5 -max_res 50``, with ``-lef_res``, and with each of its three older extraction engines (``set_extraction_version``) the median capacitance ratio stayed between 0.89 and 0.91.
The via resistances were not the cause: the layout tool's database already holds the platform's values (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), and setting them again changed no byte of its SPEF.

OpenROAD's extraction of the same top's DEF, with the rules file and the platform's via resistances (``flow/common/extract.tcl``), gave a SPEF equal to the sign-off's line for line, all but the date line, in 12 s.

The mend
--------

The ECO stages of both levels now write the stage's DEF, extract it in OpenROAD by that script, and read the result; they judge, repair and save on it (commits 45c72f9, 13c8be4).
The bank's views for the top, flat timing (``make flat-timing``) and the hand-off's bank models read the same parasitics, since they take the ECO stage's ``final.spef``.
The route stages' repair rounds still run on the layout tool's own extraction (its ``repair_routed_timing``), within their margins (15 ps hold, 10 ps setup at the top).
The ready flops' lead is 95 ps on global routes (commit 4dc2b83): the previous lead's 65 ps came to 33.6 ps, and a lead of 95 ps had met flat timing at 950 MHz on a development build of release 3.3 (+9.0 ps at SS); on release 3.4's layout it came to 62.0 ps (the sign-off's ``clocks`` check).

Banks
-----

The released bank's ECO stage judged its routed database on the new extraction at +57.0 ps setup at SS and +9.5 ps hold at FF, as the bank's sign-off had read it (+57.8 / +9.5 ps), found nothing under its margins and saved the database as routed: its DEF is the same file as release 3.3's (md5 1bba6bef), and its views changed only by their parasitics.

The derivative's bank read -5.9 ps of hold at FF on the new extraction (-4.3 ps on the old one, and +2.6 ps at release 3.3's sign-off after that repair); the ECO stage resized 9 cells and rerouted 18 nets, and left +35.2 ps setup at SS and +9.3 ps hold at FF.
Its layout is therefore new, and its sign-off was run again.

Top levels
----------

==  ===================================  ===========================================================================================
    run                                  result
==  ===================================  ===========================================================================================
1   released top, 95 ps ready lead,      ready flops' falling edge at 396.0 ps against the other ``axi_clk`` registers' 485.7 ps on
    from the top's synthesis on the new  global routes; routed with no overflow and no router violation; ECO stage on the new
    bank views                           extraction +17.0 ps setup at SS, +5.7 ps hold at FF, nothing under its margins, no repair;
                                         hold buffers 6.6% of the cell area, ``clk`` skew 69.7 ps, ``axi_clk`` skew 90.2 ps at SS
2   derivative top, the same changes     ECO stage read -80.7 ps of setup in shift mode at SS, from ``scan_en`` to the ready flops'
                                         scan enable (a half cycle to the falling edge, through the ``scan_en`` buffer tree), and
                                         +38.6 / +6.8 ps in functional mode; the repair added 1,025 cells, resized 396 and left
                                         +28.2 ps; but ``make measure-top`` read the ``clk`` skew at 107.2 ps at SS, over its
                                         limit of 100 ps: bank se's 448 receive registers, whose gate keeps its place in the
                                         derivative, came at 462.8 to 471.7 ps, 15 to 20 ps before every other spine register,
                                         against the latest register file clock at 570.0 ps
3   derivative top, a receive gate in    the clock stage put one delay cell ahead of bank se's receive gate (its registers from
    place whose registers come more      429.0 to 457.8 ps against the others' 465.7 ps on global routes; the other three within
    than half a delay cell early is      the step); ECO stage +33.6 ps setup at SS, +6.1 ps hold at FF, no repair; ``clk`` skew
    brought to the spine's mean          90.1 ps SS, 76.9 ps FF; hold buffers 8.6%
==  ===================================  ===========================================================================================

The rule of run 3 is commit 6e46a47. It acts only on gates kept in place, so the released product's clock stage is unchanged: run with it, the released top's clock stage database is the same file as run 1's.

Flat timing
-----------

With the flow's extraction equal to the sign-off's, ``make flat-timing`` reads the same parasitics as ``make flat-timing-signoff`` (see the run record of the closing runs for the latter):

==========================  ===============  ===============  ===============
``make flat-timing``, func  released 950     released 850     derivative 850
==========================  ===============  ===============  ===============
setup at SS                 +17.1 ps         +29.2 ps         +33.2 ps
hold at SS                  +23.1 ps         +23.1 ps         +17.5 ps
hold at FF                  +5.7 ps          +5.7 ps          +6.2 ps
worst setup ends            ready ports      ready ports      ready ports
==========================  ===============  ===============  ===============

The released unit's worst setup ends are the three ready ports (+17.1 to +18.2 ps), which the sign-off's ``clocks`` check puts 62.0 ps ahead of the other ``axi_clk`` registers' mean at SS (105.2 ps allowed).
In the derivative the L1 outputs are no longer near the worst ends: in a flat run at SS on the same parasitics with the L1 output ports reported (a diagnostic copy of the flat timing script, outside the repository), ``l1_out_data[137]`` had +420.2 ps, from its register through one buffer and an inverter, and the worst L1 output, ``l1_out_data[104]``, +165.7 ps.
