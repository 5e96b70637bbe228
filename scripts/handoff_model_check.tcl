# Timing model read-back check of one corner
# The model must read with a port for every pin of the pin order and an arc at every pin except the unread inputs.
# Then it is timed at its ports inside a wrapper, as the layout check timed the routed block (handoff_ports.tcl),
# and every setup and hold slack of every port, edge, clock and operating point must agree with the layout's
# within HANDOFF_TOLERANCE_PS, and exceed it by no more than HANDOFF_OPTIMISM_PS: a model may be more pessimistic
# than the layout by the tolerance, but more optimistic only by the smaller margin. Every port that the layout
# times against a clock must be timed by the model against it, and no other. The wrapper's derates scale the
# model's arcs as a top's derates would.

fconfigure stdout -buffering line
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
source [file join [file dirname [info script]] handoff_pins.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set optimism $::env(HANDOFF_OPTIMISM_PS)
if {![string is double -strict $tolerance] || $tolerance <= 0 || ![string is double -strict $optimism]
    || $optimism <= 0 || $optimism > $tolerance} {
  puts "FAIL: the tolerance '$tolerance' and the optimism '$optimism' are not numbers of ps, the second the smaller"
  exit 1
}
set model $out/lpu_$corner.lib
if {![file exists $model]} {
  puts "FAIL: no lpu_$corner.lib in $out"
  exit 1
}
set layout_ports [handoff_read_ports $out/logs/ports_${corner}_layout.txt]

# Read the timing model
read_liberty $model
set cell [get_lib_cells -quiet lpu_$corner/lpu]
if {$cell eq ""} {
  puts "FAIL: lpu_$corner.lib holds no cell lpu in a library lpu_$corner"
  exit 1
}

# Count the arcs at each port, as the constrained or the related pin
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  foreach port [list [$arc_set from] [$arc_set to]] {
    if {$port ne "NULL"} {
      dict incr arcs [$port name]
    }
  }
}

# Check that every pin has a port and every read pin an arc
set timed 0
set unread 0
dict for {name pin} $signal_pins {
  if {[$cell find_liberty_port $name] eq "NULL"} {
    fail "lpu_$corner.lib has no port $name"
  } elseif {[dict exists $arcs $name]} {
    incr timed
  } elseif {[dict get $pin use] eq "unread"} {
    incr unread
  } else {
    fail "lpu_$corner.lib has no arc at $name"
  }
}
foreach name [dict keys $arcs] {
  if {![dict exists $signal_pins $name]} {
    fail "lpu_$corner.lib has arcs at $name, which is not in the pin order"
  }
}
puts "handoff: lpu_$corner.lib has arcs at $timed ports, and none at the $unread unread inputs"

# Wrap the model in a netlist with the same ports
set buses {}
dict for {name pin} $signal_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list [dict get $pin direction] $bit]
  } else {
    dict set buses $name [list [list [dict get $pin direction] {}]]
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 0]
  if {[llength [lsort -unique [lmap bit $bits {lindex $bit 0}]]] != 1} {
    fail "the bits of $base have more than one direction"
  }
  if {[lindex $bits 0 1] eq ""} {
    lappend declarations "  $direction $base;"
  } else {
    set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
    if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
      fail "the bits of $base are not a contiguous bus"
    }
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  lappend connections ".$base\($base\)"
}
if {$failures} {
  puts "FAIL: $failures faults in lpu_$corner.lib"
  exit 1
}
set wrapper $out/logs/lpu_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module lpu_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  lpu u_lpu ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design lpu_wrapper

# Time the model at its ports
handoff_read_constraints $out/lpu_func.sdc 0
handoff_measure_ports $out/logs/ports_${corner}_model.txt
set model_ports [handoff_read_ports $out/logs/ports_${corner}_model.txt]

# Compare the model's slacks with the layout's
set columns {"setup rise" "setup fall" "hold rise" "hold fall"}
set compared 0
set worst {-1 0.0 ""}
set best {1 0.0 ""}
set faults {}
dict for {key layout_values} $layout_ports {
  lassign $key slew load clock port
  if {![dict exists $model_ports $key]} {
    lappend faults "the model has no timing of $port against $clock at $slew ps and $load fF"
    continue
  }
  if {![dict exists $signal_pins $port]} {
    lappend faults "the layout's port $port is not in the pin order"
    continue
  }
  set unread_port [expr {[dict get $signal_pins $port use] eq "unread"}]
  foreach column $columns layout_value $layout_values model_value [dict get $model_ports $key] {
    set where "$port $column against $clock at $slew ps and $load fF"
    if {$unread_port} {
      if {$model_value ne "INF"} {
        lappend faults "the model times the unread input $port ($column against $clock: $model_value ps)"
      }
      continue
    }
    if {$layout_value eq "INF" || $model_value eq "INF"} {
      if {$layout_value ne $model_value} {
        lappend faults "$where: the layout's slack is $layout_value ps, the model's $model_value ps"
      }
      continue
    }
    set difference [expr {$model_value - $layout_value}]
    incr compared
    if {$difference < [lindex $worst 1]} {
      set worst [list -1 $difference $where]
    }
    if {$difference > [lindex $best 1]} {
      set best [list 1 $difference $where]
    }
    if {$difference < -$tolerance || $difference > $optimism} {
      lappend faults [format "%s: the model's slack is %.1f ps, the layout's %.1f ps (%+.1f ps)" $where \
        $model_value $layout_value $difference]
    }
  }
}
if {[dict size $model_ports] != [dict size $layout_ports]} {
  lappend faults "the model is timed at [dict size $model_ports] port points, the layout at [dict size $layout_ports]"
}
puts [format "handoff: %d slacks compared; the model is at most %.1f ps more pessimistic than the layout (%s)" \
  $compared [expr {-[lindex $worst 1]}] [lindex $worst 2]]
puts [format "handoff: and at most %.1f ps more optimistic (%s)" [lindex $best 1] [lindex $best 2]]
foreach fault [lrange $faults 0 19] {
  fail $fault
}
if {[llength $faults] > 20} {
  fail "and [expr {[llength $faults] - 20}] more gaps"
}
if {$compared == 0} {
  fail "no slack was compared"
}

if {$failures} {
  puts "FAIL: $failures faults in lpu_$corner.lib"
  exit 1
}
puts "PASS: lpu_$corner.lib agrees with the layout at every port, at most $tolerance ps more pessimistic and $optimism ps\
  more optimistic"
