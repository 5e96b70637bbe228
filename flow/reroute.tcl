# Route again the clock nets that the detailed router took round congestion

# A clock net routed early in the detailed route can come out far longer than its loads need: on layout F16 the
# root net of the setup queue's gated clock was 421 um of wire for loads 112 um apart, and the open extractor that
# sign-off reads gave two of its loads 164.4 and 160.3 ps of slew, over the limit of 160. Its driver is the largest
# buffer of the upsize stage's ladder, and that stage's own extraction read the two pins 4% lower (157.9 and
# 153.1 ps), so nothing mended it. Routed alone on the finished layout, the net took 161 um.
#
# This stage extracts the mended layout and takes each clock net with a load over slew_fraction of the limit. It
# destroys their wires and routes them again, extracts once more, repairs the hold and setup that the new clock
# arrivals move, as the detour stages do, and routes what that repair touched.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
load_stage 6_mend 1
run_hook reroute

set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# Clock nets with a load pin over the margin, at the slow corner, on the wires as they are
proc slow_clock_nets {bound} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $bound} {
      lappend found [list [$net getName] $worst [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] / 1000.0}]]
    }
  }
  return $found
}

# Take the constraints' design-wide slew limit, less a margin for this extraction's low reading
set slew_limit 160.0
set slew_fraction 0.9
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set bound [expr {$slew_fraction * $slew_limit}]
set nets [slow_clock_nets $bound]
puts "flow: [llength $nets] clock nets with a load over [format %.1f $bound] ps of slew"
foreach entry $nets {
  lassign $entry name slew length
  puts [format "flow: %s, %.1f ps at its worst load, %.1f um of wire" $name $slew $length]
}

# Destroy their wires and route them alone
if {[llength $nets]} {
  global_route -start_incremental
  foreach entry $nets {
    set net [$block findNet [lindex $entry 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M6-M7
  detailed_route -output_drc $::env(PNR_DIR)/6_reroute.nets.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 -droute_time_limit 600
  reroute_violations $::env(PNR_DIR)/6_reroute.nets.drc.rpt
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  foreach entry $nets {
    set net [$block findNet [lindex $entry 0]]
    puts [format "flow: %s routed again in %.1f um" [lindex $entry 0] [expr {[[$net getWire] getLength] / 1000.0}]]
  }
  set left [slow_clock_nets $bound]
  puts "flow: [llength $left] clock nets left with a load over [format %.1f $bound] ps of slew: $left"
}
report_worst_slack -max
report_worst_slack -min

# Repair what the new arrivals moved, then route the touched nets again
puts "flow: repairing the rerouted 6_mend layout"
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 3 {*}$::hold_repair_options
detailed_placement
route_repaired_stage 6_reroute
