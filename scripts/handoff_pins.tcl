# Pin order reader for the hand-off checks
# The caller defines the proc fail, which counts a fault. A line that this reader does not know stops the check.

# Read the die size, the core, the signal pins and the supply straps of the pin order
set pin_order $::env(HANDOFF_DIR)/lpu_pins.txt
if {![file exists $pin_order]} {
  puts "FAIL: no pin order at $pin_order"
  exit 1
}
set die_size {}
set core_box {}
set signal_pins {}
set edge_order {west {} east {}}
set supply_straps {}
set file [open $pin_order]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  set known 0
  switch [lindex $fields 0] {
    die {
      set known [expr {[llength $fields] == 3 && [string is double -strict [lindex $fields 1]]
        && [string is double -strict [lindex $fields 2]] && $die_size eq ""}]
      set die_size [lrange $fields 1 2]
    }
    core {
      set known [expr {[llength $fields] == 5 && $core_box eq ""}]
      foreach value [lrange $fields 1 4] {
        if {![string is double -strict $value]} { set known 0 }
      }
      set core_box [lrange $fields 1 4]
    }
    west -
    east {
      lassign $fields edge position layer direction name use
      set known [expr {[llength $fields] in {5 6} && [string is double -strict $position]
        && $direction in {input output inout} && $use in {"" unread} && ![dict exists $signal_pins $name]}]
      dict set signal_pins $name [dict create edge $edge position $position layer $layer direction $direction use $use]
      dict lappend edge_order $edge [list $name $position]
    }
    supply {
      lassign $fields - x layer net south north width
      set known [expr {[llength $fields] == 7}]
      foreach value [list $x $south $north $width] {
        if {![string is double -strict $value]} { set known 0 }
      }
      lappend supply_straps [lrange $fields 1 end]
    }
  }
  if {!$known} {
    puts "FAIL: $pin_order line $number is not understood: $line"
    exit 1
  }
}
close $file
if {[llength $die_size] != 2 || [llength $core_box] != 4 || [dict size $signal_pins] == 0
    || [llength $supply_straps] == 0} {
  puts "FAIL: $pin_order lacks the die, the core, the signal pins or the supply straps"
  exit 1
}
puts "handoff: pin order lists [dict size $signal_pins] signal pins and [llength $supply_straps] supply straps"

# Compare the die with the outline of the plan, and the core with its margin
if {![info exists ::env(HANDOFF_DIE)] || [llength $::env(HANDOFF_DIE)] != 2 || ![info exists ::env(HANDOFF_CORE_MARGIN)]} {
  puts "FAIL: HANDOFF_DIE (width and height in um) and HANDOFF_CORE_MARGIN are not set"
  exit 1
}
lassign $::env(HANDOFF_DIE) plan_width plan_height
set plan_margin $::env(HANDOFF_CORE_MARGIN)
set plan_die [list [format %.3f $plan_width] [format %.3f $plan_height]]
if {[lmap value $die_size {format %.3f $value}] ne $plan_die} {
  fail "the pin order's die is [join $die_size { by }] um, the plan's [join $plan_die { by }] um"
}
set plan_core [lmap value [list $plan_margin $plan_margin [expr {$plan_width - $plan_margin}] \
  [expr {$plan_height - $plan_margin}]] {format %.3f $value}]
if {[lmap value $core_box {format %.3f $value}] ne $plan_core} {
  fail "the pin order's core is $core_box um, the plan's $plan_core um ($plan_margin um inside the die)"
}
puts "handoff: die [join $die_size { by }] um, core $core_box um, as planned"

# Check that each edge lists its pins from south to north, inside the die's height
dict for {edge pins} $edge_order {
  set previous 0.0
  foreach pin $pins {
    lassign $pin name position
    if {$position <= $previous || $position >= [lindex $die_size 1]} {
      fail "pin $name at $position um is out of the order of the $edge edge or outside the die"
    }
    set previous $position
  }
}

# Check that every supply strap is an M9 strap inside the die
foreach strap $supply_straps {
  lassign $strap x layer net south north width
  if {$layer ne "M9" || $net ni {VDD VSS} || $south < 0 || $north > [lindex $die_size 1]
      || $x - $width / 2 < 0 || $x + $width / 2 > [lindex $die_size 0]} {
    fail "supply strap $strap is not a VDD or VSS strap on M9 inside the die"
  }
}
