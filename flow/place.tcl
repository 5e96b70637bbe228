# Placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 1_floorplan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook place
set density 0.68

# Place once for the scan stitch
puts "flow: global placement for the scan stitch"
global_placement -density $density
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer every port that does not already meet a lone buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] in {POWER GROUND} || $name in {clk hclk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name port_buffer$port_buffers -net_name port_net$port_buffers
  incr port_buffers
}
puts "flow: $port_buffers port buffers"

# Delay the core reset input
# In scan shift the tester drives rst_n against the clock tree, and its release must meet removal at the reset
# synchronizer and hold through the test bypass, which the functional constraints leave unchecked. Three delay
# cells cover both at every corner and stay well inside the reset's functional bound of one period.
foreach index {0 1 2} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net rst_n -buffer_name reset_delay$index -net_name reset_delay_net$index
}
set_dont_touch [get_cells reset_delay*]

# Place again, timing driven at both corners
# The placer keeps no buffers of its own timing repair, which on run L4 left about 25,000 buffers and inverter
# pairs, most on the read data and write buses. The repairs after it buffer only what still misses.
puts "flow: timing-driven global placement"
global_placement -timing_driven -incremental -density $density -keep_resize_below_overflow 0
estimate_parasitics -placement

# Repair slew, capacitance and fanout
puts "flow: repair_design"
repair_design
detailed_placement

# Open the pin channels to hold buffers
# The taps in the channels are fixed cells, which a hard blockage would fail in the placement check.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
check_placement
report_stage 2_place
report_design_area
save_stage 2_place
