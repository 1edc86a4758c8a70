source flow/hsr_bank/setup.tcl
source flow/hsr_bank/timing.tcl

# ROUTED BANK
set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat [kit_libs FF] $macro_libs] { read_liberty -corner fast $lib }
read_db $::env(CASE_ODB)
set ::clock_tree_built 1
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set case_dir [file dirname $::env(CASE_OUT)]
file mkdir $case_dir
proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::case_dir/case.spef
    read_spef $::case_dir/case.spef
}
extract
report_corner_slack $case_dir/case_before.corners.txt

# Each threshold of a cell has the same footprint and pins, so a swap leaves the
# placement and the routes as they are.
proc swap_threshold {inst vt} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> base old] || $old eq $vt} { return 0 }
    if {[[ord::get_db] findMaster $base$vt] eq "NULL"} { return 0 }
    replace_cell [$inst getName] $base$vt
    return 1
}

proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isSequential]} { lappend cells $inst }
    }
    lsort -unique $cells
}

proc worst {scene side} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side] }

# SETUP
# The faster cells on the latest path at SS go back to the regular threshold, one at
# a time, until setup misses by the case's target.
set setup_target $::env(CASE_SETUP_WNS)
set slowed 0
while {[worst slow max] > $setup_target && $slowed < 200} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0]
    set swapped 0
    foreach inst [path_cells $path_end] {
        if {[set swapped [swap_threshold $inst R]]} break
    }
    if {!$swapped} break
    incr slowed
}

# HOLD
# The hold buffers on the shortest paths at FF are taken out, up to the case's count,
# and the nets that they joined are routed again.
set hold_count $::env(CASE_HOLD_BUFFERS)
set hold_cells {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1] {
    foreach inst [path_cells $path_end] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_cells $inst }
    }
    set hold_cells [lsort -unique $hold_cells]
    if {[llength $hold_cells] >= $hold_count} break
}
set hold_cells [lrange $hold_cells 0 [expr {$hold_count - 1}]]

set joined {}
foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend joined [[$iterm getNet] getName] }
    }
}
if {[llength $hold_cells]} {
    global_route -start_incremental
    remove_buffers {*}[lmap inst $hold_cells { $inst getName }]
    foreach name [lsort -unique $joined] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $case_dir/case.drc.rpt
    set input [open $case_dir/case.drc.rpt]
    set violations [llength [regexp -all -inline -line {^violation type} [read $input]]]
    close $input
    if {$violations} { error "lost slack: $violations router violations in the case itself" }
    extract
}

# FROZEN PATHS
# The cells, registers and nets of the latest paths at SS are set dont_touch, so that
# no repair can mend them.
set frozen_paths $::env(CASE_FROZEN_PATHS)
set frozen 0
if {$frozen_paths} {
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $frozen_paths -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            [$iterm getInst] setDoNotTouch 1
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            incr frozen
        }
    }
}

puts "lost slack: $slowed cells to RVT, [llength $hold_cells] hold buffers taken out, $frozen pins frozen"
report_corner_slack $case_dir/case_after.corners.txt
write_db $::env(CASE_OUT)
