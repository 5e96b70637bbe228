# Abstract and pin order read-back check
# The abstract must have the planned outline, every signal pin on the west or the east edge in the order, layer
# and position of the pin order and none on the north or the south edge, every supply pin on an M9 strap of the
# pin order, and every metal layer blocked over the whole die.

fconfigure stdout -buffering line
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
source [file join [file dirname [info script]] handoff_pins.tcl]

# Read the abstract over the kit's technology
set abstract $::env(HANDOFF_DIR)/lpu.lef
if {![file exists $abstract]} {
  puts "FAIL: no abstract at $abstract"
  exit 1
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster lpu]
if {$master eq "NULL"} {
  puts "FAIL: $abstract holds no macro lpu"
  exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc um {value} { format %.3f [expr {$value / $::dbu}] }
set width [$master getWidth]
set height [$master getHeight]

# Compare the size with the pin order's die, which the pin order reader held to the plan
set size [list [um $width] [um $height]]
puts "handoff: abstract is [lindex $size 0] by [lindex $size 1] um, class [$master getType]"
if {$size ne [lmap value $die_size {format %.3f $value}]} {
  fail "abstract is [join $size { by }] um, the die [join $die_size { by }] um"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract is of class [$master getType], not BLOCK"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
  fail "abstract has its origin at $origin_x $origin_y, not at the south-west corner"
}

# Compare each signal pin's edge, layer and position with the pin order
set checked 0
set supply_shapes {}
set found_order {west {} east {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend supply_shapes [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [[$box getTechLayer] getName] \
        $name [um [$box yMin]] [um [$box yMax]] [um [expr {[$box xMax] - [$box xMin]}]]]
    }
    continue
  }
  if {![dict exists $signal_pins $name]} {
    fail "abstract pin $name is not in the pin order"
    continue
  }
  set expected [dict get $signal_pins $name]
  dict unset signal_pins $name
  if {[llength $boxes] != 1} {
    fail "abstract pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[$box yMax] >= $height} {
    set edge north
  } elseif {[$box yMin] <= 0} {
    set edge south
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } else {
    set edge inside
  }
  if {$edge in {west east}} {
    dict lappend found_order $edge [list $position $name]
  }
  set want [list [dict get $expected edge] [dict get $expected layer] [format %.3f [dict get $expected position]]]
  if {[list $edge $layer $position] ne $want} {
    fail "abstract pin $name is $edge $layer $position, the pin order's [join $want]"
    continue
  }
  incr checked
}
puts "handoff: $checked signal pins match the pin order in edge, layer and position"
foreach name [dict keys $signal_pins] {
  fail "pin $name of the pin order is missing from the abstract"
}

# Compare the order along each edge, south to north
foreach edge {west east} {
  set found [lmap pin [lsort -real -index 0 [dict get $found_order $edge]] {lindex $pin 1}]
  set listed [lmap pin [dict get $edge_order $edge] {lindex $pin 0}]
  if {$found ne $listed} {
    set index 0
    while {[lindex $found $index] eq [lindex $listed $index]} {
      incr index
    }
    fail "the $edge edge of the abstract leaves the pin order at place [expr {$index + 1}]:\
      [lindex $found $index] where the pin order has [lindex $listed $index]"
  } else {
    puts "handoff: the $edge edge holds its [llength $found] pins in the pin order"
  }
}

# Compare the supply pins with the straps: each on M9, at the strap's place and width
set expected_shapes [lmap strap $supply_straps {
  lassign $strap x layer net south north strap_width
  list [format %.3f $x] $layer $net [format %.3f $south] [format %.3f $north] [format %.3f $strap_width]
}]
foreach shape $supply_shapes {
  if {[lindex $shape 1] ne "M9"} {
    fail "supply pin [lindex $shape 2] has a shape on [lindex $shape 1] at x [lindex $shape 0], not on M9"
  }
}
set missing {}
foreach shape $expected_shapes {
  if {$shape ni $supply_shapes} { lappend missing $shape }
}
set extra {}
foreach shape $supply_shapes {
  if {$shape ni $expected_shapes} { lappend extra $shape }
}
if {[llength $missing] || [llength $extra]} {
  fail "[llength $supply_shapes] supply pin shapes against [llength $expected_shapes] straps:\
    [llength $missing] straps not in the abstract (first [lindex $missing 0]),\
    [llength $extra] shapes not in the pin order (first [lindex $extra 0])"
} else {
  puts "handoff: [llength $supply_shapes] supply pin shapes on M9 match the straps"
}

# Check that every metal layer is blocked over the whole die
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= $width
      && [$obstruction yMax] >= $height} {
    lappend blocked $layer
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} { lappend open_layers $layer }
}
if {[llength $open_layers]} {
  fail "the abstract does not block [join $open_layers {, }] over the whole die"
} else {
  puts "handoff: M1 to M9 are blocked over the whole die"
}

if {$failures} {
  puts "FAIL: $failures faults in lpu.lef or lpu_pins.txt"
  exit 1
}
puts "PASS: lpu.lef reads back with the planned outline and every pin in the pin order's place"
