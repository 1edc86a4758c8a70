# CLOCKS
# Both clocks shift at the same slow rate, with their rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan enable, and the chains on clk
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# chain 39 on axi_clk
set_input_delay {*}$axi -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$axi -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[39]}]

# functional ports on clk, which keep their budgets while the chains shift
set hit_inputs [get_ports {hit_valid* hit_key* hit_hint* hit_tid*}]
set_input_delay {*}$core -max 470 $hit_inputs
set_input_delay {*}$core -min 0 $hit_inputs
set_output_delay {*}$core -max 470 [get_ports hit_ready*]
set_output_delay {*}$core -min 0 [get_ports hit_ready*]
set warp_outputs [get_ports {warp_valid warp_key* warp_tid* warp_mask*}]
set_output_delay {*}$core -max 640 $warp_outputs
set_output_delay {*}$core -min 0 $warp_outputs
set_input_delay {*}$core -max 640 [get_ports warp_ready]
set_input_delay {*}$core -min 0 [get_ports warp_ready]
set_input_delay {*}$core -max 590 [get_ports {l1_in_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {l1_in_* rst_n}]
set_output_delay {*}$core -max 470 [get_ports l1_out_*]
set_output_delay {*}$core -min 0 [get_ports l1_out_*]

# functional ports on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 1060 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1060 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
