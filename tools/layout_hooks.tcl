# LAYOUT HOOKS
# Commands of laypnr that OpenROAD has no equivalent for, behind the names that the
# layout scripts in flow/ call. Another layout tool needs its own version of this file.

# Repair of setup, hold and slew on the routed design: each round reroutes what it
# changed and extracts again.
proc repair_on_routes {setup_margin hold_margin rcx_rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] \
        -route_args [list -output_drc $drc_report]
}

# Holds each named net to the given routing layers.
proc hold_to_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
