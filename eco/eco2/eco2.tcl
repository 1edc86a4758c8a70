source flow/hsr_top/setup.tcl
source flow/common/report.tcl
source flow/hsr_top/clocks.tcl

# ECO 2 on the routed top of release 2.1: the banks' cfg_timeout_en pins take
# TIMEOUT_EN AND (LIMIT != 0), built from spare gates beside the registers. Metal
# only: no cell is added, removed, moved or resized. The start database and the
# bank's views are the release's; every result goes to the ECO's folder.
set start_db $build_dir/final.odb
set build_dir $::env(ECO_DIR)
file mkdir $build_dir

# CORNERS AND MODES
set_thread_count $::env(THREADS)
define_corners slow fast
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
set corner_libs [dict create]
foreach {corner kit} {slow SS fast FF} {
    dict set corner_libs $corner [concat [kit_libs $kit] $kit_macro_libs $block_dir/${block_master}_$kit.lib]
}
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $start_db
set ::clock_tree_built 1
read_sdc -mode func [dict get $sdc_files func]
read_sdc -mode shift [dict get $sdc_files shift]
set scenes [dict create {func slow} slow {func fast} fast]
dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
    dict set scenes [list shift $corner] shift_$corner
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The ECO's wires stay below the H-tree, the L1 and warp buses and the supply, which
# hold M6 and up.
set eco_top_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$max_routing_layer

proc write_lines {file lines} {
    puts [join $lines \n]
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

# EXTRACTION AND JUDGEMENT
# As in the release's ECO stage, the constraints are read again on each extraction,
# since the port budgets count from the registers' mean arrival.
set rcx_rules $platform_dir/rcx_patterns.rules
proc extract {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
    read_sdc -mode func [dict get $::sdc_files func]
    read_sdc -mode shift [dict get $::sdc_files shift]
}

proc judge {} {
    global scenes
    set parts {}
    set failures 0
    dict for {label name} $scenes {
        set scene [sta::find_scene $name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        lappend parts [format "%s setup %.1f ps hold %.1f ps" $label $setup $hold]
        if {$setup < 0 || $hold < 0} { incr failures }
    }
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    incr failures [expr {$slews + $loads}]
    lappend parts [format "%d slew and %d capacitance violations" $slews $loads]
    list [join $parts ", "] $failures
}

extract eco2_before
lassign [judge] before failures
if {$failures} { error "eco2: the release's top fails before the change: $before" }

# QUERIES
# Cells are found by the start of their names, since a register's name ends in the
# kind of flop that synthesis chose.
proc plain {name} { string map {\\ {}} $name }

proc find_cell {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [plain [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco2: [llength $found] cells named $prefix*" }
    return [lindex $found 0]
}

proc cell_name {inst} { plain [$inst getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco2: [cell_name $inst] drives no net"
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { string match INV* [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# THE ENABLE AND THE LIMIT
# The register gives QN, and an inverter behind it drives the CONTROL read path and
# the buffers towards the four banks' pins. Each bank pin is traced back through its
# buffers to that inverter's net, the enable net.
set enable_register [find_cell {u_spine/u_regs/cfg_timeout_en$}]
set enable_inverted [output_net $enable_register]
set enable_nets {}
foreach iterm [$enable_inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_inverter $inst]} { lappend enable_nets [output_net $inst] }
}
set branch {}
set enable_net ""
foreach bank [bank_names] {
    set load [[$block findInst $bank] findITerm cfg_timeout_en]
    while {[$load getNet] ni $enable_nets} {
        set driver [driver_of [$load getNet]]
        if {$driver eq "" || ![is_repeater $driver] || [is_inverter $driver]} {
            error "eco2: $bank/cfg_timeout_en does not reach the enable through buffers"
        }
        set load [$driver findITerm A]
    }
    if {$enable_net eq ""} { set enable_net [$load getNet] }
    if {[$load getNet] ne $enable_net} { error "eco2: the banks' branches leave the enable on two nets" }
    if {$load ni $branch} { lappend branch $load }
}
set enable_inverter [driver_of $enable_net]
set read_loads [lmap iterm [$enable_net getITerms] {
    expr {[$iterm isInputSignal] && $iterm ni $branch ? $iterm : [continue]}
}]
if {![llength $read_loads]} { error "eco2: the enable has no load beside the bank branch" }
puts "eco2: enable [plain [$enable_net getName]] from [cell_name $enable_inverter] drives the bank branch at\
    [join [lmap iterm $branch { string cat [cell_name [$iterm getInst]] / [[$iterm getMTerm] getName] }] ", "]\
    and the read path at [join [lmap iterm $read_loads { string cat [cell_name [$iterm getInst]] / [[$iterm getMTerm] getName] }] ", "]"

set limit_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend limit_nets [output_net [find_cell "u_spine/u_regs/cfg_timeout_limit\[$bit\]\$"]]
}

# SPARES
# The two free groups nearest the registers and the enable's inverter.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set points [concat [list $enable_register $enable_inverter] [lmap net $limit_nets { driver_of $net }]]
set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $points { lindex [centre $inst] 0 }]] / [llength $points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $points { lindex [centre $inst] 1 }]] / [llength $points]}]

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind number]} continue
    dict set groups $group ${kind}_$number $inst
}
proc group_is_free {group cells} {
    set low [$::block findNet ${group}_low]
    set high [$::block findNet ${group}_high]
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ni [list $low $high]} { return 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match tie* $name]} { return 0 }
        }
    }
    return 1
}
set distances {}
dict for {group cells} $groups {
    if {![group_is_free $group $cells]} continue
    lassign [centre [dict get $cells nand4_0]] x y
    lappend distances [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $group]
}
lassign [lsort -real -index 0 $distances] first second
set near [lindex $first 1]
set next [lindex $second 1]
puts [format "eco2: spare groups %s and %s, %.1f and %.1f um from the logic's centre" $near $next \
    [expr {[lindex $first 0] / 1000.0}] [expr {[lindex $second 0] / 1000.0}]]

