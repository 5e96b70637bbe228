# Last slew repair on the extracted routed layout, by driver size alone

# The detour repairs mend slew by inserting buffers, whose new nets the router can take round congestion: on run S3
# a 17.7 um hop between two repair buffers came out as 166.7 um of wire (241 ps at the buffer's input). This stage
# adds no net. It extracts the layout with all its wires, gives each driver of a pin over the slew or capacitance
# limit the smallest stronger master of its kind that meets the limits on the wires as they are, legalizes, and
# routes again only the nets of the cells that changed or moved. It repeats on the new routes up to three times.

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_detour2 1
run_hook upsize

set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Driver ladders, weakest first, by kind
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Pins over the slow corner's slew or capacitance limit, on the wires as extracted
proc limit_violators {} {
  set file $::env(PNR_DIR)/6_upsize.limits.rpt
  report_check_types -max_slew -max_capacitance -violators -corner slow > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  close $handle
  lsort -unique $pins
}

# The driving instance of a violating pin, or an empty string
proc violator_driver {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  set driver [net_driver [$iterm getNet]]
  if {[lindex $driver 0] ne "pin"} {
    return ""
  }
  [lindex $driver 1] getInst
}

# Does any pin of the driver's nets still break a limit
proc driver_clean {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  foreach pin [limit_violators] {
    set slash [string last / $pin]
    set other [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$other eq "NULL" || $other eq ""} continue
    set net [[$other findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getName] in $nets} {
      return 0
    }
  }
  return 1
}

# Give the driver the smallest stronger master that clears its nets, trying its own threshold flavour first
proc upsize_driver {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} {
    puts "flow: no ladder for $master at [$inst getName]"
    return 0
  }
  set ladder [dict get $::ladders $kind]
  set start [lsearch $ladder $kind$size]
  foreach try_flavour [lsort -unique [list $flavour SL]] {
    foreach name [lrange $ladder [expr {$start + 1}] end] {
      set candidate ${name}_ASAP7_75t_$try_flavour
      if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
      replace_cell [$inst getName] $candidate
      if {[driver_clean $inst]} {
        puts "flow: [$inst getName] from $master to $candidate"
        return 1
      }
    }
  }
  puts "flow: no master clears [$inst getName], left at [[$inst getMaster] getName]"
  return 0
}

set ::block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M6-M7
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set pins [limit_violators]
  puts "flow: upsize round $round, [llength $pins] pins over the slew or capacitance limit: $pins"
  if {[llength $pins] == 0} {
    break
  }
  set drivers [lsort -unique [lmap pin $pins {violator_driver $pin}]]
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set changed {}
  foreach inst $drivers {
    if {$inst ne "" && [upsize_driver $inst]} {
      lappend changed $inst
    }
  }
  if {[llength $changed] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "flow: routing [dict size $nets] nets of [llength [lsort -unique $changed]] changed or moved cells anew"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(PNR_DIR)/6_upsize.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  reroute_violations $::env(PNR_DIR)/6_upsize.drc.rpt
}
if {![file exists $::env(PNR_DIR)/6_upsize.drc.rpt]} {
  detailed_route -output_drc $::env(PNR_DIR)/6_upsize.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
check_placement
save_stage 6_upsize

# Report what is left on the stage's own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts "flow: [llength [limit_violators]] pins over the slew or capacitance limit after the upsizing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/6_upsize.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/6_upsize.timing.rpt
