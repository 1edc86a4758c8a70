# Every endpoint that fails setup at SS in the functional mode, with its worst path, for
# the grouping by cause in scripts/timing_classes.py. The database is timed with its
# clock tree propagated, on the global router's wires (CLASS_ESTIMATE = global) or on
# the placement's estimate (placement), before any repair of the stage that reads it.
#
# CLASS_LEVEL   hsr_bank or hsr_top
# CLASS_ODB     the database
# CLASS_OUT     the paths, as the timer's JSON report
# CLASS_SLACK   endpoints at or under this slack in ps (default 0)
source flow/$::env(CLASS_LEVEL)/setup.tcl

set estimate [expr {[info exists ::env(CLASS_ESTIMATE)] ? $::env(CLASS_ESTIMATE) : "global"}]
set slack_max [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0}]
if {$estimate ni {global placement}} { error "timing classes: CLASS_ESTIMATE is global or placement, not $estimate" }

set_thread_count $::env(THREADS)
foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty $lib }
read_db $::env(CLASS_ODB)
set ::clock_tree_built 1
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5
if {$estimate eq "global"} {
    global_route
    estimate_parasitics -global_routing
    # the port budgets count from the mean arrival on the wires at hand
    stage_constraints func
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "timing classes: $::env(CLASS_LEVEL) at $::env(CLK_PERIOD_PS) ps, $estimate wires: worst setup $worst ps,\
 $failing endpoints at or under $slack_max ps"
sta::redirect_file_begin $::env(CLASS_OUT)
if {$failing > 0} {
    report_checks -path_delay max -format json -group_path_count $failing -endpoint_path_count 1 \
        -slack_max $slack_max
} else {
    puts {{"checks": []}}
}
sta::redirect_file_end
