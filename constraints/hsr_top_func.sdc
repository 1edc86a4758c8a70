# CLOCKS
# axi_clk is clk divided by two outside the unit, with the rising edges aligned, so the
# two clocks are related and every path between them is timed.
# The grade gives the period of clk in ps: 1176 at 850 MHz, 1052 at 950 MHz. Every budget
# below is a share of its clock's period, as the specification's section on the speed
# grades states.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "hsr_top_func.sdc: CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set axi_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file is characterized at the typical corner only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST
# Scan shift is timed in its own mode, so the scan enable is held inactive here.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
# shares of clk: hit records and L1 out 40%, warps 54.5%, L1 in and rst_n 50.2%;
# of axi_clk: AXI4-Lite and axi_rst_n 45.1%
set hit_budget [expr {0.400 * $clk_period}]
set warp_budget [expr {0.545 * $clk_period}]
set l1_in_budget [expr {0.502 * $clk_period}]
set l1_out_budget [expr {0.400 * $clk_period}]
set rst_budget [expr {0.502 * $clk_period}]
set axi_budget [expr {0.451 * $axi_period}]

# hit records
set hit_inputs [get_ports {hit_valid* hit_key* hit_hint* hit_tid*}]
set_input_delay {*}$core -max $hit_budget $hit_inputs
set_input_delay {*}$core -min 0 $hit_inputs
set_output_delay {*}$core -max $hit_budget [get_ports hit_ready*]
set_output_delay {*}$core -min 0 [get_ports hit_ready*]

# warps
set warp_outputs [get_ports {warp_valid warp_key* warp_tid* warp_mask*}]
set_output_delay {*}$core -max $warp_budget $warp_outputs
set_output_delay {*}$core -min 0 $warp_outputs
set_input_delay {*}$core -max $warp_budget [get_ports warp_ready]
set_input_delay {*}$core -min 0 [get_ports warp_ready]

# L1 fill bus
set_input_delay {*}$core -max $l1_in_budget [get_ports l1_in_*]
set_input_delay {*}$core -min 0 [get_ports l1_in_*]
set_output_delay {*}$core -max $l1_out_budget [get_ports l1_out_*]
set_output_delay {*}$core -min 0 [get_ports l1_out_*]

# core reset
set_input_delay {*}$core -max $rst_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite and its reset
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n}]
# The readies come from flops on the falling edge of axi_clk, so a ready that falls
# between two axi_clk edges has half the axi_clk period less the budget to reach its
# port, and half a period of hold against the rising edge before it.
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports, which carry the budget of the interface beside them here, that of the
# hit records for the chains on clk and that of AXI for chain 39 on axi_clk
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $hit_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $hit_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi -max $axi_budget [get_ports {scan_in[39]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$axi -max $axi_budget [get_ports {scan_out[39]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[39]}]

# SCAN INPUTS
# A chain's input reaches only the SI pin of its first scan flop, which the scan flop
# selects only while scan_en is 1, and scan_en is held at 0 here (design review, "Scan
# inputs in the functional mode": the equivalence proofs of both levels with scan_en
# at 0 show that no register's next state depends on a scan input). The scan flop's
# unconditioned SI setup arc would still time the path, so its setup is not timed in
# this mode; its hold is, and the shift mode times both.
set_false_path -setup -from [get_ports scan_in*]
