# STAGE INPUT AND OUTPUT
proc stage_open {input} {
    global tech_lef cell_lefs macro_lefs macro_libs
    set_thread_count $::env(THREADS)
    foreach lib [concat [kit_libs SS] $macro_libs] { read_liberty $lib }
    if {[file extension $input] eq ".odb"} {
        read_db $input
        return
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {[file extension $input] eq ".def"} {
        read_def $input
    } else {
        read_verilog $input
        link_design $::design
    }
}

proc stage_constraints {mode} {
    read_sdc [dict get $::sdc_files $mode]
    source $::platform_dir/setRC.tcl
}

proc stage_save {name} {
    file mkdir $::build_dir
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# QUERIES
proc macro_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $::macro_master && [string match $pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ROUTER VIOLATIONS
# A detailed route that ends with a few violations is given up to ROUNDS more rounds:
# every signal net that the router's report names loses its wires and is routed again
# on its global route, with the other nets as they stand. Returns the violations left.
proc drc_count {file} {
    if {![file exists $file]} { return 0 }
    set input [open $file]
    set count [llength [regexp -all -inline -line {^violation type} [read $input]]]
    close $input
    return $count
}

proc reroute_violations {drc_file rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set count [drc_count $drc_file]
        if {!$count} { return 0 }
        set input [open $drc_file]
        set text [read $input]
        close $input
        set block [ord::get_db_block]
        set nets {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets $net
        }
        set nets [lsort -unique $nets]
        if {![llength $nets]} { return $count }
        puts "route: round $round after $count violations: [llength $nets] nets lose their wires and are routed again"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $drc_file
    }
    return [drc_count $drc_file]
}
