# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan enable, chain inputs and chain outputs
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, which keep their budget while the chains shift
set inputs [get_ports {rst_n req_valid req_key* req_hint* req_set* req_count* req_tid* wrp_ready cfg_*}]
set_input_delay {*}$outside -max 588 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {req_credit wrp_valid wrp_key* wrp_count* wrp_tid* evt_* sts_idle}]
set_output_delay {*}$outside -max 588 $outputs
set_output_delay {*}$outside -min 0 $outputs
