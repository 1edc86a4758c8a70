source flow/hsr_top/setup.tcl

set corner $::env(HANDOFF_CORNER)

# LIBRARIES AT THE CORNER
# One corner per session, because with several loaded the fast model takes the slow
# clock-to-output. The banks are timed by their own view of the same corner, which
# holds their extracted wires.
set_thread_count $::env(THREADS)
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
foreach lib [concat [kit_libs $corner] $kit_macro_libs $block_dir/${block_master}_$corner.lib] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# CONSTRAINTS AND WIRES
# Port delays count from the registers' mean arrival on the built tree. The SDC is the
# functional one without its driving cell, which would count into every arc. The wires
# are those named by HANDOFF_SPEF, the sign-off's extraction at this corner, and the
# route stage's own where it is not set.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$build_dir/final.spef"}]
read_sdc $::env(HANDOFF_SDC)

# MODEL
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
