# Power breakdown dump

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set signoff $::env(SIGNOFF_OUT)
set scan_sdc $::env(SCAN_SDC)
set dump_file $::env(DUMP)

fconfigure stdout -buffering line
set start [clock seconds]
proc progress {message} {
  puts [format "power_breakdown: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Stop at once on a missing input
foreach path [list $layout $signoff/power/ports.sdc $signoff/activity/activity.tcl $signoff/parasitics/TT.spef \
    $scan_sdc] {
  if {![file exists $path]} {
    puts "FAIL: no file at $path"
    exit 1
  }
}

# Read the typical corner as the power check does, and the fast corner for hold
# The power check's own copies of the macro views carry its power figures, so the typical corner takes them.
define_corners tt ff
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner tt [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    read_liberty -corner ff [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
  }
}
foreach index {0 1 2} macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  set copy $signoff/power/macro$index.lib
  read_liberty -corner tt [expr {[file exists $copy] ? $copy : "$platform/lib/NLDM/$macro.lib"}]
  read_liberty -corner ff $platform/lib/NLDM/$macro.lib
}
progress "read the libraries"

# Read the layout and the sign-off extraction, one file for every corner
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $signoff/parasitics/TT.spef
progress "read $layout and its parasitics"

set dump [open $dump_file w]
proc record {args} {
  puts $::dump [join $args \t]
}
proc plain {name} {
  string map {\\ {}} $name
}
proc centre {inst} {
  set box [$inst getBBox]
  list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
record layout $layout
record signoff $signoff

# Sort the cells by kind
# Hold cells are the repair's hold buffers and every cell of the HB family, whatever placed it.
array set kind {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict set masters $name [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  if {[$master isBlock]} {
    set kind($inst) macro
  } elseif {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} $name]} {
    set kind($inst) register
  } elseif {[string match ICG* $name]} {
    set kind($inst) gate
  } elseif {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    set kind($inst) hold
  } elseif {[regexp {^(BUF|INV)} $name]} {
    set kind($inst) repeater
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    set kind($inst) fill
  } else {
    set kind($inst) logic
  }
}
dict for {name size} $masters {
  record master $name {*}[lmap value $size {format %.4f $value}]
}
progress "sorted [array size kind] cells of [dict size $masters] masters"

# Measure each register's clock pin alone
# The workload's activity is set as the power check sets it, then every other pin of the registers is held
# still, so what is left of a register's internal power is its clock pin's. Where the session lacks the
# timer's setters that the activity file calls, they are given in terms of set_power_activity, with the
# file's transitions a second taken to the nanoseconds of the command units.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {![llength [info commands ::sta::set_power_pin_activity]]} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl
progress "set the workload's activity on [array size ::so::activity] pins and ports"

set scene [sta::find_scene tt]
set total_before 0.0
set registers {}
foreach inst [$block getInsts] {
  if {$kind($inst) ne "register"} continue
  set cell [get_cells [$inst getName]]
  lappend registers $inst $cell
  set total_before [expr {$total_before + [lindex [sta::instance_power $cell $scene] 3]}]
}
foreach {inst cell} $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set name [string map {/ .} [plain [get_full_name $pin]]]
    set duty [expr {[info exists ::so::activity($name)] ? [lindex $::so::activity($name) 1] : 0.5}]
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
set total_after 0.0
set register_rows {}
foreach {inst cell} $registers {
  set clock_pin [$inst findITerm CLK]
  set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  set driver -
  if {$net ne "NULL"} {
    set source [$net getFirstOutput]
    set driver [expr {$source eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [plain [[$source getInst] getName]]}]
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set total_after [expr {$total_after + $total}]
  lappend register_rows [list $inst $cell $driver [format %.6e $internal]]
}
progress [format "registers: %.2f mW with the workload, %.2f mW with only their clock pins toggling" \
  [expr {$total_before * 1e3}] [expr {$total_after * 1e3}]]
record register_power [format %.6e $total_before] [format %.6e $total_after]

# Record the macros' outlines
foreach inst [$block getInsts] {
  if {$kind($inst) ne "macro"} continue
  set box [$inst getBBox]
  record macro [plain [$inst getName]] [[$inst getMaster] getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]
}

# List the clock tree cells with the cells that drive them
set clock_cells {}
foreach inst [$block getInsts] {
  if {$kind($inst) in {register macro fill}} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set parent -
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    set source [$net getFirstOutput]
    set parent [expr {$source eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [plain [[$source getInst] getName]]}]
  }
  lappend clock_cells [list $inst [$output getMTerm] $loads $parent]
}

# Follow repeaters and hold cells back to the cell or port that drives a net
# Returns the kind and name of the source and the number of cells passed.
proc source_of {net} {
  set passed 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list port [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}] $passed]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$::kind($inst) ni {repeater hold} || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $::kind($inst) [plain [$inst getName]] $passed]
    }
    set net [$input getNet]
    incr passed
  }
}

