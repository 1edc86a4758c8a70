# SUPPLY LANDING
# The top's M6 straps cross every bank in rows, and a bank's M5 supply pins are the
# pieces of its straps under those rows, one pin a crossing. Both levels read these
# settings, so the bank's pins and the top's straps always meet. Each row is a ground
# strap at the offset and a power strap one width and spacing above it.
#
# The north banks stand 143.91 um (a bank and the channel) above the south banks,
# which is 27 pitches of 5.33 um, so one regular M6 grid lands on all four. The offset
# keeps the rows 0.4 um or more off the band of the bank's clock pin (y 65.714 to
# 65.998 um in the bank), and leaves at most 2.6 um between a bank edge and its first
# row of either net.
set landing_layer M6
set landing_width 0.288
set landing_spacing 0.096
set landing_pitch 5.33
set landing_offset 2.6
