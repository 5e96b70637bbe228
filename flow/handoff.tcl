# Abstract and pin order

set platform $::env(PLATFORM_DIR)
set layout $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_DIR)
fconfigure stdout -buffering line
puts "handoff: layout views of [file tail $layout]"

# Read the layout, a database or a DEF
source [file join [file dirname [info script]] handoff_read.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::dbu} }

# Write the abstract
# Every layer is blocked over the whole die, since the neighbours abut the long edges and nothing is routed across.
write_abstract_lef -bloat_occupied_layers $out/lpu.lef
puts "handoff: wrote lpu.lef"

# Sort the pins by edge
# A signal pin belongs on the west or the east edge and touches neither the north nor the south edge; a supply pin
# is an M9 strap.
set rows {west {} east {} supply {}}
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M9"} {
          puts "FAIL: supply pin $name has a shape on $layer, not M9"
          incr failures
        }
        dict lappend rows supply [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] $layer $name \
          [um [$box yMin]] [um [$box yMax]] [um [expr {[$box xMax] - [$box xMin]}]]]
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "FAIL: $name has [llength $boxes] pin shapes"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    puts "FAIL: $name touches the north or the south edge"
    incr failures
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    puts "FAIL: $name is on neither the west nor the east edge"
    incr failures
    continue
  }

  # Mark inputs that drive nothing, which have no timing arc
  set use ""
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} {
    set use unread
  }
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict lappend rows $edge [list $y [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] $name $use]
}

# Write the pin order
set file [open $out/lpu_pins.txt w]
puts $file "# Pin order of lpu, from [file tail $layout]"
puts $file "# Positions in um from the south-west corner of the die. The die line gives its width and height, the core"
puts $file "# line the placement area (west, south, east, north). Signal pins by edge from south to north, at the centre"
puts $file "# of each pin shape; supply straps from west to east."
puts $file [format "die %.3f %.3f" [um [$die dx]] [um [$die dy]]]
puts $file [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach edge {west east} {
  set pins [lsort -real -index 0 [dict get $rows $edge]]
  puts $file "\n# $edge edge, [llength $pins] pins: edge, y, layer, direction, pin"
  foreach pin $pins {
    puts $file [string trimright [format "%-6s %8.3f  %-3s %-7s %s %s" $edge {*}$pin]]
  }
  puts "handoff: [llength $pins] pins on the $edge edge"
}
set straps [lsort -real -index 0 [dict get $rows supply]]
puts $file "\n# supply straps, [llength $straps] shapes: x of the centre, layer, net, south end, north end, width"
foreach strap $straps {
  puts $file [format "supply %8.3f  %-3s %-3s %8.3f %8.3f %6.3f" {*}$strap]
}
close $file
puts [format "handoff: die %.3f by %.3f um, core %.3f %.3f %.3f %.3f um" [um [$die dx]] [um [$die dy]] \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts "handoff: wrote lpu_pins.txt with [llength $straps] supply straps"

if {$failures} {
  puts "FAIL: $failures pins out of place"
  exit 1
}
