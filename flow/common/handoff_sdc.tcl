source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The mode's constraints, read on the routed design at one corner, are written out
# again as plain SDC. The port budgets then stand as numbers counted from the clock
# arrivals of this corner's tree, and the file needs no procedure of the sign-off.
# They are read on the sign-off's extracted wires (HANDOFF_SPEF), since the register
# that the budgets count from is chosen when they are read: read before any wire, it
# stood up to 3.6 ps off the extracted tree's mean arrival.
set_thread_count $::env(THREADS)
set libs [concat [kit_libs $corner] $macro_libs]
if {[info exists block_master]} {
    set libs [concat [lsearch -all -inline -not -glob $libs */${block_master}_*.lib] $block_dir/${block_master}_$corner.lib]
}
foreach lib $libs { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
read_sdc [dict get $sdc_files $mode]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff-sdc: $design $mode at $corner written to $::env(HANDOFF_OUT)"
