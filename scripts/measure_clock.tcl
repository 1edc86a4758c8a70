set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
set def_file $::env(MEASURE_DEF)
source flow/$level/setup.tcl

proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }
set block_entries [setting MEASURE_BLOCKS]
set spef_entries [setting MEASURE_SPEF]
set taps [setting MEASURE_TAPS]

# LIMITS
set insertion_limit 595.0               ;# ps, port to every flop and macro clock pin
set skew_limit 100.0                    ;# ps, across every sink of a clock
set tap_spread_limit 20.0               ;# ps, across the H-tree taps

set failures {}
proc figure {name value limit} {
    set ok [expr {$value <= $limit}]
    puts [format "measure: %s %.1f %.1f %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { lappend ::failures $name }
}

# FLAT LAYOUT
# A block instance is replaced by the cells of the block's own DEF, placed through the
# instance's orientation, and the nets on the block's pins join the nets that the
# instance had at the level above. The levels are flattened as layouts because the
# timer drops the wire of a net that crosses a hierarchical pin: a netlist of both
# levels with a SPEF for each gave the taps no wire delay at all. Note that the
# placement estimate of a net on a block's pin runs straight from its driver to its
# loads, not through the pin, which put the north taps 6 ps behind the south at SS.
proc mirror_of {orient} {
    switch $orient {
        R0 { return {0 0} }
        MY { return {1 0} }
        MX { return {0 1} }
        R180 { return {1 1} }
        default { error "orientation $orient can't be flattened" }
    }
}

proc orient_of {flip_x flip_y} { lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}] }

proc flatten_block {name child_def lefs} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set parent [$block findInst $name]
    if {$parent eq "NULL"} { error "no block instance $name" }

    if {![file exists $child_def]} { error "no DEF at $child_def for $name" }
    set child_db [odb::dbDatabase_create]
    foreach lef $lefs { odb::read_lef $child_db $lef }
    odb::read_def [$child_db getTech] $child_def
    set child [[$child_db getChip] getBlock]

    set box [$parent getBBox]
    lassign [list [$box xMin] [$box yMin] [$box getDX] [$box getDY]] left bottom width height
    set die [$child getDieArea]
    if {[$die dx] != [[$parent getMaster] getWidth] || [$die dy] != [[$parent getMaster] getHeight]} {
        error "$child_def is not the size of [[$parent getMaster] getName]"
    }
    lassign [mirror_of [$parent getOrient]] flip_x flip_y

    # nets of the block's pins
    set outer [dict create]
    foreach iterm [$parent getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set outer [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set prefix [string map {/ \\/} $name]\\/
    set nets [dict create]
    set pins [dict create]
    foreach net [$child getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set joined {}
        foreach bterm [$net getBTerms] {
            if {[dict exists $outer [$bterm getName]]} { lappend joined [dict get $outer [$bterm getName]] }
        }
        set joined [lsort -unique $joined]
        if {[llength $joined] > 1} { error "[$net getName] of $child_def joins [llength $joined] nets of the level above" }
        if {[llength $joined]} {
            dict set nets $net [lindex $joined 0]
            foreach bterm [$net getBTerms] { dict set pins "$name/[$bterm getName]" $net }
        } else {
            dict set nets $net [odb::dbNet_create $block $prefix[$net getName]]
        }
    }
    odb::dbInst_destroy $parent

    # cells
    foreach inst [$child getInsts] {
        set master [$db findMaster [[$inst getMaster] getName]]
        if {$master eq "NULL"} { error "no master [[$inst getMaster] getName] at the level above" }
        set copy [odb::dbInst_create $block $master $prefix[$inst getName]]
        lassign [mirror_of [$inst getOrient]] inst_x inst_y
        $copy setOrient [orient_of [expr {$inst_x ^ $flip_x}] [expr {$inst_y ^ $flip_y}]]
        set cell [$inst getBBox]
        set x [expr {$left + ($flip_x ? $width - [$cell xMax] : [$cell xMin])}]
        set y [expr {$bottom + ($flip_y ? $height - [$cell yMax] : [$cell yMin])}]
        $copy setLocation $x $y
        $copy setPlacementStatus [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} ? "FIRM" : "PLACED"}]
        set placed [$copy getBBox]
        if {[$placed xMin] != $x || [$placed yMin] != $y || [$placed xMin] < $left || [$placed yMin] < $bottom
            || [$placed xMax] > $left + $width || [$placed yMax] > $bottom + $height} {
            error "[$copy getName] did not land at $x $y inside $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $nets $net]} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [dict get $nets $net]
        }
    }

    # The loads of each pin's net inside the block stand for the pin in a tap.
    dict for {pin net} $pins {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "$name/[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            }
        }
        dict set ::boundary $pin $loads
    }
    odb::dbDatabase_destroy $child_db
}