# Find the kind of the cell or port that drives a net
proc driver_kind {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "port" : $::kind([$driver getInst])}
}

# Find the kinds of a net's loads, through repeaters
proc sink_kinds {net {depth 0}} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch $::kind($inst) {
      register {
        dict set kinds [expr {$pin in {SI D SE} ? $pin : "register"}] 1
      }
      macro {
        dict set kinds macro 1
      }
      gate {
        dict set kinds gate 1
      }
      hold {
        dict set kinds hold 1
      }
      repeater {
        set next [$inst findITerm Y]
        if {$depth < 8 && $next ne "NULL" && [$next getNet] ne "NULL"} {
          foreach key [dict keys [sink_kinds [$next getNet] [expr {$depth + 1}]]] {
            dict set kinds $key 1
          }
        } else {
          dict set kinds logic 1
        }
      }
      default {
        dict set kinds logic 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set kinds port 1
    }
  }
  return $kinds
}

# Find a cell's output net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Trace the hold chains
# A chain is a tree of hold cells from the first one whose input another kind of cell or a port drives. Its
# source is followed back through repeaters and other chains, and its sinks are the loads of its cells that are
# no hold cells, followed forward through plain repeaters.
set hold_cells 0
set chains 0
array set hold_names {}
foreach inst [$block getInsts] {
  if {$kind($inst) ne "hold"} continue
  incr hold_cells
  set hold_names([plain [$inst getName]]) 1
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    record chain [plain [$inst getName]] 1 1 none none - 0 none
    incr chains
    continue
  }
  set driver [driver_kind [$input getNet]]
  if {$driver eq "hold"} continue
  lassign [source_of [$input getNet]] source_kind source_name passed
  set members [list $inst]
  set depth 0
  set level [list $inst]
  set sinks {}
  while {[llength $level]} {
    incr depth
    set next_level {}
    foreach cell $level {
      set net [output_net $cell]
      if {$net eq ""} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $kind([$iterm getInst]) eq "hold"} {
          lappend next_level [$iterm getInst]
          lappend members [$iterm getInst]
        }
      }
      foreach key [dict keys [sink_kinds $net]] {
        if {$key ne "hold"} {
          dict set sinks $key 1
        }
      }
    }
    set level $next_level
  }
  set sink_text [expr {[dict size $sinks] ? [join [lsort [dict keys $sinks]] +] : "none"}]
  record chain [plain [$inst getName]] [llength $members] $depth $driver $source_kind $source_name $passed $sink_text
  incr chains
}
progress "$hold_cells hold cells in $chains chains"

