# Abstract read-back check

fconfigure stdout -buffering line
source [file join [file dirname [info script]] handoff_pins.tcl]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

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

# Compare the size with the layout's die
set size [list [format %.3f [expr {[$master getWidth] / $dbu}]] [format %.3f [expr {[$master getHeight] / $dbu}]]]
puts "handoff: abstract is [lindex $size 0] by [lindex $size 1] um, class [$master getType]"
if {$size ne $die_size} {
  fail "abstract is $size um, the die $die_size um"
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract is of class [$master getType], not BLOCK"
}

# Compare each signal pin's layer and position with the pin order
set checked 0
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend supply_shapes [list $name [[$box getTechLayer] getName]]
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
  set position [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$master getWidth] ? "east" : "inside"}]
  if {[list $edge $layer $position] ne [list [dict get $expected edge] [dict get $expected layer] [dict get $expected position]]} {
    fail "abstract pin $name is $edge $layer $position, the layout's [dict get $expected edge] [dict get $expected layer] [dict get $expected position]"
    continue
  }
  incr checked
}
puts "handoff: $checked signal pins match the pin order"
foreach name [dict keys $signal_pins] {
  fail "pin $name is missing from the abstract"
}

# Compare the supply pins with the straps
set expected_shapes [lmap strap $supply_straps {list [lindex $strap 2] [lindex $strap 1]}]
if {[lsort $supply_shapes] ne [lsort $expected_shapes]} {
  fail "abstract has [llength $supply_shapes] supply pin shapes, the layout [llength $expected_shapes] straps"
} else {
  puts "handoff: [llength $supply_shapes] supply pin shapes match the straps"
}

if {$failures} {
  puts "FAIL: $failures faults in lpu.lef"
  exit 1
}
puts "PASS: lpu.lef reads back with the die size and every pin in place"
