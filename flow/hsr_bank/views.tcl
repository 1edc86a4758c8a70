source flow/hsr_bank/setup.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# LIBRARIES AT THE CORNER
# One corner per session, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set_thread_count $::env(THREADS)
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
read_db $build_dir/$stage.odb

# Past the clock tree the port delays count from the registers' mean arrival.
set ::clock_tree_built [expr {$stage ne "place"}]

# CONSTRAINTS
# The driving cell of the clock port would count into every arc of the model, so the
# views are timed from a copy of the functional constraints without it.
set input [open [dict get $sdc_files func]]
set lines [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell\M}]
close $input
set view_sdc $view_dir/${design}_views.sdc
set output [open $view_sdc w]
puts -nonewline $output [join $lines \n]
close $output
source $platform_dir/setRC.tcl
# The routed bank is timed on the wires that the route stage extracted. The constraints
# are read after them, since the port budgets count from the registers' mean arrival
# on the wires at hand.
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
    read_sdc $view_sdc
} else {
    read_sdc $view_sdc
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
