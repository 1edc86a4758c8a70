source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/supply.tcl

set design hsr_bank
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design$build_suffix"}]
set sdc_files [dict create func constraints/hsr_bank_func.sdc shift constraints/hsr_bank_shift.sdc]

# SCAN FLOPS
# The bank's scan flops are LVT. At 950 MHz the SS clock-to-output and setup of its RVT
# flops took a sixth of the period, and LVT flops cut its failing endpoints on global
# routes before repair from 621 to 254 (run record "Cause classes at 1.052 ns and the
# attempts that closed them").
set scan_twins [scan_twin_map L]

# FLOORPLAN
# The outline is the product's.
set die_width $bank_die_width
set die_height $bank_die_height
set macro_halo_x 1.08                   ;# room for the pin escapes on M3
set macro_halo_y 0.54
set macros_per_column 4
set tap_distance 25

# BANDS
# Registers and clock gates join a band by name, the first pattern that matches. The
# warp register and its handshake stay beside the warp pins, the rest of the walker
# beside the page banks.
# A product with a second directory column holds the logic in front of it on the spine
# side too (bank_middle_patterns).
set band_patterns [list \
    spine_side [concat $bank_middle_patterns {
                u_queue/* u_pipe/* u_walker/wrp_* u_walker/g_group*.slots_q* u_walker/g_group*.u_gate/*
                u_walker/u_head_gate/* u_walker/ready_q* u_walker/offer_q*
                bank_rst_n* timeout_en_q* timeout_limit_q* tick_q* flush_q* sts_idle*}] \
    second      {u_ages/* u_pool/* u_walker/*}]
set band_fanout 64                      ;# wider nets are buffered and cross once anyway
set band_share_range $bank_band_share_range ;# of the cell area on the spine side
# The spine-side band also carries the wires of the west pins and of the crossings on
# their way to the channels, so its cells are planned sparser than the second band's,
# which comes out near 54%. At equal density the detailed route there did not close.
set spine_band_density 0.42

# PINS
set pin_layer M4
set clock_pin_layer M5
set pin_pitch_tracks 4
set pin_margin 1.08                     ;# from the die corners and between groups
set clock_pin_point $bank_clock_pin_point ;# empty: the placement's clock-load centroid
set clock_pin_tolerance 15             ;# the pin leaves a macro for the nearest channel
set pin_groups {
    requests {req_*}
    control  {cfg_* evt_* sts_* rst_n scan_*}
    warps    {wrp_*}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# POWER GRID
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
set place_density 0.55
set max_utilization 0.60                ;# cells and taps over the free core

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
