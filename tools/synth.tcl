source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# A hardened block comes as its SS timing view and abstract, and stays a black box.
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
set block_lefs [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : {}}]
foreach lib [concat [kit_libs SS] $macro_libs $block_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }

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
set rtl_options {}
foreach word $::env(SYNTH_PARAMETERS) { lappend rtl_options -parameter $word }
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach word $::env(SYNTH_DEFINES) { lappend rtl_options -define $word }
}
foreach block $blocks { lappend rtl_options -blackbox $block }
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The RTL instantiates its clock gates, so they stay as written.
foreach master [list $clock_gate_master $macro_gate_master] {
    set gates [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $gates]} { set_dont_touch $gates }
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v
