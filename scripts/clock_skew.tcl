# Clock skew and insertion delay

source [file join [file dirname [info script]] load_layout.tcl]
set corner $::env(CORNER)
set code [dict get {slow SS fast FF} $corner]

# Read one corner's libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take extracted wires on a routed layout, estimates on a placed one
if {$::env(ROUTED)} {
  extract_layout [file rootname $layout].$corner.spef {}
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

# Rising arrival at a clock pin, in ps
# The arrival is taken midway between the early and the late one, as sign-off takes it for the mean arrival that
# the port budgets count from. The late one alone carries the 5% late derate and the upper pin capacitances of
# the Liberty ranges, and reads about 30 ps later at the slow corner.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sides {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend sides [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $sides 0] + [lindex $sides 1]) / 2}
}

# Find the registers on each port's timing paths, however many cells lie between
# A register counts if a path from an input port ends at it or a path to an output port starts at it, so a
# reset-tree register whose mask gates an output valid is one. The search stops at registers and macros.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc trace_registers {start_net forward found} {
  set pending [list $start_net]
  set seen [dict create [$start_net getName] 1]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach next [$inst getITerms] {
        if {!($forward ? [$next isOutputSignal] : [$next isInputSignal])} continue
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [dict exists $seen [$next_net getName]]} continue
        if {[$next_net getSigType] in {POWER GROUND CLOCK}} continue
        dict set seen [$next_net getName] 1
        lappend pending $next_net
      }
    }
  }
  return $found
}
proc port_registers {bterms} {
  set found {}
  foreach bterm $bterms {
    set found [trace_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] $found]
  }
  dict keys $found
}

# Sort the ports by edge
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set skip {clk hclk scan_en test_mode}
set edges {west {} east {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $skip || [string match scan_* $name]} continue
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] < $die_middle ? "west" : "east"}]
  dict lappend edges $edge $bterm
}

set failed 0
foreach clock {clk hclk} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]

  # Insertion delay and skew over every register of the clock
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set value [latency $pin]
    if {$value ne ""} {
      dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $value
    }
  }
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    puts "FAIL: $clock reaches no register"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  puts [format "FIGURE %s_%s_insertion_ps %.1f" $clock $corner $mean]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner [expr {$high - $low}]]

  # Spread at the port registers of each short edge against the mean
  foreach edge {west east} {
    set names [port_registers [dict get $edges $edge]]
    set offsets {}
    set worst 0.0
    set worst_name ""
    foreach name $names {
      if {[dict exists $arrivals $name]} {
        set offset [expr {[dict get $arrivals $name] - $mean}]
        lappend offsets $offset
        if {abs($offset) >= $worst} {
          set worst [expr {abs($offset)}]
          set worst_name $name
        }
      }
    }
    if {[llength $offsets] == 0} continue
    set edge_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] + $mean}]
    puts [format "%s %s %s edge: %d port registers, mean %.1f ps, worst %.1f ps from the mean at %s (window %.1f)" \
      $clock $corner $edge [llength $offsets] $edge_mean $worst $worst_name $window]
    puts [format "FIGURE %s_%s_%s_port_spread_ps %.1f" $clock $corner $edge $worst]
    if {$worst > $window} {
      puts [format "FAIL: %s port registers at the %s edge stand %.1f ps from the mean" $clock $edge $worst]
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "PASS: port registers within the window at the $corner corner"