# The latency of a clock edge at a pin, from the late arrivals. Every figure is taken
# from the late side alone, so the derates scale the skew and add no spread of their own.
# The edge at the pin is counted from the same edge at the source. An inverting tree
# would therefore read half a period late, which fails the limits rather than passing.
proc latency {pin clock edge} {
    set arrival [get_property $pin arrival_max_$edge]
    set index [expr {$edge eq "rise" ? 0 : 1}]
    set time [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] $index]]}]
    if {![string is double -strict $arrival] || $time < 0} {
        error "[get_full_name $pin] has no $edge of [get_name $clock] after its source edge (arrival $arrival)"
    }
    return $time
}

# The edge that a sink samples on, from its setup and hold checks or clock-to-output
# arcs, kept for each cell and pin.
proc active_edge {pin} {
    set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    if {[info exists ::active_edges($key)]} { return $::active_edges($key) }
    set edges {}
    foreach arc_set [get_timing_edges -from $pin] {
        if {[$arc_set role] ni {setup hold "Reg Clk to Q"}} continue
        foreach arc [$arc_set timing_arcs] { lappend edges [$arc from_edge_name] }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || [lindex $edges 0] ni {rise fall}} { error "$key samples on {$edges}" }
    set ::active_edges($key) [lindex $edges 0]
}

