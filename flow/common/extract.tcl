# EXTRACTION FOR TIMING
# Runs in OpenROAD, on the DEF of a layout stage: the parasitics that the flow's
# timing judges are extracted by the same engine, rules and via resistances as the
# sign-off's, so that a stage that meets timing on them meets it at sign-off. The
# layout tool's own extraction read the clock nets' capacitance up to 13% lower and
# most signal nets' about 10% higher (release 3.3's top), and missed by up to 13 ps
# on flat paths what it had read as met.
#
# Environment: EXTRACT_LEFS (the technology LEF first), EXTRACT_DEF, EXTRACT_SPEF,
# EXTRACT_RC (the platform's setRC.tcl) and EXTRACT_RULES (the extraction rules).
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. Each via layer takes the one that
# the platform's wire settings give it (in kilohms there), so that vias count as they
# do in the global routes' estimates.
set tech [ord::get_db_tech]
set input [open $::env(EXTRACT_RC)]
set cuts 0
foreach {match layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $input]] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "extract: the wire settings name a via layer $layer that the LEF lacks" }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
close $input
if {!$cuts} { error "extract: no via resistance in $::env(EXTRACT_RC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts via layers given resistance, parasitics written to $::env(EXTRACT_SPEF)"
