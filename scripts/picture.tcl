source flow/$::env(PICTURE_LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
# um per pixel; the pictures in the documents are coarser
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $::env(PICTURE_PNG)
