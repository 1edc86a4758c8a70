# SCAN SWAP
# Each plain flop becomes its scan twin under the same name. The twin has the same
# D, CLK and QN, so the logic is unchanged while scan_en is low.
# OVERRIDES is a list of instance name patterns, each with a map of its own, which takes
# the place of TWINS for the flops that it matches (the first pattern that matches). The
# patterns see the names without the database's escapes.
proc scan_swap {twins enable_port {overrides {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} continue
        set name [$inst getName]
        foreach {pattern map} $overrides {
            if {[string match $pattern [string map {\\ {}} $name]]} { set twins_here $map; break }
        }
        if {![info exists twins_here]} { set twins_here $twins }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins_here $master_name]] $name]
        unset twins_here
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# SCAN STITCH
# Chains are cut from the placed flops in bands of equal count from south to north.
# Each chain runs east along the lower half of its band and back west along the upper
# half, so that both ends lie near the pins on the west edge. QN feeds SI, so every
# chain inverts at each flop.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set location [$inst getLocation]
        lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
    return $flops
}

proc scan_order {flops chain_count} {
    set by_y [lsort -real -index 2 $flops]
    set total [llength $by_y]
    set chains {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set band [lrange $by_y [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
        lappend chains [lmap flop [concat $outward $inward] { lindex $flop 0 }]
    }
    return $chains
}

# A level can stitch a part of its flops onto chains from the port bit first on.
proc scan_stitch {chain_count in_port out_port {first 0} {flops {}}} {
    set block [ord::get_db_block]
    if {![llength $flops]} { set flops [scan_flops] }
    set chains [scan_order $flops $chain_count]
    set lengths {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set bit [expr {$first + $k}]
        set previous [scan_port_net $block "$in_port\[$bit\]"]
        foreach inst [lindex $chains $k] {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
        }
        scan_drive_port $block "$out_port\[$bit\]" $previous
        lappend lengths [llength [lindex $chains $k]]
    }
    return $lengths
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Its tie cell goes, and the port moves onto the
# chain's last net.
proc scan_drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
}
