# RELEASED PRODUCT
# Four directory ways a bank, signed off at 950 and 850 MHz.
set build_suffix ""

# BANK OUTLINE
# Fixed at RTL freeze from the scan-inserted area, on the 0.054 um site and 0.27 um
# row, with the core filling the die.
set bank_die_width 78.786
set bank_die_height 137.7

# BANK MACRO COLUMNS
# One directory column, its spine-side strip as wide as the spine-side cells need.
set bank_strip_shares {1.0}
set bank_middle_patterns {}
set bank_band_share_range {0.1 0.5}
set bank_inner_mouths 0
set bank_mouth_width 3.0

# The middle columns' macros are stacked over the full height.
set bank_stack_height {}

# BANK CLOCK PIN
# Release 2.2's place, at its placement's clock-load centroid, so that the H-tree's
# taps at the top keep theirs.
set bank_clock_pin_point {35.58 63.696}

# CLOCK TREES
# The released trees are built of RVT buffers.
set clock_vt R

# BANK REPAIR
# Setup margin of the bank's repair at placement and after the clock tree, and whether
# its repair on global routes checks slew and load again after the hold cells.
set bank_setup_margin 0
set bank_repair_after_hold 0
set bank_hold_first 0

# SUPPLY LANDING
# The north banks stand 143.91 um (a bank and the channel) above the south banks,
# which is 27 pitches of 5.33 um, so one regular M6 grid lands on all four. The offset
# keeps the rows 0.4 um or more off the band of the bank's clock pin (y 65.714 to
# 65.998 um in the bank), and leaves at most 2.6 um between a bank edge and its first
# row of either net.
set landing_width 0.288
set landing_spacing 0.096
set landing_pitch 5.33
set landing_offset 2.6

# RECEIVE GATES
# Each receive register group's clock gate comes this far ahead of its place in the
# spine's tree, for the hold of the banks' warp bits into it.
set receive_lead 20.0
