# EIGHT-WAY DERIVATIVE
# Eight directory ways a bank, signed off at 850 MHz.
set build_suffix -w8

# BANK OUTLINE
# From the scan-inserted area of the first synthesis at eight ways, at 52% and 2:3,
# with the height snapped to 623 rows so that a bank and the channel are 34 landing
# pitches, and the width to 1,837 sites to keep 2:3. The nearer snap, 604 rows at
# 53.2%, did not route (run record "Eight-way derivative: first synthesis and
# outline").
set bank_die_width 99.198
set bank_die_height 168.21

# BANK MACRO COLUMNS
# Two directory columns of four ways. The first faces the spine-side strip and the
# second the strip between the columns, where the compare of ways 4 to 7 stands. The
# strips are about 11 and 8 um wide: at 8.4 um the west strip left the router's
# violations beside the control pins.
set bank_strip_shares {0.85 0.6}
set bank_middle_patterns {}
# With the split at a quarter of the cells or more on the spine side, 3,610 nets
# crossed the middle columns and the global route overflowed.
set bank_band_share_range {0.1 0.5}
set bank_inner_mouths 0
set bank_mouth_width 3.0

# The middle columns' macros are stacked over the top 139.32 um with channels of
# about 9 um, as in the four-way bank, and the 28.9 um below them hold rows of the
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
# On global routes the clock-tree database missed hold at FF by up to 10 ps, and the
# setup repair, which reached +31.7 ps, was taken back because it cost hold slack
# (-106.7 ps left); with hold repaired first it kept +1.9 ps.
set bank_hold_first 1

# SUPPLY LANDING
# A pitch of 19 rows (5.13 um): the north banks stand 168.21 + 6.21 = 174.42 um above
# the south banks, which is 34 pitches, so one regular M6 grid lands on all four.
set landing_width 0.288
set landing_spacing 0.096
set landing_pitch 5.13
set landing_offset 2.6

# RECEIVE GATES
# The receive gates keep their places in the spine's tree: 20 ps ahead, as in the
# released product, the receive registers held the earliest clock, 461.5 ps at SS
# against the bank registers' 570.0 ps, and the skew across the unit was 108.5 ps.
set receive_lead 0.0
