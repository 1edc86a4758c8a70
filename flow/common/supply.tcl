# SUPPLY LANDING
# The top's M6 straps cross every bank in rows, and a bank's M5 supply pins are the
# pieces of its straps under those rows, one pin a crossing. Both levels read these
# settings, so the bank's pins and the top's straps always meet. Each row is a ground
# strap at the offset and a power strap one width and spacing above it. The width,
# spacing, pitch and offset are each product's.
source flow/common/product.tcl
set landing_layer M6