# Trace each scan input back to its register or port, counting the hold cells and repeaters between
proc scan_source {net} {
  set holds 0
  set others 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list port [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}] $holds $others]
    }
    set inst [$driver getInst]
    if {$::kind($inst) ni {hold repeater}} {
      return [list $::kind($inst) [plain [$inst getName]] $holds $others]
    }
    if {$::kind($inst) eq "hold"} {
      incr holds
    } else {
      incr others
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none [plain [$inst getName]] $holds $others]
    }
    set net [$input getNet]
  }
}
set scan_pins {}
set pairs {}
foreach {inst cell} $registers {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  dict set pairs [plain [$inst getName]] [scan_source [$input getNet]]
  lappend scan_pins [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
}
progress "traced [dict size $pairs] scan inputs"

# Time hold at the scan inputs in the scan shift mode, fast corner
# The constraints are in the kit's units and read the built tree's latencies.
set_cmd_units -time ps -capacitance fF -resistance kOhm
set ::clock_tree_built 1
read_sdc $scan_sdc
set_propagated_clock [all_clocks]
progress "read $scan_sdc"
set timed {}
foreach end [find_timing_paths -to $scan_pins -path_delay min -scenes ff -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set points [get_property $end points]
  set names [lmap point $points {plain [get_full_name [get_property $point pin]]}]
  set arrivals [lmap point $points {get_property $point arrival}]
  set delay 0.0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set cell [file dirname [lindex $names $index]]
    if {$cell eq [file dirname [lindex $names $index-1]] && [info exists hold_names($cell)]} {
      set delay [expr {$delay + [lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    }
  }
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set launch [lindex $arrivals 0]
  set register [file dirname [lindex $names end]]
  dict set timed $register [list [format %.2f [get_property $end slack]] [format %.2f $delay] \
    [format %.2f $launch] [format %.2f $capture]]
}
progress "timed [dict size $timed] scan inputs for hold"
foreach row $register_rows {
  lassign $row inst cell driver internal
  set arrival -
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin]} {
    set value [get_property $clock_pin arrival_min_rise]
    if {[string is double -strict $value]} {
      set arrival [format %.2f $value]
    }
  }
  record register [plain [$inst getName]] [[$inst getMaster] getName] $driver {*}[centre $inst] $internal $arrival
}
foreach row $clock_cells {
  lassign $row inst mterm loads parent
  set value [get_property [get_pins [$inst getName]/[$mterm getName]] arrival_min_rise]
  set arrival [expr {[string is double -strict $value] ? [format %.2f $value] : "-"}]
  record clock_cell [plain [$inst getName]] [[$inst getMaster] getName] {*}[centre $inst] $loads $parent $arrival
}
dict for {register source} $pairs {
  set timing [expr {[dict exists $timed $register] ? [dict get $timed $register] : {- - - -}}]
  record scan $register {*}$source {*}$timing
}

# Measure a net's routed wire by layer, in um
set wire_walker [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
proc net_layers {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $::wire_walker begin $wire
  while {[$::wire_walker getNextPath $::wire_path]} {
    while {[$::wire_walker getNextShape $::wire_piece]} {
      set shape [$::wire_piece cget -shape]
      if {[$shape isVia]} continue
      set width [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths [[$::wire_piece cget -layer] getName] [expr {max([$shape getDX], [$shape getDY]) - $width}]
    }
  }
  dict map {layer length} $lengths {expr {$length / double($::dbu)}}
}

# Measure the routed wire of every signal and clock net by layer
set layout_wire {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict for {layer length} [net_layers $net] {
    set before [expr {[dict exists $layout_wire $layer] ? [dict get $layout_wire $layer] : 0.0}]
    dict set layout_wire $layer [expr {$before + $length}]
  }
}
dict for {layer length} $layout_wire {
  record layout_wire $layer [format %.1f $length]
}
progress "measured the routed wire of the layout"

# Collect the cells, nets and stations on the paths from a set of stations or ports to the next stations
proc cone {members forward} {
  set queue {}
  foreach member $members {
    if {[string match *dbBTerm $member]} {
      if {[$member getNet] ne "NULL" && [$member getIoType] eq ($forward ? "INPUT" : "OUTPUT")} {
        lappend queue [$member getNet]
      }
      continue
    }
    foreach iterm [$member getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK clk SI SE}} continue
      if {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set nets {}
  set cells {}
  set reached {}
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $nets $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$::kind($inst) in {register macro gate}} {
          if {!$forward || [[$iterm getMTerm] getName] ni {CLK clk SI SE}} {
            dict set reached $inst 1
          }
          continue
        }
        if {[dict exists $cells $inst]} continue
        dict set cells $inst 1
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && ($forward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
            lappend next [$pin getNet]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq ($forward ? "OUTPUT" : "INPUT")} {
          dict set reached $bterm 1
        }
      }
    }
    set queue $next
  }
  dict create nets $nets cells $cells reached $reached
}

# Keep the members that a cone reached
proc within {members reached} {
  lmap member $members {expr {[dict exists $reached $member] ? $member : [continue]}}
}