# THE CHANGE
# A NAND4 of four limit QNs is the OR of those bits, and a NOR2 of the two NAND4s is 1
# when LIMIT is 0. The enable's inverter then takes QN OR that, so the enable net
# carries TIMEOUT_EN AND (LIMIT != 0) to the bank branch over its own wires. The read
# path leaves the enable net for a spare inverter of QN, so CONTROL still reads the
# register. The enable net loses only the read pin, beside its driver, and keeps its
# wires, which run on M6 on their way north. Each spare taken leaves its ties, which
# are routed again with it.
set changes [list \
    [list $near nand4_0 eco2_limit_low_any [lrange $limit_nets 0 3]] \
    [list $next nand4_0 eco2_limit_high_any [lrange $limit_nets 4 7]] \
    [list $near nor2_0 eco2_limit_none {eco2_limit_low_any eco2_limit_high_any}] \
    [list $near or2_0 eco2_timeout_en_n [list $enable_inverted eco2_limit_none]] \
    [list $near inv_0 eco2_timeout_en_read [list $enable_inverted]]]

global_route -start_incremental
set touched_nets [list $enable_inverted]
set used {}
foreach change $changes {
    lassign $change group cell output inputs
    set net [$block findNet $output]
    if {$net eq "NULL"} { odb::dbNet_create $block $output }
}
foreach change $changes {
    lassign $change group cell output inputs
    set inst [dict get $groups $group $cell]
    $inst setDoNotTouch 0
    foreach tie {low high} {
        set net [$block findNet ${group}_$tie]
        $net setDoNotTouch 0
        lappend touched_nets $net
    }
    set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $pins] != [llength $inputs]} { error "eco2: [cell_name $inst] has [llength $pins] inputs" }
    foreach iterm $pins net $inputs {
        if {[string match eco2_* $net]} { set net [$block findNet $net] }
        $iterm disconnect
        $iterm connect $net
        lappend touched_nets $net
    }
    set net [$block findNet $output]
    [$inst findITerm Y] connect $net
    lappend touched_nets $net
    lappend used $inst
    puts "eco2: [cell_name $inst] ([[$inst getMaster] getName]) drives $output from\
        [join [lmap iterm $pins { plain [[$iterm getNet] getName] }] ", "]"
}
set input [$enable_inverter findITerm A]
$input disconnect
$input connect [$block findNet eco2_timeout_en_n]
foreach iterm $read_loads {
    $iterm disconnect
    $iterm connect [$block findNet eco2_timeout_en_read]
}
foreach group [list $near $next] {
    foreach tie {low high} { [$block findNet ${group}_$tie] setDoNotTouch 1 }
}
foreach inst $used { $inst setDoNotTouch 1 }
global_connect

# ROUTING
# The nets whose pins changed lose their wires and are routed again, but for the
# enable net, whose read stub the router mends where it meets the read pin.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set route_log $build_dir/eco2.route.log
file delete -force $build_dir/eco2.drc.rpt
tee -file $route_log [list detailed_route -output_drc $build_dir/eco2.drc.rpt]
set input [open $build_dir/eco2.drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $input]]]
close $input
lappend touched_nets $enable_net

# TIMING
extract eco2
lassign [judge] after failures
set summary [list \
    "eco2 change: [llength $used] spare cells used in groups $near and $next, [llength $touched_nets] nets routed again, $violations router violations" \
    "eco2 before: $before" \
    "eco2 after: $after"]
write_lines $build_dir/eco2.cells.txt [lmap inst $used { cell_name $inst }]
write_lines $build_dir/eco2.nets.txt [lmap net $touched_nets { plain [$net getName] }]

stage_save final
file copy -force $build_dir/eco2.spef $build_dir/final.spef
write_verilog $build_dir/final.v
write_lines $build_dir/eco2.summary.txt $summary

# FINAL REPORTS
remove_fillers
report_stage_cells $build_dir/final
report_hold_cells $build_dir/final.hold.txt
report_clock_tree $build_dir/final.clock.txt
report_corner_slack $build_dir/final.corners.txt
report_stage_timing $build_dir/final
report_check_types -max_slew -max_capacitance -violators > $build_dir/final.limits.rpt

if {$violations} { error "$violations router violations are left, see $build_dir/eco2.drc.rpt" }
if {$failures} { error "eco2: timing is broken, see $build_dir/eco2.summary.txt" }
