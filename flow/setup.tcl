# Libraries, corners and parasitics

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PNR_THREADS)
puts "flow: [file tail [info script]] with $::env(PNR_THREADS) threads"

# Load the tool hooks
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
proc save_stage {name} {
  puts "flow: saving $name"
  write_db $::env(PNR_DIR)/$name.odb
  write_def $::env(PNR_DIR)/$name.def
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
