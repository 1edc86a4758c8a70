source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/supply.tcl

set design hsr_top
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design$build_suffix"}]
set sdc_files [dict create func constraints/hsr_top_func.sdc shift constraints/hsr_top_shift.sdc]

# SCAN FLOPS
# The spine's scan flops stay RVT: its paths met 1.052 ns on global routes with them,
# and with LVT flops every short hop of its chains took a hold buffer, 12.3% of the
# top's cell area against the 10% limit (run record "Cause classes at 1.052 ns and the
# attempts that closed them").
# The egress's receive registers are the exception: each drives its warp bits across
# the spine to the output register, and with RVT flops (x1, which the flow does not
# resize) 24 of those nets stayed over the 320 ps slew limit after the route's repair,
# whose fix by buffers in the ECO stage then broke the route. Their LVT twins drive
# harder on the same footprint.
set scan_twins [scan_twin_map $vt_first]
set scan_twin_overrides [list {u_spine/u_egress/*u_receive_*} [scan_twin_map L]]

# The AXI ready flops, on the falling edge of axi_clk, launch a fall that must reach
# its port within half the axi_clk period less the AXI output budget, so each becomes
# the fastest and strongest scan flop of its edge, whatever its plain flop was.
set ready_twins [dict create]
dict for {plain scan} $scan_twins { dict set ready_twins $plain SDFLx4_ASAP7_75t_SL }
set scan_twin_overrides [linsert $scan_twin_overrides 0 {u_spine/u_axi/*_shut*} $ready_twins]
set ready_flops u_spine/u_axi/*_shut*

# The ready flops' falling clock edge comes this far ahead of the other axi_clk
# registers' mean at SS, from a node of the axi_clk tree at least the room before that,
# with delay cells between. The room covers the leaf and its wire from the spine's
# centre to the flops at the south edge, some 110 ps of the falling edge. A register at
# a port may stand 5% of its clock's period from the mean, 105 ps on axi_clk at 950 MHz.
# The lead is set on global routes, where the leaf's long wire reads lighter than on
# the extracted layout: 65 ps there came to 33.6 ps on the extraction, short of the
# 40 ps that the ports need at 950 MHz, so it is 95 ps, and the ECO stage judges the
# ports on the extraction.
set ready_lead 95.0
set ready_leaf_room 130.0

# BANK
# The hardened bank is read like a macro, as its abstract and its SS timing view.
set block_master hsr_bank
set block_dir $build_dir/bank
lappend macro_lefs $block_dir/$block_master.lef
lappend macro_libs $block_dir/${block_master}_SS.lib

# FLOORPLAN
# The die is two banks and the spine wide, and two banks and the channel high. The
# bank's outline comes from its abstract.
set spine_sites 556                     ;# 30.024 um
set channel_rows 23                     ;# 6.21 um
set max_channel 10.0
set macro_halo_x 1.08                   ;# room for the pin escapes on M4
set macro_halo_y 0.27                   ;# keeps the channel's rails off the banks' own
set tap_distance 25
set aspect_ratio [expr {2.0 / 3.0}]
set aspect_tolerance 0.01

# SPINE REGIONS
# Registers are held in bands of the spine by function, and the logic follows them.
# Each request register joins the band beside the bank that it drives.
set region_patterns {
    south          {u_spine/u_ingress/g_lane* u_spine/u_axi/* u_spine/u_regs/* u_spine/u_reset/*}
    south_pair     {u_spine/u_egress/u_south_pair/*}
    l1             {u_spine/u_l1/*}
    north_end      {u_spine/u_egress/u_receive_n* u_spine/u_egress/warp_* u_spine/u_egress/first*
                    u_spine/u_egress/u_gate/*}
}
set request_registers {u_spine/u_ingress/req_*}
set vote_fanout 24                      ;# nets with more pins give no vote
set south_band 70.2                     ;# 260 rows, for S0, S1, AXI and registers at half density

# PINS
set pin_spacing_tracks 2
set south_pin_order {hit_* rst_n axi_rst_n s_axi_* scan_*}
set clock_ports {clk axi_clk}
set north_pins {warp_*}
set west_pins {l1_in_*}
set east_pins {l1_out_*}
set vertical_pin_layers {M5 M7}
set spread_pin_layer M7                 ;# over the north banks, which stop at M5
set clock_pin_layer M7
set l1_pin_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set block_top_layer M5

# POWER GRID
# Straps as {width spacing pitch offset} in um, the ground strap of a pair at the
# offset. M6 lands on the banks' M5 pins in the rows that both levels share, and the
# spine's rails reach M6 through M5. The sizes are derived in the specification's
# floorplan section.
set supply_layer M9
set straps [dict create \
    M5 {0.216 0.072 5.4 2.7} \
    M6 [list $landing_width $landing_spacing $landing_pitch $landing_offset] \
    M7 {0.544 0.544 10.8 4.32} \
    M8 {2.0 2.0 8.0 2.0} \
    M9 {2.0 2.0 8.0 3.0}]
set strap_clearance 0.1                 ;# between a pin and a strap of its layer

# PLACEMENT
set place_density 0.5
set edge_reach 2.0                      ;# of a band, for port buffers at the spine's edge
set max_utilization 0.60                ;# cells and taps over the rows

# SCAN
set scan_chain_count 8
set scan_first_chain 32
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_clock clk
set scan_axi_clock axi_clk              ;# its flops make the last chain alone
set bank_chain_order {u_bank_nw u_bank_ne u_bank_sw u_bank_se}
