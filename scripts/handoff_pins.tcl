# Pin order reader for the hand-off checks

# Read the die size, the signal pins and the supply straps of the pin order
set pin_order $::env(HANDOFF_DIR)/lpu_pins.txt
if {![file exists $pin_order]} {
  puts "FAIL: no pin order at $pin_order"
  exit 1
}
set die_size {}
set signal_pins {}
set supply_straps {}
set file [open $pin_order]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    die {
      set die_size [lrange $fields 1 2]
    }
    west -
    east {
      lassign $fields edge position layer direction name use
      dict set signal_pins $name [dict create edge $edge position $position layer $layer direction $direction use $use]
    }
    supply {
      lappend supply_straps [lrange $fields 1 end]
    }
  }
}
close $file
if {[llength $die_size] != 2 || [dict size $signal_pins] == 0 || [llength $supply_straps] == 0} {
  puts "FAIL: $pin_order lacks the die, the signal pins or the supply straps"
  exit 1
}
puts "handoff: pin order lists [dict size $signal_pins] signal pins and [llength $supply_straps] supply straps"
