# EIGHT-WAY DERIVATIVE
# Eight directory ways a bank, signed off at 850 MHz.
set build_suffix -w8

# BANK OUTLINE
# From the scan-inserted area of the first synthesis at eight ways, at 52% and 2:3,
# with the height snapped to 604 rows so that a bank and the channel are 33 landing
# pitches (run record "Eight-way derivative: first synthesis and outline").
set bank_die_width 97.038
set bank_die_height 163.08

# BANK MACRO COLUMNS
# Two directory columns of four ways. The first faces the spine-side strip and the
# second the strip between the columns, where the ages and the hit compare of all
# eight ways stand.
set bank_strip_shares {0.7 0.75}
set bank_middle_patterns {}
set bank_band_share_range {0.1 0.5}

# The middle columns' macros are stacked over the top 139.32 um with channels of
# about 9 um, as in the four-way bank, and the 23.8 um below them hold rows of the
# second band, which at a full-height stack had 70% of its rows filled and a global
# route over capacity on 21% of the bank.
set bank_stack_height 139.32

# BANK CLOCK PIN
# At the clock-load centroid of the bank's own placement.
set bank_clock_pin_point {}

# CLOCK TREES
# The larger die and bank leave the insertion delay no room with RVT buffers, so both
# levels' trees are built of LVT buffers, which gave back about 40 ps in a bank.
set clock_vt L

# BANK REPAIR
# Setup margin of the bank's repair at placement and after the clock tree. A margin of
# 80 ps left the placement at +142 ps but the global routes at -233 ps, against
# -144 ps without, so there is none. The hold cells on the address and data nets that
# reach register files in both directory columns left up to 650 ps of slew on the
# routed bank, whose repair by the ECO stage then did not route, so the repair on
# global routes checks slew and load again after them.
set bank_setup_margin 0
set bank_repair_after_hold 1

# SUPPLY LANDING
# A pitch of 19 rows (5.13 um): the north banks stand 163.08 + 6.21 = 169.29 um above
# the south banks, which is 33 pitches, so one regular M6 grid lands on all four.
set landing_width 0.288
set landing_spacing 0.096
set landing_pitch 5.13
set landing_offset 2.6
