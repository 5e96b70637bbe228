# Layout picture

source [file join [file dirname [info script]] load_layout.tcl]
set image $::env(LAYOUT_IMAGE)
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Hide the rails and straps, which cover the cells at this scale
foreach layer {M1 M2 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $image
puts "wrote $image"
