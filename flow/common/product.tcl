# PRODUCT
# Each product's outline, macro columns, clock pin and supply landing come from its
# own settings file. The released product is the default.
set product [expr {[info exists ::env(HSR_PRODUCT)] ? $::env(HSR_PRODUCT) : "w4"}]
source flow/products/$product.tcl
