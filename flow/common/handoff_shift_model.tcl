source flow/$::env(HANDOFF_LEVEL)/setup.tcl

set corner $::env(HANDOFF_CORNER)

# LIBRARIES AT THE CORNER
# One corner per session, because with several loaded the fast model takes the slow
# clock-to-output. At the top the banks are timed by the bank's shift model of the
# same corner, since its functional view holds scan_en inactive and carries no arc
# on it.
set_thread_count $::env(THREADS)
set libs [concat [kit_libs $corner] $macro_libs]
if {[info exists block_master]} {
    set libs [concat [lsearch -all -inline -not -glob $libs */${block_master}_*.lib] $::env(HANDOFF_BLOCK_LIB)]
}
foreach lib $libs { read_liberty $lib }
read_db $build_dir/final.odb

# WIRES AND CONSTRAINTS
source $platform_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name ${design}_shift_$corner $::env(HANDOFF_OUT)
puts "handoff-model: $design shift at $corner on $::env(HANDOFF_SPEF) written to $::env(HANDOFF_OUT)"