# Find a station's members by name
proc station {pattern {ports 0}} {
  set found {}
  if {$ports} {
    foreach bterm [$::block getBTerms] {
      if {[regexp $pattern [$bterm getName]]} {
        lappend found $bterm
      }
    }
  } else {
    foreach inst [$::block getInsts] {
      if {$::kind($inst) in {register macro gate} && [regexp $pattern [plain [$inst getName]]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Find the stations of the three long buses, as the bus plan does
# The write ingress keeps the registers between the pins and the middle station, and each group the registers
# that the middle station writes or that feed a near read station, so that counters and flags stay out.
set stations [dict create]
dict set stations feedthrough pins_in [station {^ft_in_(valid|data)} 1]
dict set stations feedthrough west [station {^u_feedthrough\.(u_)?west_}]
dict set stations feedthrough middle [station {^u_feedthrough\.(u_)?middle_}]
dict set stations feedthrough east [station {^u_feedthrough\.(u_)?east_}]
dict set stations feedthrough pins_out [station {^ft_out_(valid|data)} 1]
dict set stations write pins [station {^attr_wr_(valid|slot|beat|data)} 1]
dict set stations write middle [station {^u_attr_buffer\.(u_)?wbus_mid_}]
set ingress [station {^u_attr_buffer\.u_write_ingress\.}]
set ingress [within $ingress [dict get [cone [dict get $stations write pins] 1] reached]]
dict set stations write ingress [within $ingress [dict get [cone [dict get $stations write middle] 0] reached]]
dict set stations read_data near_west [station {^u_attr_buffer\.(u_)?rdata_near_west_}]
dict set stations read_data near_east [station {^u_attr_buffer\.(u_)?rdata_near_east_}]
dict set stations read_data middle [station {^u_attr_buffer\.(u_)?rdata_mid_}]
dict set stations read_data east [station {^u_attr_buffer\.(u_)?rdata_east_}]
dict set stations read_data output [station {^u_attr_buffer\.(attr_rdata|(u_)?rdata_out_)}]
dict set stations read_data pins [station {^attr_rdata} 1]
set segments {
  feedthrough {pins_in west west middle middle east east pins_out}
  write {pins ingress ingress middle}
  read_data {near_west middle near_east east middle output east output output pins}
}
set written [dict get [cone [dict get $stations write middle] 1] reached]
set read [dict merge [dict get [cone [dict get $stations read_data near_west] 0] reached] \
  [dict get [cone [dict get $stations read_data near_east] 0] reached]]
foreach group {0 1 2 3 4 5 6 7} {
  set members [station "^u_attr_buffer\\.g_group\\\[$group\\\]\\."]
  dict set stations write group$group [within $members $written]
  dict set stations read_data group$group [within $members $read]
  dict lappend segments write middle group$group
  dict lappend segments read_data group$group [expr {$group < 4 ? "near_west" : "near_east"}]
}

# Count each bus's repeaters and wire
# A repeater is counted on the layer that carries most of its output net's wire.
dict for {bus pairs} $segments {
  set nets {}
  set cells {}
  foreach {from to} $pairs {
    set forward [cone [dict get $stations $bus $from] 1]
    set backward [cone [dict get $stations $bus $to] 0]
    foreach net [dict keys [dict get $forward nets]] {
      if {[dict exists $backward nets $net]} {
        dict set nets $net 1
      }
    }
    foreach cell [dict keys [dict get $forward cells]] {
      if {[dict exists $backward cells $cell]} {
        dict set cells $cell 1
      }
    }
  }
  set layers {}
  foreach net [dict keys $nets] {
    dict for {layer length} [net_layers $net] {
      dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length}]
    }
  }
  dict for {layer length} $layers {
    record bus_wire $bus $layer [format %.1f $length]
  }
  set repeaters 0
  set counts {}
  foreach cell [dict keys $cells] {
    if {$kind($cell) ni {repeater hold}} continue
    set net [output_net $cell]
    set main -
    set longest 0.0
    if {$net ne ""} {
      dict for {layer length} [net_layers $net] {
        if {$length > $longest} {
          set longest $length
          set main $layer
        }
      }
    }
    dict incr counts "[[$cell getMaster] getName] $main"
    incr repeaters
  }
  dict for {key count} $counts {
    record bus_repeaters $bus {*}$key $count
  }
  set xs {}
  foreach name [dict keys [dict get $stations $bus]] {
    foreach member [dict get $stations $bus $name] {
      lappend xs [lindex [centre $member] 0]
    }
  }
  set bits [llength [dict get $stations $bus [expr {$bus eq "feedthrough" ? "pins_in" : "pins"}]]]
  record bus_span $bus [format %.1f [tcl::mathfunc::min {*}$xs]] [format %.1f [tcl::mathfunc::max {*}$xs]] $bits
  progress "$bus: $repeaters repeaters on [dict size $nets] nets"
}

close $dump
progress "wrote $dump_file"
