source flow/hsr_bank/setup.tcl
source flow/hsr_bank/bands.tcl
source flow/hsr_bank/timing.tcl
source flow/common/report.tcl

# CORNERS
set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs FF] $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/cts.odb
set ::clock_tree_built 1
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5

proc report_count {file pattern} {
    if {![file exists $file]} { return 0 }
    set input [open $file]
    set count [llength [regexp -all -inline -line $pattern [read $input]]]
    close $input
    return $count
}

proc write_line {file line} {
    puts $line
    set output [open $file w]
    puts $output $line
    close $output
}

# GLOBAL ROUTE
# A route that ends with overflow stops here, and the congestion report shows where.
file delete -force $build_dir/route.congestion.rpt $build_dir/route.drc.rpt
report_crossings $build_dir/route
global_route -congestion_report_file $build_dir/route.congestion.rpt
set overflow [report_count $build_dir/route.congestion.rpt {^violation type}]

# REPAIR ON GLOBAL ROUTES
# The same margins as after the tree. Moved and new cells are routed again.
# The constraints are read again on the routed wires' estimate, since the port budgets
# count from the registers' mean arrival on the wires at hand.
set hold_margin 10
estimate_parasitics -global_routing
stage_constraints func
estimate_parasitics -global_routing
report_corner_slack $build_dir/global_route.corners.txt
repair_design
# A product may repair hold first, since the setup repair is taken back whole when it
# costs hold slack on ends that already miss.
if {$bank_hold_first} {
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$vt_first]
    repair_hold $hold_margin
}
repair_timing -setup -setup_margin 0 -max_passes 200
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$vt_first]
repair_hold $hold_margin
# A product may repair slew and load once more after the hold cells, which can drive
# long nets to several register files.
if {$bank_repair_after_hold} { repair_design }
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $build_dir/global_route_repair.corners.txt

# Detailed routing starts only from a clean global route that nearly meets setup. The
# router rarely gains more than the allowance, and hold is checked on extracted wires.
set setup_allowance 20
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$overflow} { error "global route: $overflow gcell edges over capacity, see $build_dir/route.congestion.rpt" }
if {$setup_wns < -$setup_allowance} { error "global route: setup WNS $setup_wns ps, more than $setup_allowance ps short" }

# ANTENNAS
set antennas_global [check_antennas -report_file $build_dir/global_route.antenna.rpt]

# DETAILED ROUTE
# At 950 MHz the repair on global routes leaves the bank's west band so full that
# the router has ended with up to 16 violations after its own iterations, at pins
# beside the register files; those nets are routed again.
detailed_route -output_drc $build_dir/route.drc.rpt
set violations [reroute_violations $build_dir/route.drc.rpt 3]
set antennas [check_antennas -report_file $build_dir/route.antenna.rpt]

# FILL
# Plain fillers close every row, in each threshold, since a gap takes a filler of
# its neighbours' implant. Decap cells would add metal next to finished wires.
set fill_cells [concat {*}[lmap vt $vt_list { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
filler_placement $fill_cells
global_connect
check_placement

stage_save route

write_line $build_dir/route.summary.txt \
    "route: overflow on $overflow gcell edges, $violations router violations, antennas $antennas_global after global and $antennas after detailed route"

# The DEF stays for a look, but a route with violations left fails the stage.
if {$violations} { error "$violations router violations are left, see $build_dir/route.drc.rpt" }
