# Layout picture

source [file join [file dirname [info script]] load_layout.tcl]
set image $::env(LAYOUT_IMAGE)
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Show the cells, the macros and the M4 wires, which carry the long buses
# The other layers cover the cells at this scale.
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Fit the picture within 1000 by 250 pixels
set resolution [expr {max($width / 1000.0, $height / 250.0)}]
save_image -area [list 0 0 $width $height] -resolution $resolution $image
puts "wrote $image"
