# Clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_place 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook cts

# Detach the macros' clock gates
# Each macro pin hangs on a clock gate of its own. Left on the clock nets, the builder gives the gates a tree of
# their own that is far earlier than the registers', so they are joined to the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set driver [net_driver [$iterm getNet]]
    set gate [expr {[lindex $driver 0] eq "pin" ? [[lindex $driver 1] getInst] : ""}]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
      error "flow: [$inst getName]/$pin is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set port [clock_port $gate_clock]
    if {[[$gate_clock getNet] getName] ne $port} {
      error "flow: the clock gate of [$inst getName]/$pin is not on the $port port's own net"
    }
    lappend macro_clocks [list $inst $pin $port $gate]
    $gate_clock disconnect
  }
}
puts "flow: [llength $macro_clocks] macro clock gates detached"

# Build both trees from their ports
# The builder balances the branches behind the clock gates against the free ones. From the clk pin at the middle
# of the west edge it lays a trunk to the middle of the strip and branches east and west from there. hclk gets a
# tree of three levels in the west band.
puts "flow: clock_tree_synthesis"
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters -max_skew 40

# Keep repair off the spare flops, now that the tree has given them their leaves
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Find the port of a clock pin through buffers alone
proc buffered_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set inst [[lindex $driver 1] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Collect the leaf buffers of the registers that no clock gate covers
set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver [net_driver [$clock_pin getNet]]
  if {[lindex $driver 0] ne "pin"} continue
  set buffer [[lindex $driver 1] getInst]
  if {[dict exists $seen [$buffer getName]]} continue
  dict set seen [$buffer getName] 1
  set port [buffered_port $clock_pin]
  if {$port ne ""} {
    dict lappend leaf_buffers $port [list $buffer {*}[inst_xy $buffer]]
  }
}

# Give each macro clock gate a leaf buffer, fed from two levels above the nearest leaf of its clock
# The gate and buffer stand in for one level of the register tree, so that the macro's edge comes about one buffer
# ahead of the registers'. The macros' inputs need 50 ps of hold, which the earlier edge covers for the most part,
# and their setup and read paths have the time to spare. The gate and buffer sit beside the feed's driver, and the
# long wire to the macro hangs on the strong buffer's output, so that it does not slow the feed's edge.
set macro_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $macro_clocks {
  lassign $entry inst pin port gate
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $leaf_buffers $port] {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  set input [[$best findITerm A] getNet]
  set neighbour $best
  foreach level {1 2} {
    set driver [net_driver $input]
    if {[lindex $driver 0] ne "pin"} break
    set neighbour [[lindex $driver 1] getInst]
    set input [[$neighbour findITerm A] getNet]
  }
  set leaf [odb::dbInst_create $block $macro_clock_master macro_clock_buffer$count]
  set macro_net [[$inst findITerm $pin] getNet]
  set net [odb::dbNet_create $block macro_clock$count]
  $net setSigType CLOCK
  $macro_net setSigType CLOCK
  [$gate findITerm CLK] connect $input
  [$inst findITerm $pin] disconnect
  [$leaf findITerm A] connect $macro_net
  [$leaf findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $gate setLocation {*}[$neighbour getLocation]
  $gate setPlacementStatus PLACED
  $leaf setLocation {*}[$neighbour getLocation]
  $leaf setPlacementStatus PLACED
  puts [format "flow: %s/%s gated beside %s, %.1f um from %s" [$inst getName] $pin [$neighbour getName] $best_distance [$best getName]]
  incr count
}
detailed_placement

# Time with the built tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then the ends that miss hold, at both corners
# The timing aims at sign-off with crosstalk, so a hold margin here would pay for it twice. At 10 ps it padded
# about 5,800 scan links that met hold by under 10 ps on run L1, most of which the routed wires then cover.
puts "flow: repair_timing -setup"
repair_timing -setup -setup_margin 10
puts "flow: repair_timing -hold"
repair_timing -hold -hold_margin 0 {*}$::hold_repair_options
detailed_placement
check_placement
report_stage 3_cts
report_design_area
save_stage 3_cts
