source flow/hsr_bank/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

stage_open $build_dir/pdn.odb
stage_constraints func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $layout_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
puts "scan chains: [scan_stitch $scan_chain_count $scan_in_port $scan_out_port] flops"

# CLOCK PIN
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {rclk wclk} { lappend sinks [pin_center [$inst findITerm $pin]] }
    } elseif {[$master findMTerm SI] ne "NULL"} {
        lappend sinks [pin_center [$inst findITerm CLK]]
    }
}
puts "clock pin: [place_clock_pin clk [centroid $sinks]] for [llength $sinks] sinks"

# BUFFERS AND LEGALIZATION
buffer_ports -buffer_cell $port_buffer
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 200
detailed_placement
check_placement

stage_save place
write_verilog $build_dir/place.v

# TIMING AT SS
estimate_parasitics -placement
report_stage_timing $build_dir/place
report_stage_cells $build_dir/place
