# Clock arrival of the port registers

# Late rising arrival at a clock pin at the slow corner, in ps
proc latency {iterm} {
  set vertex [lindex [[sta::db_to_sta_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  expr {[sta::time_sta_ui [$path arrival]]}
}

# Find the registers on a port's timing paths, however many cells lie between
# A reset-tree register whose mask gates an output valid is one. The search stops at registers, clock gates and
# macros.
proc trace_registers {start_net forward found} {
  set pending [list $start_net]
  set seen [dict create [$start_net getName] 1]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [$master getName]]} continue
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict set found $inst 1
        continue
      }
      if {[$master isBlock]} continue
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


# Give the port registers that the tree clocks late a light leaf of their own
# The registers on port paths must stay within 30 ps of the mean arrival, and the tree builder's wire estimate
# misses some by more. The registers of a leaf that lie more than 20 ps behind move to a new leaf buffer beside
# them, of the same master and fed from the same net, which drives only them and so switches sooner. That gains
# about 10 ps. A register more than 30 ps behind whose inputs have 80 ps of setup to spare moves a whole buffer up
# instead, which gains 50 to 60 ps, more than the input budgets of most port registers can spare.
proc balance_port_clocks {prefix late_limit whole_limit slack_limit} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[clock_port $clock_pin] eq "clk"} {
      dict set arrivals $inst [latency $clock_pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set port_registers {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk hclk scan_en test_mode}} continue
    set port_registers [trace_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] $port_registers]
  }
  set late {}
  set count 0
  foreach inst [dict keys $port_registers] {
    if {![dict exists $arrivals $inst] || [dict get $arrivals $inst] - $mean <= $late_limit} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [net_driver [$clock_pin getNet]]
    if {[lindex $leaf 0] ne "pin" || ![string match BUF* [[[[lindex $leaf 1] getInst] getMaster] getName]]} continue
    set leaf [[lindex $leaf 1] getInst]
    set input_slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
    if {[dict get $arrivals $inst] - $mean <= $whole_limit || $input_slack < $slack_limit} {
      dict lappend late $leaf $inst
      continue
    }

    # Move a register far behind a whole buffer up
    set old [$clock_pin getNet]
    set feed [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    foreach changed [list $old $feed] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    puts [format "flow: %s moved up from %s, %.1f ps after the mean" [$inst getName] [$leaf getName] \
      [expr {[dict get $arrivals $inst] - $mean}]]
    incr count
  }

  # Move the other late registers of a leaf to a new leaf
  dict for {leaf registers} $late {
    set buffer [odb::dbInst_create $::block [$leaf getMaster] port_clock_buffer${prefix}$count]
    set net [odb::dbNet_create $::block port_clock${prefix}$count]
    $net setSigType CLOCK
    set old [[$leaf findITerm Y] getNet]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach inst $registers {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      lassign [inst_xy $inst] register_x register_y
      set x [expr {$x + $register_x / [llength $registers]}]
      set y [expr {$y + $register_y / [llength $registers]}]
    }
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    foreach changed [list $old [[$leaf findITerm A] getNet]] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    puts [format "flow: %d registers of %s moved to a leaf of their own, up to %.1f ps after the mean" [llength $registers] \
      [$leaf getName] [tcl::mathfunc::max {*}[lmap inst $registers {expr {[dict get $arrivals $inst] - $mean}}]]]
    incr count
  }
  puts [format "flow: mean clock arrival %.1f ps, %d late groups of port registers moved, of %d port registers" $mean $count [dict size $port_registers]]
}
