# Flow check on the routed layout

source [file join [file dirname [info script]] load_layout.tcl]
set failures 0
set pending_hits {}
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the pending list's own keys, those without a colon
set pending {}
if {[file exists $::env(PENDING)]} {
  foreach line [split [read [open $::env(PENDING)]] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
}
proc fail_unless_pending {key message} {
  if {[dict exists $::pending $key]} {
    puts "PENDING: $message ($key: [dict get $::pending $key])"
    dict set ::pending_hits $key 1
  } else {
    fail $message
  }
}

# Read the corner of this session
# Each corner is timed in a session of its own, as sign-off times it: with both loaded, the port budgets at the
# slow corner read 13 ps better than sign-off's.
set corner $::env(CORNER)
set code [dict get {slow SS fast FF} $corner]
puts "check: reading the $corner libraries"
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# Read the constraints and keep what they warn of
# Every warning while the constraints are read is a constraint that matched nothing or could not be applied.
puts "check: reading $::env(FUNC_SDC)"
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
set_propagated_clock [all_clocks]
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
puts "constraints: $sdc_warnings warnings"
if {$sdc_warnings} {
  fail "the constraints gave $sdc_warnings warnings"
}

# Check the layout once, in the slow corner's session
set spef [file rootname $layout].check.spef
set hits_file [file rootname $layout].check.pending
if {$corner eq "slow"} {
  # Check for unconstrained endpoints and unclocked registers
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_log [string trim [utl::teeStringEnd]]
  set setup_lines [llength [lsearch -all -inline -not [split $setup_log "\n"] {}]]
  puts "check_setup: $setup_lines lines"
  if {$setup_lines} {
    fail "check_setup reports $setup_lines lines"
  }

  # Check the placement and the macros
  # The constraints set a variable of the same name, so the core is read again here.
  set core [$block getCoreArea]
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] is outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "placement: [llength $macros] macros checked"

  # Check that every supply pin is connected and that both grids hold together
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
          incr open_supplies
        }
      }
    }
  }
  puts "supplies: $open_supplies unconnected supply pins"
  if {$open_supplies} {
    fail "$open_supplies supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid on $net: $message"
    }
  }

  # Check that every signal net with two or more pins has wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      if {$unrouted < 10} {
        puts "unrouted: [$net getName]"
      }
      incr unrouted
    }
  }
  puts "routing: $unrouted unrouted nets"
  if {$unrouted} {
    fail "$unrouted nets have no wire"
  }

  # Count the router's violations from its last report
  set drc_report $::env(ROUTE_DRC)
  if {![file exists $drc_report]} {
    fail "no router report at $drc_report"
  } else {
    set violations [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
    puts "router: $violations violations in $drc_report"
    if {$violations} {
      fail_unless_pending flow_router_violations "the router left $violations violations"
    }
  }

  # Extract the routed layout
  puts "check: extracting parasitics"
  extract_layout $spef {}
} elseif {[file exists $spef]} {
  puts "check: reading $spef"
  read_spef $spef
} else {
  fail "no parasitics at $spef from the slow corner's session"
}

# Check that every driver with loads has parasitics
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation_log [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation_log]} {
  fail "no report of the parasitic annotation"
}
set unannotated 0
foreach line [split $annotation_log "\n"] {
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]] == 0} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} continue
  set net_name [get_full_name $net]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet $net_name]] > 0} {
    if {$unannotated < 10} {
      puts "unannotated: $name"
    }
    incr unannotated
  }
}
puts "parasitics: $unannotated loaded drivers without parasitics"
if {$unannotated} {
  fail "$unannotated drivers with loads have no parasitics"
}

# Check the worst slack of this corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "FIGURE flow_setup_slack_%s_ps %.1f" $corner $setup]
puts [format "FIGURE flow_hold_slack_%s_ps %.1f" $corner $hold]
if {$setup < 0} {
  report_checks -path_delay max -digits 1
  fail_unless_pending flow_setup_slack [format "setup slack %.1f ps at the %s corner" $setup $corner]
}
if {$hold < 0} {
  report_checks -path_delay min -digits 1
  fail_unless_pending flow_hold_slack [format "hold slack %.1f ps at the %s corner" $hold $corner]
}

# Keep the pending list current
# The slow session hands the keys that it used to the fast one, which checks that every listed key was used.
if {$corner eq "slow"} {
  set file [open $hits_file w]
  puts $file [dict keys $pending_hits]
  close $file
} else {
  if {[file exists $hits_file]} {
    set file [open $hits_file]
    foreach key [read $file] {
      dict set pending_hits $key 1
    }
    close $file
  }
  foreach key {flow_setup_slack flow_hold_slack flow_router_violations} {
    if {[dict exists $pending $key] && ![dict exists $pending_hits $key]} {
      fail "$key is pending, but nothing misses under it"
    }
  }
}

if {$failures} {
  puts "FAIL: $failures flow checks failed at the $corner corner"
  exit 1
}
puts "PASS: the flow checks passed at the $corner corner"
