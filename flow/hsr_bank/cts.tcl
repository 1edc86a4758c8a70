source flow/hsr_bank/setup.tcl
source flow/hsr_bank/timing.tcl
source flow/common/report.tcl

# CORNERS
# Repair sees the slow and the fast corner together. The register file has its
# typical view only, so that view serves in both.
set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs FF] $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/place.odb
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

# The platform prices clock wires at 51 ohm/um, which matches no layer of the kit. The
# tree is routed on M4 and M5, so it is priced as M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Left to itself, the builder puts a root buffer behind each macro gate and balances
# the flops to that longer branch. On this placement their mean arrival then came out
# at 305 ps at SS, against 257 ps below. So each register file clock pin is hung on the
# clock net for the build, where it gets a leaf buffer of its own, and its gate then
# takes that buffer's place beside the macro. The gate's delay, 43 to 47 ps at SS, is
# about that of the buffer it replaces (39 to 50 ps in release 1.2's routed bank).
set macro_gates [lift_macro_gates]

# CLOCK TREE
# One tree from the clk pin reaches the flops, the clock gates and both clock pins of
# every register file, so the macros are balanced with the flops. The gated branches
# are balanced within the same tree. Skew is bounded, since the builder would
# otherwise spend it on setup and leave hold to repair.
set clock_buffers [lmap size {4 8 12f 16f} { string cat BUFx$size _ASAP7_75t_$clock_vt }]
set clock_max_skew 25
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew
place_macro_gates $macro_gates
report_cts -out_file $build_dir/cts.tree.rpt

# PORT BUDGETS
# The port delays count from the registers' mean arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
estimate_parasitics -placement

report_clock_sinks $build_dir/cts.tree.txt
report_corner_slack $build_dir/cts.tree_slack.txt

# REPAIR
# Hold is repaired last, with a margin for what routing and the top's flat timing
# take off it. The delay cells, which the rule on fractional sizes bars, are freed
# for hold alone, since they pad a path in less area than buffers and cost less setup.
# A margin of 16 ps left the bank at +13.3 ps, but its views moved the top's clock
# stage enough that the top's routed repair could no longer keep its hold margin, so
# the margin stays at 10 ps.
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $bank_setup_margin -max_passes 200
set before [cell_areas]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$vt_first]
repair_hold $hold_margin
set after [cell_areas]
set hold_count 0
set hold_area 0.0
dict for {name area} $after {
    if {[dict exists $before $name]} continue
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
}
set total_area [tcl::mathop::+ {*}[dict values $after]]
set line [format "hold: %d cells, %.1f um2, %.1f%% of cell area" $hold_count $hold_area [expr {100 * $hold_area / $total_area}]]
puts $line
set output [open $build_dir/cts.hold.txt w]
puts $output $line
close $output

detailed_placement
check_placement

stage_save cts

# TIMING AT SS AND FF
estimate_parasitics -placement
report_clock_sinks $build_dir/cts.clock.txt
report_macro_gates $build_dir/cts.gates.txt
report_corner_slack $build_dir/cts.corners.txt
report_stage_timing $build_dir/cts
report_stage_cells $build_dir/cts
