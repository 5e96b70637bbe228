# Floorplan

source $::env(FLOW_DIR)/setup.tcl
read_layout_views
puts "flow: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design lpu
set_wire_models
read_constraints 0
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Sum the netlist's area
proc sum_area {} {
  set ::cell_area 0.0
  set ::macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      set ::macro_area [expr {$::macro_area + $area}]
    } else {
      set ::cell_area [expr {$::cell_area + $area}]
    }
  }
}
sum_area
puts [format "flow: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the die to the outline of the plan
# The die is 5:1 with the long side east-west: 9,825 sites by 393 rows, 530.55 x 106.11 um.
# The core keeps a 2.16 um margin on every side for the supply ring and the pins' buffers,
# 9,745 sites by 377 rows. The macros' pins are put on the M4 tracks after placement (macros.tcl).
set row_height 0.27
set site_width 0.054
set die_rows 393
set die_sites 9825
set margin_x 2.16
set margin_y 2.16
set rows [expr {$die_rows - 2 * round($margin_y / $row_height)}]
set sites [expr {$die_sites - 2 * round($margin_x / $site_width)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$die_sites * $site_width}]
set die_uy [expr {$die_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts [format "flow: die 0 0 %.3f %.3f, core %.3f %.3f %.3f %.3f, %d rows of %d sites" \
  $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy $rows $sites]
puts [format "flow: starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Scale the planned x positions to the core
set plan_width 510.0
proc plan_x {x} { expr {$::core_lx + $x / $::plan_width * $::core_width} }

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
sum_area
puts [format "flow: cells %.0f um2 with scan flops, utilization %.1f%%" $cell_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
source $::env(FLOW_DIR)/regions.tcl

# Insert taps
# The halo keeps rows clear of the macros' edges, and the taps stay within signoff's 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 5.0

source $::env(FLOW_DIR)/pdn.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
report_design_area
save_stage 1_floorplan
