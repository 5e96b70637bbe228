# Route the patched nets on M2 to M4 alone

# A routed database keeps every older wire in the detailed router's reach, and with the top layer lowered to M4
# the router counts each wire above it as a violation. In this session the other nets' wires near the patch become
# obstructions on M1 to M4 and leave the router's view, so the patched nets route on M2 to M4 around them and no
# other wire moves.
source $::env(FLOW_DIR)/setup.tcl
read_layout_views
read_def $::env(PNR_DIR)/eco_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PNR_DIR)/eco_nets.txt]
set patched [split [string trim [read $file]] \n]
close $file

# Frame the patch
set margin [expr {round(5.0 * $dbu)}]
set window {}
foreach name $patched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set window [list [expr {min([lindex $window 0], [$box xMin])}] [expr {min([lindex $window 1], [$box yMin])}] \
      [expr {max([lindex $window 2], [$box xMax])}] [expr {max([lindex $window 3], [$box yMax])}]]
  }
}
set core [$block getCoreArea]
lassign $window window_lx window_ly window_ux window_uy
set window_lx [expr {max([$core xMin], $window_lx - $margin)}]
set window_ly [expr {max([$core yMin], $window_ly - $margin)}]
set window_ux [expr {min([$core xMax], $window_ux + $margin)}]
set window_uy [expr {min([$core yMax], $window_uy + $margin)}]
puts [format "flow: patch window %.2f %.2f %.2f %.2f" [expr {$window_lx / double($dbu)}] [expr {$window_ly / double($dbu)}] \
  [expr {$window_ux / double($dbu)}] [expr {$window_uy / double($dbu)}]]

# Turn the other wires in the window into obstructions, and the nets out of the router's view
set held_layers {M1 V1 M2 V2 M3 V3 M4}
set obstructions 0
proc obstruct {layer lx ly ux uy} {
  if {[$layer getName] ni $::held_layers} return
  if {$ux <= $::window_lx || $lx >= $::window_ux || $uy <= $::window_ly || $ly >= $::window_uy} return
  odb::dbObstruction_create $::block $layer [expr {max($lx, $::window_lx)}] [expr {max($ly, $::window_ly)}] \
    [expr {min($ux, $::window_ux)}] [expr {min($uy, $::window_uy)}]
  incr ::obstructions
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $patched} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach box [$via getBoxes] {
        obstruct [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      obstruct [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Close the rest of the core to the router
# The die's margins stay open, because the pins on the edges would short with an obstruction.
foreach name {M2 M3 M4} {
  set layer [$tech findLayer $name]
  foreach box [list [list [$core xMin] [$core yMin] $window_lx [$core yMax]] [list $window_ux [$core yMin] [$core xMax] [$core yMax]] \
      [list $window_lx [$core yMin] $window_ux $window_ly] [list $window_lx $window_uy $window_ux [$core yMax]]] {
    if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}
puts "flow: $obstructions obstructions hold the other wires"

# Route
set_routing_layers -signal M2-M4 -clock M2-M4
global_route
detailed_route -output_drc $::env(PNR_DIR)/eco_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(PNR_DIR)/eco_routed.def
