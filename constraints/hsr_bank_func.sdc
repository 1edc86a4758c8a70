# CLOCK
# The grade gives the period in ps: 1176 at 850 MHz, 1052 at 950 MHz. Every budget below
# is a share of it, as the specification's section on the speed grades states.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "hsr_bank_func.sdc: CLK_PERIOD_PS is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]
# every port of the bank: 50% of the period (588 ps at 850 MHz, 526 ps at 950 MHz)
set port_budget [expr {0.500 * $clk_period}]

# append requests
set requests [get_ports {req_valid req_key* req_hint* req_set* req_count* req_tid*}]
set_input_delay {*}$outside -max $port_budget $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max $port_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# warps
set warps [get_ports {wrp_valid wrp_key* wrp_count* wrp_tid*}]
set_output_delay {*}$outside -max $port_budget $warps
set_output_delay {*}$outside -min 0 $warps
set_input_delay {*}$outside -max $port_budget [get_ports wrp_ready]
set_input_delay {*}$outside -min 0 [get_ports wrp_ready]

# configuration, events and status
set settings [get_ports {cfg_timeout_en cfg_timeout_limit* cfg_tick cfg_flush}]
set_input_delay {*}$outside -max $port_budget $settings
set_input_delay {*}$outside -min 0 $settings
set reports [get_ports {evt_full evt_timeout evt_evict sts_idle}]
set_output_delay {*}$outside -max $port_budget $reports
set_output_delay {*}$outside -min 0 $reports

# reset
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, which carry the functional budget here
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# SCAN INPUTS
# A chain's input reaches only the SI pin of its first scan flop, which the scan flop
# selects only while scan_en is 1, and scan_en is held at 0 here (design review, "Scan
# inputs in the functional mode": the equivalence proofs of both levels with scan_en
# at 0 show that no register's next state depends on a scan input). The scan flop's
# unconditioned SI setup arc would still time the path, so its setup is not timed in
# this mode; its hold is, and the shift mode times both.
set_false_path -setup -from [get_ports scan_in*]
