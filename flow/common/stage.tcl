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
