source flow/hsr_top/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/report.tcl

stage_open $build_dir/pdn.odb
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The timing passes leave the netlist alone, since a new cell would join no region
# and be pushed out of the spine.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SCAN STITCH
# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    global clock_gate_master
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_master} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Each chain has one clock. The axi_clk flops make the last chain, and the clk flops
# share the others. The spine is a tall column, so x and y trade places for the
# stitch. The chains are then cut into stripes from west to east, and each runs north
# and back, with both ends at the scan pins on the south edge.
# The AXI ready flops take the falling edge of axi_clk. Behind a rising-edge flop such
# a flop would take, half a period later, the bit that the other had just taken, and
# the chain would lose one, so they open the axi_clk chain from its scan input.
set core_flops {}
set axi_flops {}
set falling_flops {}
foreach flop [scan_flops] {
    lassign $flop inst x y
    set port [clock_port [$inst findITerm CLK]]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        if {$port ne $scan_axi_clock} { error "[$inst getName] takes the falling edge of '$port'" }
        lappend falling_flops [list $inst $y $x]
    } elseif {$port eq $scan_core_clock} {
        lappend core_flops [list $inst $y $x]
    } elseif {$port eq $scan_axi_clock} {
        lappend axi_flops [list $inst $y $x]
    } else {
        error "[$inst getName] is clocked from '$port'"
    }
}
if {![llength $axi_flops]} { error "no flop on $scan_axi_clock" }
if {[llength $falling_flops] != 3} { error "[llength $falling_flops] flops on the falling edge, expected the 3 ready flops" }
set lead [lmap flop [lsort -real -index 1 [lsort -real -index 2 $falling_flops]] { lindex $flop 0 }]
set core_chains [expr {$scan_chain_count - 1}]
set core_lengths [scan_stitch $core_chains $scan_in_port $scan_out_port $scan_first_chain $core_flops]
set axi_bit [expr {$scan_first_chain + $core_chains}]
set previous [scan_port_net $block "$scan_in_port\[$axi_bit\]"]
set axi_chain [concat $lead [lindex [scan_order $axi_flops 1] 0]]
foreach inst $axi_chain {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
}
scan_drive_port $block "$scan_out_port\[$axi_bit\]" $previous
set axi_lengths [llength $axi_chain]
puts "scan chains: $core_lengths on $scan_core_clock, $axi_lengths on $scan_axi_clock"

# SPARE GROUPS
# Two columns of groups run up the spine, 25 um apart along it, one beside each bank
# pair's edge, and a row of groups 25 um apart lies along the channel between the
# bank pairs. The channel's row stands three rows above the centre, clear of the rows
# where the clock tree's roots and branches are placed by hand. The groups come after
# the stitch, which leaves them out.
set bank_master [[ord::get_db] findMaster $block_master]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_pitch 25
set spare_column_pitch 15
set spine_grid [spare_grid [list $bank_width 0 [expr {$die_width - $bank_width}] $die_height] \
    $spare_column_pitch $spare_pitch]
set channel_y [expr {$die_height / 2 + 3 * $row_height}]
set channel_grid [spare_grid [list 0 $channel_y $die_width $channel_y] $spare_pitch $spare_pitch \
    [expr {[lindex $spine_grid end 0] + 1}] 0]
puts "spares: [place_spare_groups [concat $spine_grid $channel_grid]] cells in\
    [llength $spine_grid] groups along the spine and [llength $channel_grid] along the channel"

# BUFFERS AND LEGALIZATION
# The L1 pins stand over the banks, where no row is, so their buffers would land at
# the ends of the channel. The bus keeps its plain wires from the pins to the spine,
# also through timing repair, whose buffers on them crowded the channel's ends until
# global routing overflowed there.
set l1_nets [get_nets -of_objects [get_ports [concat $west_pins $east_pins]]]
set_dont_touch $l1_nets
buffer_ports -buffer_cell $port_buffer
repair_design
estimate_parasitics -placement

# The AXI ready flops' clock will come ahead of the other axi_clk registers by the
# lead that the clock tree gives them, and repair counts on it from here.
set_clock_latency -$ready_lead [get_pins -of_objects [get_cells $ready_flops] -filter "is_clock"]
repair_timing -setup -setup_margin 0 -max_passes 200
unset_dont_touch $l1_nets

# Repair puts new buffers beside a driver, and in the driver's band, also where the
# wire is long. Every movable cell is held to the band that it stands in (a port
# buffer may stand just past the spine's edge), and a cell outside every band, as in
# the channel, goes free.
set regions [dict create]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set regions [lindex [$region getGroups] 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {round($edge_reach * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set target "NULL"
    dict for {group box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 && $y < $y1} { set target $group; break }
    }
    set current [$inst getGroup]
    if {$current eq $target} continue
    if {$current ne "NULL"} { $current removeInst $inst }
    if {$target ne "NULL"} { $target addInst $inst }
    incr moved
}
puts "regions: $moved cells joined the band that they stand in"
detailed_placement
check_placement

stage_save place
write_verilog $build_dir/place.v

# TIMING AT SS
estimate_parasitics -placement
report_stage_timing $build_dir/place
report_stage_cells $build_dir/place

# SLACK BY KIND OF PATH
# Paths inside the spine (ports included), into the banks and out of them. Every
# timed endpoint counts once, by its worst path.
proc on_bank {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] eq $::block_master}
}

set slacks [dict create spine {} to_banks {} from_banks {}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[on_bank [$path_end pin]]} {
        dict lappend slacks to_banks $slack
    } elseif {[on_bank [$path_end startpoint]]} {
        dict lappend slacks from_banks $slack
    } else {
        dict lappend slacks spine $slack
    }
}
set file [open $build_dir/place.paths.txt w]
dict for {kind values} $slacks {
    set failing [lmap value $values { expr {$value < 0 ? $value : [continue]} }]
    if {![llength $values]} { error "no timed endpoint $kind" }
    set line [format "%s: worst setup slack %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $kind \
        [tcl::mathfunc::min {*}$values] [tcl::mathop::+ 0 {*}$failing] [llength $failing] [llength $values]]
    puts "timing $line"
    puts $file $line
}
close $file
