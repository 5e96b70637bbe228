# Pull stray station registers back towards their station on the routed layout

# An unfenced station's register can be drawn away by its loads: on run F10 the read data bus's east station had
# its valid register 59.5 um east of the station's median, past the bus plan's reach of 50 um, pulled towards the
# east output station that it feeds. A fence for the whole station moved the global placement and left the layout
# unroutable (run F9). This stage moves only the registers of the unfenced stations below that lie more than
# pull_start um from their station's median, to pull_to um from it on the same side, legalizes them, repairs what
# the move costs and routes the touched nets again.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
load_stage 6_upsize 1
run_hook pull

set pull_start 45.0
set pull_to 35.0
set stations {
  read_east {^u_attr_buffer[.](u_)?rdata_east_}
}

# Time the layout on the open extractor's parasitics, which sign-off reads too
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_DIR)/6_upsize.rcx.spef
}
report_worst_slack -max
report_worst_slack -min

# Find the strays
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set moves {}
foreach {station pattern} $stations {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name] && [regexp {^SDF|^DFF|^ICG} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend members [list $inst $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  if {![llength $members]} {
    puts "Error: station $station has no registers"
    exit 1
  }
  set xs [lsort -real [lmap member $members {lindex $member 2}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  puts [format "flow: station %s, %d registers, median x %.1f" $station [llength $members] $median]
  foreach member $members {
    lassign $member inst name x
    set offset [expr {$x - $median}]
    if {abs($offset) <= $pull_start} {
      continue
    }
    set target [expr {$median + ($offset > 0 ? $pull_to : -$pull_to)}]
    set width [[$inst getMaster] getWidth]
    set new_x [expr {round(($target * $dbu - $width / 2.0) / $site_width) * $site_width}]
    lappend moves [list $inst $name $x $new_x]
  }
}
if {![llength $moves]} {
  puts "flow: no station register lies more than $pull_start um from its median"
}

# Move them, repair and route again
global_route -start_incremental
foreach move $moves {
  lassign $move inst name x new_x
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation $new_x [$box yMin]
}
if {[llength $moves]} {
  detailed_placement
}
foreach move $moves {
  lassign $move inst name x new_x
  set box [$inst getBBox]
  puts [format "flow: moved %s from x %.1f to x %.1f, y %.2f" $name $x \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
}
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 2 {*}$::hold_repair_options
detailed_placement
route_repaired_stage 6_pull
