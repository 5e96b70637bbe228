# Libraries, corners and parasitics

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PNR_THREADS)
puts "flow: [file tail [info script]] with $::env(PNR_THREADS) threads"

# Load the tool hooks
# A hook file may add options of its router to every hold repair.
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name
  }
}

# Read both corners
# The macros have a typical view only, so it serves both corners and the constraints derate it.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  puts "flow: reading the $corner libraries"
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the layout views
proc read_layout_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# Read the constraints
# The tree is built from the clock tree stage on, which the constraints read from ::clock_tree_built.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  puts "flow: reading $::env(FUNC_SDC) (clock tree built: $tree_built)"
  read_sdc $::env(FUNC_SDC)

  # Free the scan enable, which the functional mode holds low, so that repair sees the shift paths' hold.
  # Its own setup belongs to the scan shift mode's 5 ns period, so it is left out here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Free the test mode pin too, which every mode holds still, because repair leaves the nets of pins under case
  # analysis unbuffered and its net crosses the west band.
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]

  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  run_hook constraints
}

# Set the wire models
# M8 and M9 carry only the grid, and get a small resistance so that grid analysis can run.
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
  set_wire_rc -clock -layer M5
  run_hook wire_models
}

# Load a saved stage
proc load_stage {name tree_built} {
  puts "flow: loading $name"
  read_db $::env(PNR_DIR)/$name.odb
  set_wire_models
  read_constraints $tree_built
}

# Save a stage
# Cells added since the floorplan are joined to the supplies first.
proc save_stage {name} {
  puts "flow: saving $name"
  global_connect
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
}

# Clear the violations that a detailed route left
# The incremental route can keep a knot at a cell's pins that its own rounds do not open. The first round routes
# the nets there anew, and each later one moves the cells at the markers east and west by turns, two sites further
# each time, and routes every net of what moved.
proc reroute_violations {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 4} {incr round} {
    set file [open $report]
    set text [read $file]
    close $file
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]
    set cells {}
    foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend cells $inst
      }
    }
    if {[llength $names] == 0 && [llength $cells] == 0} {
      return
    }

    # Move the cells at the markers and find what legalizing moved with them
    if {$round > 0} {
      set margin [expr {round(0.3 * $dbu)}]
      foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
          [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
        foreach inst [$block getInsts] {
          set cell [$inst getBBox]
          if {[$cell xMin] < [lindex $box 2] && [$cell xMax] > [lindex $box 0] && [$cell yMin] < [lindex $box 3] && [$cell yMax] > [lindex $box 1]} {
            lappend cells $inst
          }
        }
      }
      set before {}
      foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
      }
      set step [expr {($round % 2 ? 2 : -2) * $round}]
      foreach inst [lsort -unique $cells] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step * [[[$inst getMaster] getSite] getWidth]}] $y
      }
      detailed_placement
      set cells {}
      foreach inst [$block getInsts] {
        if {[dict get $before $inst] ne [$inst getLocation]} {
          lappend cells $inst
        }
      }
    }

    # Take out the wires and route again
    foreach inst [lsort -unique $cells] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
    }
    set names [lsort -unique $names]
    puts "flow: routing [llength $names] nets anew at [llength $cells] cells"
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
}

# Report timing at both corners
proc report_stage {name} {
  set report $::env(PNR_DIR)/$name.timing.rpt
  puts "flow: timing of $name"
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}

# Find the driver of a net, a port name or an output pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Centre of an instance in microns
proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}


# Keep repair off the flops without scan twins and the weakest cells
set_dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp33_ASAP7*}
