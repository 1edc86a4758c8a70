source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib [kit_libs SS] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Scan flops and clock gates are placed by the flow, never by synthesis.
set_dont_use [concat $flops_without_twin {SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}]
set_tie_cells -high $tie_high -low $tie_low -per_port

# REGISTERS
# Registers pair one to one with the RTL for the equivalence and reset checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_flatten_separator /
set parameters {}
foreach word $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $word }
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL instantiates its clock gates, so they stay as written.
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_master"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize
report_results
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v
