# EXTRACTION AS THE SIGN-OFF READS IT
# The timing that a routed stage judges, and the views and flat timing that follow
# from it, rest on parasitics extracted by flow/common/extract.tcl in the open layout
# tool (EXTRACT_CMD), with the sign-off's engine, rules and via resistances. The layout
# tool's own extraction serves only its repair rounds on routes. The session's layout
# goes over as DEF; the SPEF comes back under the stage's name.
proc extract_as_signoff {name} {
    global build_dir tech_lef cell_lefs macro_lefs platform_dir
    set def $build_dir/$name.extract.def
    set spef $build_dir/$name.spef
    set log $build_dir/$name.extract.log
    file delete -force $spef
    write_def $def
    set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs $macro_lefs]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RC) $platform_dir/setRC.tcl
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    if {[catch {exec {*}$::env(EXTRACT_CMD) flow/common/extract.tcl > $log 2>@1} message]} {
        error "extraction failed ($message), see $log"
    }
    if {![file exists $spef]} { error "extraction wrote no $spef, see $log" }
    file delete $def
    read_spef $spef
}