# A tap is a leaf pin, the pin of a flattened block (timed at the loads inside), or a
# net (timed at its latest load).
proc tap_latency {name} {
    if {[dict exists $::boundary $name]} {
        set loads [lmap load [dict get $::boundary $name] { get_pins $load }]
    } elseif {[llength [set pin [get_pins -quiet $name]]] == 1} {
        set loads [list $pin]
    } elseif {[llength [set net [get_nets -quiet $name]]] == 1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
    } else {
        error "no pin or net $name for a tap"
    }
    if {![llength $loads]} { error "tap $name has no load" }
    set latest {}
    foreach load $loads {
        set clocks [get_property $load clocks]
        if {[llength $clocks] != 1} { error "tap $name has [llength $clocks] clocks at [get_full_name $load]" }
        set time [latency $load [lindex $clocks 0] rise]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    return $latest
}

if {[catch {
    if {$corner ni {SS FF}} { error "corner $corner, expected SS or FF" }
    set_thread_count $::env(THREADS)

    # LIBRARIES AT THE CORNER
    # A block read as a macro has a view for each corner, of which the level's setup
    # names the SS one. A flattened block needs no view.
    set block_libs {}
    if {[info exists block_dir]} { set block_libs [lsearch -all -inline -glob $macro_libs $block_dir/*] }
    foreach lib [kit_libs $corner] { read_liberty $lib }
    foreach lib $macro_libs {
        if {$lib ni $block_libs} {
            read_liberty $lib
        } elseif {$block_entries eq ""} {
            read_liberty [regsub {_SS\.lib$} $lib _$corner.lib]
        }
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {![file exists $def_file]} { error "no DEF at $def_file" }
    read_def $def_file

    # BLOCKS
    set boundary [dict create]
    if {[llength $block_entries] && ![info exists block_dir]} { error "$level has no blocks to flatten" }
    foreach entry $block_entries {
        set child_lefs [concat [list $tech_lef] $cell_lefs [lsearch -all -inline -not -glob $macro_lefs $block_dir/*]]
        if {![regexp {^([^=]+)=(.+)$} $entry -> name child_def]} { error "block entry $entry, expected INSTANCE=DEF" }
        flatten_block $name $child_def $child_lefs
    }

    # CONSTRAINTS AND PARASITICS
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files func]
    source $platform_dir/setRC.tcl
    # The platform prices clock wires at no layer of the kit. The clock stages of both
    # levels price every tree as M5, the slowest of their clock layers, and so does this.
    set_wire_rc -clock -layer M5
    if {$spef_entries eq ""} {
        estimate_parasitics -placement
    }
    foreach entry $spef_entries {
        if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
            read_spef -path $path $file
        } else {
            read_spef $entry
        }
    }
    set_propagated_clock [all_clocks]

    # A SPEF that misses a net of the tree would leave its wire out of every figure.
    if {[llength $spef_entries]} {
        with_output_to_variable report { report_parasitic_annotation -report_unannotated }
        set missing {}
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin] && [llength [set port [get_ports -quiet $name]]]} { set pin [sta::get_port_pin $port] }
            if {[llength $pin] == 1 && [sta::is_clock $pin]} { lappend missing $name }
        }
        if {[llength $missing]} {
            error "[llength $missing] clock drivers without full parasitics: [join [lrange $missing 0 5] {, }]"
        }
    }

    # SINKS
    # Every Liberty clock pin of a cell is a sink, except where the cell passes the clock
    # on, as a clock gate does. A spare flop whose clock pin is still on its tie is left
    # out, and one that an ECO put on the tree is a sink like any other.
    set sinks [dict create]
    set unclocked {}
    set idle_spares 0
    foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set passes 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set passes 1 }
        }
        if {$passes} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks] && [regexp {(^|/)spare_r\d+_c\d+_[a-z0-9]+_\d+$} [get_full_name $cell]]} {
            incr idle_spares
            continue
        }
        if {[llength $clocks] != 1} {
            lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
            continue
        }
        set clock [lindex $clocks 0]
        dict lappend sinks [get_name $clock] [list $pin [latency $pin $clock [active_edge $pin]]]
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] sinks without exactly one clock: [join [lrange $unclocked 0 5] {, }]"
    }
    if {![dict size $sinks]} { error "no clock reaches a sink" }
    puts "measure spares of $level at $corner: $idle_spares spare flops on their ties, left out of the sinks"

    # FIGURES
    set layout [join [concat [list [file tail $def_file]] [lmap entry $block_entries { lindex [split $entry =] 0 }]] " + "]
    set parasitics [expr {$spef_entries eq "" ? "placement estimate" : "[llength $spef_entries] SPEF"}]
    dict for {name entries} $sinks {
        set sorted [lsort -real -index 1 $entries]
        lassign [lindex $sorted 0] first_pin first
        lassign [lindex $sorted end] last_pin last
        puts [format "clock: %s of %s at %s, %s, %s, %d sinks, earliest %s, latest %s" $name $level $corner \
            $layout $parasitics [llength $entries] [get_full_name $first_pin] [get_full_name $last_pin]]
        figure ${name}_insertion_max_${corner}_ps $last $insertion_limit
        figure ${name}_insertion_min_${corner}_ps $first $insertion_limit
        figure ${name}_skew_${corner}_ps [expr {$last - $first}] $skew_limit
    }

    if {[llength $taps]} {
        if {[llength $taps] < 2} { error "a tap spread needs two taps or more, got {$taps}" }
        set times [lmap tap $taps { tap_latency $tap }]
        puts [format "taps: %s" [join [lmap tap $taps time $times { format "%s %.1f" $tap $time }] {, }]]
        figure tap_spread_${corner}_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $tap_spread_limit
    }
} message]} {
    puts "measure: FAIL the clock of $level at $corner could not be measured: $message"
    exit 2
}

if {[llength $failures]} {
    puts "measure clock of $level at $corner: [llength $failures] over the limit ([join $failures {, }])"
    exit 1
}
puts "measure clock of $level at $corner: passed"
