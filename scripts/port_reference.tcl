# Probe of the top's port references: where an input's budget starts, and the hold of
# the worst L1 fill bus input, in a session like the flow's own. The budgets count
# from a register that the constraints choose when they are read, at the mean clock
# arrival of the timing at hand, so the probe reads them before or after the routed
# top's extracted wires (PROBE_ORDER sdc_first or spef_first), with one corner loaded
# or with both (PROBE_CORNERS SS, FF or both).
source flow/hsr_top/setup.tcl

set order $::env(PROBE_ORDER)
set corners $::env(PROBE_CORNERS)
set endpoint $::env(PROBE_ENDPOINT)
if {$order ni {sdc_first spef_first}} { error "port reference: PROBE_ORDER must be sdc_first or spef_first" }
set_thread_count $::env(THREADS)

# LIBRARIES
set kit_macro_libs [lsearch -all -inline -not -glob $macro_libs $block_dir/*]
if {$corners eq "both"} {
    define_corners slow fast
    set scenes {slow SS fast FF}
    foreach {corner kit} $scenes {
        foreach lib [concat [kit_libs $kit] $kit_macro_libs $block_dir/${block_master}_$kit.lib] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set scenes [list [string tolower $corners] $corners]
    foreach lib [concat [kit_libs $corners] $kit_macro_libs $block_dir/${block_master}_$corners.lib] {
        read_liberty $lib
    }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# CONSTRAINTS AND WIRES
source $platform_dir/setRC.tcl
if {$order eq "spef_first"} {
    read_spef $build_dir/final.spef
    read_sdc [dict get $sdc_files func]
} else {
    read_sdc [dict get $sdc_files func]
    read_spef $build_dir/final.spef
}

# RESULTS
# The input's reference is the clock arrival that the path's launch side reports.
set pins [get_pins -quiet $endpoint]
if {![llength $pins]} { error "port reference: no pin $endpoint" }
foreach {name kit} $scenes {
    set corner_arg [expr {$corners eq "both" ? [list -corner $name] : {}}]
    sta::redirect_string_begin
    report_checks -path_delay min {*}$corner_arg -to $pins -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start]
        || ![regexp {\n\s*([-\d.]+)\s+[-\d.]+\s+clock network delay \(propagated\)\n\s*[-\d.]+\s+[-\d.]+ [v^] input external delay} $text -> reference]
        || ![regexp {\n\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "port reference: no input path to $endpoint at $kit"
    }
    puts [format "port reference: %s corners %s, %s at %s: input %s counts from %.1f ps, hold %.1f ps" \
        $order $corners $endpoint $kit $start $reference $slack]
}
