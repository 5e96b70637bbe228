# Clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_place 0
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook cts

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_master [$db findMaster BUFx8_ASAP7_75t_L]

# Add one placed clock buffer and return its output net
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Detach the macros' clock pins, which are joined to the register tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set port [clock_port $iterm]
    lappend macro_clocks [list $inst $pin $port]
    $iterm disconnect
  }
}
puts "flow: [llength $macro_clocks] macro clock pins detached"

# Lay the core clock trunk from the west pin to the middle of the strip
# Buffers sit on the pin's row, every 80 um, and the last one stands at the middle.
set clock_port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set middle_x [expr {$core_lx + $core_width / 2}]
set loads {}
foreach iterm [$clock_port_net getITerms] {
  lappend loads $iterm
}
foreach iterm $loads {
  $iterm disconnect
}
set net $clock_port_net
set steps [expr {int(ceil(($middle_x - $core_lx) / 80.0))}]
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$core_lx + 1.0 + ($middle_x - $core_lx - 1.0) * $step / $steps}]
  set net [clock_buffer clock_trunk$step $trunk_master $net $x $spine_y]
}

# Split the spine east and west in halves, so that every leaf is as far from the middle
# Each level halves the span, and after three levels eight leaves cover equal slices of the strip.
set nodes [list [list $net $middle_x]]
set span [expr {$core_width / 2}]
for {set level 1} {$level <= 3} {incr level} {
  set span [expr {$span / 2}]
  set next {}
  foreach node $nodes {
    lassign $node net x
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span}]
      set name clock_spine${level}_[llength $next]
      lappend next [list [clock_buffer $name $spine_master $net $child_x $spine_y] $child_x]
    }
  }
  set nodes $next
}
set leaf_nets [lmap node $nodes {lindex $node 0}]
set slice [expr {$core_width / [llength $leaf_nets]}]
puts [format "flow: clock spine with %d leaves, slices of %.1f um" [llength $leaf_nets] $slice]

# Hang each sink of the core clock on the leaf of its slice
foreach iterm $loads {
  set x [lindex [inst_xy [$iterm getInst]] 0]
  set leaf [expr {min([llength $leaf_nets] - 1, max(0, int(($x - $core_lx) / $slice)))}]
  $iterm connect [lindex $leaf_nets $leaf]
}

# Legalize the trunk and spine buffers
detailed_placement

# Build the trees under the leaves, the clock gates and the fabric clock
set tree_nets $leaf_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && $gated ne ""} {
      lappend tree_nets $gated
    }
  }
}
lappend tree_nets [[$block findBTerm hclk] getNet]
set tree_names [lmap net $tree_nets {$net getName}]
puts "flow: building trees on [llength $tree_names] nets"
clock_tree_synthesis -clk_nets $tree_names \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx8_ASAP7_75t_L -max_skew 20

# Join each macro clock pin to the net of the nearest register of its clock
set registers {}
foreach candidate [$block getInsts] {
  if {![string match SDF* [[$candidate getMaster] getName]]} continue
  set clock_pin [$candidate findITerm CLK]
  lappend registers [list [clock_port $clock_pin] [$clock_pin getNet] {*}[inst_xy $candidate]]
}
foreach entry $macro_clocks {
  lassign $entry inst pin port
  lassign [inst_xy $inst] macro_x macro_y
  set best ""
  set best_distance 1e9
  foreach register $registers {
    lassign $register register_port net x y
    if {$register_port ne $port} continue
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$inst findITerm $pin] connect $best
}
puts "flow: macro clock pins joined to the register tree"

# Time with the built tree and repair at both corners
read_constraints 1
estimate_parasitics -placement
puts "flow: repair_timing"
repair_timing -setup -hold
detailed_placement
check_placement
report_stage 3_cts
save_stage 3_cts
