source flow/hsr_bank/setup.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# LIBRARIES AT THE CORNER
# One corner per session, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set_thread_count $::env(THREADS)
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
read_db $build_dir/place.odb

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
read_sdc $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
