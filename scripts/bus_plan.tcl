# Bus plan of the routed layout

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set routed $::env(ROUTED)
set plan_dir $::env(BUS_PLAN_DIR)
set station_reach $::env(STATION_REACH)
file mkdir $plan_dir

# Report progress with the time since the start
fconfigure stdout -buffering line
set start [clock seconds]
proc progress {message} {
  puts [format "bus_plan: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Collect the failures
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Stop at once without a layout or a station reach
if {![file exists $layout]} {
  puts "FAIL: no layout at $layout"
  exit 1
}
if {![string is double -strict $station_reach] || $station_reach <= 0} {
  puts "FAIL: the station reach must be a length in um, not '$station_reach'"
  exit 1
}

# Read both corners
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  progress "reading the $corner libraries"
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the layout, a database or a DEF
if {[file extension $layout] eq ".odb"} {
  progress "reading $layout"
  read_db $layout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
} else {
  set ::env(LAYOUT_DEF) $layout
  source [file join [file dirname [info script]] load_layout.tcl]
}

# Check that the signal nets are routed
set wired 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
progress "$wired of $signal_nets signal nets have routed wires"
if {$routed && $wired == 0} {
  puts "FAIL: $layout is not routed"
  exit 1
}

# Extract the routed wires, or estimate them from the placement
# The platform's wire settings also set the via resistances, which the extraction rules lack.
# The constraints take the clock latencies from the built tree when ::clock_tree_built is set.
source $platform/setRC.tcl
set ::clock_tree_built 1
if {$routed} {
  set spef [file join $plan_dir lpu.spef]
  progress "extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  progress "reading the constraints"
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "extracted parasitics"
} else {
  progress "reading the constraints"
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  progress "estimating parasitics from the placement"
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
}

# Sort the cells into stations and logic
# Registers, latches, clock gates and macros end a cone. Buffers and inverters are the repeaters.
progress "sorting the cells"
array set kind {}
set station_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} $name]} {
    set kind($inst) station
    lappend station_cells $inst [string map {\\ {}} [$inst getName]]
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    set kind($inst) repeater
  } else {
    set kind($inst) logic
  }
}

# List the placer's repeaters
# The resizer numbers its cells in one series over all stages, and the timing-driven placement keeps its design
# repairs under the same rebuffer prefix as the later setup repair, so only the placed layout's cell list tells
# the two apart.
set placed_layout $::env(PLACED_LAYOUT)
set placed_repeaters {}
set placed_read 0
if {[file exists $placed_layout]} {
  progress "reading the cell names of [file tail $placed_layout]"
  set file [open $placed_layout]
  set section 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set section 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set section 2
      break
    } elseif {$section == 1 && [regexp {^\s*- (rebuffer\d+) } $line -> name]} {
      dict set placed_repeaters $name 1
    }
  }
  close $file
  set placed_read [expr {$section == 2}]
}
if {!$placed_read} {
  fail "no cell list in $placed_layout, so the repeaters of placement and setup repair can't be told apart"
}

# Tell a repeater's origin by its name
# Names with a hierarchy or of the form _123_ come from synthesis. Rebuffer cells count as unknown when the placed
# layout could not be read.
proc origin {cell} {
  set name [$cell getName]
  if {[regexp {^hold\d+$} $name]} {
    return hold
  } elseif {[regexp {^(load_slew|wire)\d+$} $name]} {
    return slew
  } elseif {[regexp {^rebuffer\d+$} $name]} {
    if {!$::placed_read} {
      return unknown
    }
    return [expr {[dict exists $::placed_repeaters $name] ? "slew" : "setup"}]
  } elseif {[regexp {^remap\d+$} $name]} {
    return setup
  } elseif {[regexp {^port_buffer\d+$} $name]} {
    return port
  } elseif {[string match *.* $name] || [regexp {^_\d+_$} $name]} {
    return netlist
  } elseif {[regexp {^(scan_enable_buffer|reset_delay|macro_clock_buffer|port_clock_buffer)\d+$} $name]
      || [regexp {^(scan_(in|out)\d+_buffer|clkbuf_.*)$} $name]} {
    return other
  }
  return unknown
}
set origins {hold slew setup port netlist other unknown}
set origin_titles {Hold Slew/cap Setup Port Netlist Other Unknown}

# Clock and scan pins are no part of a bus
proc is_data_pin {iterm} {
  expr {[[$iterm getMTerm] getName] ni {CLK clk SI SE}}
}

# Walk through logic, forward from the outputs of a station or back from its data inputs
# The walk stops at the stations and ports on the other side.
proc walk {members forward} {
  set queue {}
  foreach member $members {
    if {[string match *dbBTerm $member]} {
      # Walk forward only from inputs and back only from outputs, since an
      # output port's net also feeds the logic that reads the port back.
      set wanted [expr {$forward ? "INPUT" : "OUTPUT"}]
      if {[$member getNet] ne "NULL" && [$member getIoType] eq $wanted} {
        lappend queue [$member getNet]
      }
      continue
    }
    foreach iterm [$member getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal] && [is_data_pin $iterm]} {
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
      if {[dict exists $nets $net]} continue
      dict set nets $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$::kind($inst) eq "station"} {
          if {!$forward || [is_data_pin $iterm]} {
            dict set reached $inst 1
          }
        } elseif {![dict exists $cells $inst]} {
          dict set cells $inst 1
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && ($forward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
              lappend next [$pin getNet]
            }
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

# Keep the cones of each station, since segments share them
proc cone {direction bus station} {
  set key "$direction $bus $station"
  if {![info exists ::cones($key)]} {
    set ::cones($key) [walk [station_members $bus $station] [expr {$direction eq "forward"}]]
  }
  return $::cones($key)
}

# Find a station's registers, macros, clock gates or ports by name, once
proc station_members {bus station} {
  if {![dict exists $::members $bus $station]} {
    dict set ::members $bus $station [find_station $bus [dict get $::buses $bus stations $station]]
  }
  dict get $::members $bus $station
}

# Keep the members of a station that are fed by one of its fed_by stations and feed one of its feeds stations
# With both relations a station holds only the registers that the bus passes through, and not the counters and
# flags beside them that read or drive it.
proc find_station {bus spec} {
  set pattern [dict get $spec match]
  if {[dict exists $spec ports]} {
    set candidates {}
    foreach bterm [$::block getBTerms] {
      lappend candidates $bterm [$bterm getName]
    }
  } else {
    set candidates $::station_cells
  }
  set found {}
  foreach {candidate name} $candidates {
    if {[regexp $pattern $name]} {
      lappend found $candidate
    }
  }
  foreach {relation direction} {feeds backward fed_by forward} {
    if {![dict exists $spec $relation]} continue
    set near {}
    foreach other [dict get $spec $relation] {
      foreach member [dict keys [dict get [cone $direction $bus $other] reached]] {
        dict set near $member 1
      }
    }
    set kept {}
    foreach member $found {
      if {[dict exists $near $member]} {
        lappend kept $member
      }
    }
    set found $kept
  }
  return $found
}

# Centre x of a cell or a port in microns
proc member_x {member} {
  set box [$member getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# Timer objects of a station, as the start of a segment
proc timer_starts {members} {
  set objects {}
  foreach member $members {
    if {[string match *dbBTerm $member]} {
      lappend objects [get_ports [$member getName]]
    } else {
      lappend objects [get_cells [$member getName]]
    }
  }
  return $objects
}

# Timer objects of a station, as the end of a segment
# Only data pins end a segment, because the scan inputs are timed in the functional mode too.
proc timer_ends {members} {
  set objects {}
  foreach member $members {
    if {[string match *dbBTerm $member]} {
      lappend objects [get_ports [$member getName]]
      continue
    }
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [is_data_pin $iterm]} {
        lappend objects [get_pins [$member getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $objects
}

# Worst path from one station to the next, with its slack, capture clock arrival, pins and arrivals in ps
# The path objects of the timer are freed by the next query, so everything is read from them at once.
proc worst_path {from to delay scene} {
  set worst ""
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set capture [sta::time_sta_ui [$worst target_clk_delay]]
  set points [get_property $worst points]
  set pins [lmap point $points {get_property $point pin}]
  dict create slack [get_property $worst slack] capture $capture pins $pins \
    names [lmap pin $pins {get_full_name $pin}] arrivals [lmap point $points {get_property $point arrival}]
}

# Split the worst hold path of a segment into clock arrivals, data delay and the delay of its hold cells, in ps
# The launch is the clock arrival at the first register, or the arrival at the input port.
proc hold_split {path} {
  set names [dict get $path names]
  set arrivals [dict get $path arrivals]
  set start [lindex [dict get $path pins] 0]
  if {[get_property $start is_port]} {
    set launch [lindex $arrivals 0]
  } else {
    set launch ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        set launch [get_property $pin arrival_min_rise]
      }
    }
  }
  set hold_cells 0.0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set pin [lindex $names $index]
    set previous [lindex $names $index-1]
    if {[regexp {^(hold\d+)/} $pin -> cell] && [string match $cell/* $previous]} {
      set hold_cells [expr {$hold_cells + [lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    }
  }
  set arrival [lindex $arrivals end]
  set capture [dict get $path capture]
  if {$launch eq ""} {
    return [dict create launch - capture $capture skew - data - hold_cells $hold_cells slack [dict get $path slack]]
  }
  dict create launch $launch capture $capture skew [expr {$capture - $launch}] data [expr {$arrival - $launch}] \
    hold_cells $hold_cells slack [dict get $path slack]
}

# Group the members' names, each index kept where every member of the group shares it and shown as [*] elsewhere
# The cell type that synthesis appends to a register's name is left out.
proc families {names} {
  set groups {}
  foreach name $names {
    regsub {\$_[A-Z0-9_]+$} $name {} name
    set indices [regexp -all -inline {\[[0-9]+\]} $name]
    regsub -all {\[[0-9]+\]} $name {[*]} key
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count shared
      set indices [lmap old $shared new $indices {expr {$old eq $new ? $old : "\[*\]"}}]
      dict set groups $key [list [incr count] $indices]
    } else {
      dict set groups $key [list 1 $indices]
    }
  }
  set lines {}
  dict for {key group} $groups {
    lassign $group count indices
    set parts [split [string map {{[*]} \x00} $key] \x00]
    set name [lindex $parts 0]
    foreach index $indices part [lrange $parts 1 end] {
      append name $index $part
    }
    lappend lines [format {``%s`` (%d)} $name $count]
  }
  return $lines
}

# Lay out a table, with the columns listed in left set to the left and the others to the right
proc rst_table {heading rows {left 0}} {
  set widths [lmap cell $heading {string length $cell}]
  foreach row $rows {
    for {set index 0} {$index < [llength $widths]} {incr index} {
      lset widths $index [expr {max([lindex $widths $index], [string length [lindex $row $index]])}]
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $heading] {
    set cells {}
    for {set index 0} {$index < [llength $widths]} {incr index} {
      set align [expr {$index in $left ? "-" : ""}]
      lappend cells [format "%${align}*s" [lindex $widths $index] [lindex $row $index]]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule ""
}

# Add to an entry of a dictionary
proc add_to {name key value} {
  upvar $name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# Routed wires of a net: length by layer, and the x extent of each horizontal piece, in microns
set wire_walker [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
proc net_wires {net} {
  set lengths {}
  set spans {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [dict create layers $lengths spans $spans]
  }
  $::wire_walker begin $wire
  while {[$::wire_walker getNextPath $::wire_path]} {
    while {[$::wire_walker getNextShape $::wire_piece]} {
      set shape [$::wire_piece cget -shape]
      if {[$shape isVia]} continue
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {(max([$shape getDX], [$shape getDY]) - $width) / double($::dbu)}]
      add_to lengths [[$::wire_piece cget -layer] getName] $length
      if {[$shape getDX] > [$shape getDY]} {
        lappend spans [expr {[$shape xMin] / double($::dbu)}] [expr {[$shape xMax] / double($::dbu)}]
      }
    }
  }
  dict create layers $lengths spans $spans
}

# Whether a net's wires cross a vertical line at x
proc crosses {wires x} {
  foreach {low high} [dict get $wires spans] {
    if {$low < $x && $x < $high} {
      return 1
    }
  }
  return 0
}

# Buses: stations in order of the data, and the station that gives the width
# A station is a name pattern, narrowed where needed to the members that feed or are fed by other stations. Each
# group is a station of its own, since the groups stand along the whole strip. A unit, such as the setup queue's
# flop tail, is no station that one place can hold, so its reach is shown but not checked.
set groups {0 1 2 3 4 5 6 7}
proc group_pattern {group} {
  return "^u_attr_buffer\\.g_group\\\[$group\\\]\\."
}

set buses {}
dict set buses feedthrough {
  title Feedthrough
  short Feed
  width middle
  stations {
    pins_in {ports 1 match {^ft_in_(valid|data)}}
    west {match {^u_feedthrough\.(u_)?west_}}
    middle {match {^u_feedthrough\.(u_)?middle_}}
    east {match {^u_feedthrough\.(u_)?east_}}
    pins_out {ports 1 match {^ft_out_(valid|data)}}
  }
}

set stations {
  pins {ports 1 match {^attr_wr_(valid|slot|beat|data)}}
  ingress {match {^u_attr_buffer\.u_write_ingress\.} fed_by pins feeds middle}
  middle {match {^u_attr_buffer\.(u_)?wbus_mid_}}
}
foreach group $groups {
  lappend stations group$group [list match [group_pattern $group] fed_by middle]
}
dict set buses write [list title "Attribute write bus" short Write width middle stations $stations]

set stations {
  pins {ports 1 match {^attr_rreq_}}
  east {match {^u_attr_buffer\.rreq_east_}}
  middle {match {^u_attr_buffer\.rreq_mid_}}
}
foreach group $groups {
  lappend stations group$group [list match [group_pattern $group] fed_by {east middle}]
}
dict set buses read_request [list title "Read request bus" short Request width east stations $stations]

set stations {}
foreach group $groups {
  lappend stations group$group [list match [group_pattern $group] feeds {near_west near_east}]
}
lappend stations {*}{
  select_west {match {^u_attr_buffer\.rsel_west_}}
  select_east {match {^u_attr_buffer\.rsel_east_}}
  near_west {match {^u_attr_buffer\.(u_)?rdata_near_west_}}
  near_east {match {^u_attr_buffer\.(u_)?rdata_near_east_}}
  middle {match {^u_attr_buffer\.(u_)?rdata_mid_}}
  east {match {^u_attr_buffer\.(u_)?rdata_east_}}
  output {match {^u_attr_buffer\.(attr_rdata|(u_)?rdata_out_)}}
  pins {ports 1 match {^attr_rdata}}
}
dict set buses read_data [list title "Read data bus" short Data width middle stations $stations]

dict set buses credits {
  title "Slot credits"
  short Credit
  width output
  stations {
    middle {match {^u_attr_buffer\.rreq_mid_(valid|slot|last)}}
    output {match {^u_attr_buffer\.(cred_out_valid|attr_cred_slot)}}
    pins {ports 1 match {^attr_cred_}}
  }
}

set stations {}
foreach group $groups {
  lappend stations group$group [list match [group_pattern $group] feeds middle]
}
lappend stations {*}{
  middle {match {^u_attr_buffer\.wcred_mid}}
  ingress {match {^u_attr_buffer\.u_write_ingress\.} fed_by middle}
}
dict set buses write_credits [list title "Write credits" short Wcredit width middle stations $stations]

dict set buses descriptor {
  title "Descriptor path"
  short Desc
  width path
  stations {
    setup {match {^u_setup\.} feeds path}
    path {match {^u_desc_path\.(out_|u_station_gate)}}
    queue {match {^u_setup_queue\.} fed_by path unit 1}
  }
}

dict set buses descriptor_credits {
  title "Descriptor credits"
  short Dcredit
  width path
  stations {
    queue {match {^u_setup_queue\.} feeds path}
    path {match {^u_desc_path\.in_credit}}
    setup {match {^u_setup\.} fed_by path}
  }
}

dict set buses fragments {
  title "Fragment stream"
  short Fragment
  width pins
  stations {
    lanes {match {^u_raster\.(g_lane|word_pipe)} feeds output}
    output {match {^u_raster\.u_frag_output\.}}
    pins {ports 1 match {^frag_(valid|data)}}
  }
}

# Find every station
set members {}
dict for {bus spec} $buses {
  progress "finding the stations of the [string tolower [dict get $spec title]]"
  dict for {station station_spec} [dict get $spec stations] {
    if {[llength [station_members $bus $station]] == 0} {
      fail "[dict get $spec title]: no member of station $station ([dict remove $station_spec ports])"
    }
  }
}

# Find the segments, the pairs of stations with paths between them
set segments {}
dict for {bus spec} $buses {
  set names [dict keys [dict get $spec stations]]
  set linked {}
  foreach from $names {
    if {[llength [station_members $bus $from]] == 0} continue
    set reached [dict get [cone forward $bus $from] reached]
    foreach to $names {
      if {$to eq $from} continue
      set endpoints 0
      foreach member [station_members $bus $to] {
        if {[dict exists $reached $member]} {
          incr endpoints
        }
      }
      if {$endpoints} {
        dict lappend segments $bus [list $from $to $endpoints]
        dict set linked $from 1
        dict set linked $to 1
      }
    }
  }
  foreach station $names {
    if {[llength [station_members $bus $station]] && ![dict exists $linked $station]} {
      fail "[dict get $spec title]: station $station has no path to or from the other stations"
    }
  }
}

# Measure each bus
# The cross-section is counted every 50 um along the strip.
set plan {}
set summary {}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set cuts {}
for {set x 50} {$x < $die_width} {incr x 50} {
  lappend cuts $x
}
set crossing_all {}
dict for {bus spec} $buses {
  set title [dict get $spec title]
  progress "timing the [string tolower $title]"

  # Station positions, reach and members by name
  set positions {}
  set station_rows {}
  set family_lines {}
  foreach station [dict keys [dict get $spec stations]] {
    set station_spec [dict get $spec stations $station]
    set found [dict get $members $bus $station]
    if {[llength $found] == 0} {
      lappend station_rows [list $station 0 - - - - -]
      lappend family_lines "* $station: none"
      continue
    }
    set placed [lmap member $found {list [string map {\\ {}} [$member getName]] [member_x $member]}]
    set xs [lsort -real [lmap item $placed {lindex $item 1}]]
    set half [expr {[llength $xs] / 2}]
    if {[llength $xs] % 2} {
      set median [lindex $xs $half]
    } else {
      set median [expr {([lindex $xs $half-1] + [lindex $xs $half]) / 2.0}]
    }
    dict set positions $station $median
    set span [expr {[lindex $xs end] - [lindex $xs 0]}]
    set farthest [lsort -real -decreasing -index 2 [lmap item $placed {
      list {*}$item [expr {abs([lindex $item 1] - $median)}]
    }]]
    lappend family_lines "* $station: [join [families [lmap item $placed {lindex $item 0}]] {, }]"
    set first [list $station [llength $found] [format %.1f $median] [format %.1f $span]]
    if {[dict exists $station_spec ports]} {
      lappend station_rows [list {*}$first - - -]
      continue
    }
    foreach item [lrange $farthest 0 2] {
      lassign $item name x distance
      lappend station_rows [list {*}$first "``$name``" [format %.1f $x] [format %.1f $distance]]
      set first [list $station "" "" ""]
    }
    lassign [lindex $farthest 0] name x distance
    if {![dict exists $station_spec unit] && $distance > $station_reach} {
      fail [format "%s: station %s has ``%s`` at x %.1f um, %.1f um from its median x %.1f (reach %s um)" \
        $title $station $name $x $distance $median $station_reach]
    }
  }

  # Segments: cones, repeaters and their origins, wires and slack
  set bus_nets {}
  set bus_repeaters {}
  set rows {}
  set origin_rows {}
  set hold_rows {}
  set crossing_rows {}
  set bus_segments [expr {[dict exists $segments $bus] ? [dict get $segments $bus] : {}}]
  foreach segment $bus_segments {
    lassign $segment from to endpoints
    set forward [cone forward $bus $from]
    set backward [cone backward $bus $to]
    set repeaters 0
    set by_origin {}
    foreach origin $origins {
      dict set by_origin $origin 0
    }
    foreach cell [dict keys [dict get $forward cells]] {
      if {[dict exists $backward cells $cell] && $kind($cell) eq "repeater"} {
        incr repeaters
        set origin [origin $cell]
        dict incr by_origin $origin
        dict set bus_repeaters $cell $origin
      }
    }
    set wire 0.0
    set segment_nets {}
    foreach net [dict keys [dict get $forward nets]] {
      if {[dict exists $backward nets $net]} {
        lappend segment_nets $net
        if {![dict exists $bus_nets $net]} {
          dict set bus_nets $net [net_wires $net]
        }
        foreach length [dict values [dict get $bus_nets $net layers]] {
          set wire [expr {$wire + $length}]
        }
      }
    }
    set from_objects [timer_starts [dict get $members $bus $from]]
    set to_objects [timer_ends [dict get $members $bus $to]]
    set setup_path [worst_path $from_objects $to_objects max slow]
    set hold_path [worst_path $from_objects $to_objects min fast]
    set setup [expr {$setup_path eq "" ? "" : [dict get $setup_path slack]}]
    set hold [expr {$hold_path eq "" ? "" : [dict get $hold_path slack]}]
    set status ok
    if {$setup eq "" || $hold eq ""} {
      set status "no path"
      fail "$title: no timed path from $from to $to"
    } elseif {$setup <= 0 || $hold <= 0} {
      set status negative
      fail [format "%s: %s to %s has setup slack %.1f ps and hold slack %.1f ps" $title $from $to $setup $hold]
    }
    set setup_text [expr {$setup eq "" ? "-" : [format %.1f $setup]}]
    set hold_text [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
    progress "$from to $to: $endpoints endpoints, $repeaters repeaters, setup $setup_text ps, hold $hold_text ps"
    set span [expr {abs([dict get $positions $to] - [dict get $positions $from])}]
    lappend rows [list "$from to $to" [format %.1f $span] $endpoints $repeaters \
      [expr {$routed ? [format %.1f $wire] : "-"}] $setup_text $hold_text $status]
    lappend origin_rows [list "$from to $to" $repeaters {*}[dict values $by_origin]]
    if {$routed} {
      set counts {}
      foreach x $cuts {
        set count 0
        foreach net $segment_nets {
          incr count [crosses [dict get $bus_nets $net] $x]
        }
        lappend counts $count
      }
      lappend crossing_rows [list "$from to $to" {*}$counts]
    }

    # Split the worst hold path
    if {$hold_path ne ""} {
      set split [hold_split $hold_path]
      set cells [lmap key {launch capture skew data hold_cells slack} {
        set value [dict get $split $key]
        expr {$value eq "-" ? "-" : [format %.1f $value]}
      }]
      lappend hold_rows [list "$from to $to" {*}$cells \
        [format %.1f [expr {[dict get $split slack] - [dict get $split hold_cells]}]]]
    }
  }

  # Length, width and layers of the bus
  set xs [dict values $positions]
  set length [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0.0}]
  set width 0
  foreach member [dict get $members $bus [dict get $spec width]] {
    if {[string match *dbBTerm $member] || ![string match ICG* [[$member getMaster] getName]]} {
      incr width
    }
  }
  set layers {}
  set total 0.0
  dict for {net wires} $bus_nets {
    dict for {layer value} [dict get $wires layers] {
      add_to layers $layer $value
      set total [expr {$total + $value}]
    }
  }
  if {$total > 0} {
    set layer_text [format "%.0f um of wire, " $total]
    append layer_text [join [lmap layer [lsort [dict keys $layers]] {
      format "%s %.0f%%" $layer [expr {100.0 * [dict get $layers $layer] / $total}]
    }] ", "]
  } elseif {$routed} {
    set layer_text "no wire found"
  } else {
    set layer_text "not routed"
  }

  # Count the bus's repeaters by origin
  set by_origin {}
  foreach origin $origins {
    dict set by_origin $origin 0
  }
  dict for {cell origin} $bus_repeaters {
    dict incr by_origin $origin
  }
  set unknown [dict get $by_origin unknown]
  if {$unknown} {
    set examples [lrange [lmap cell [dict keys [dict filter $bus_repeaters value unknown]] {$cell getName}] 0 2]
    fail "$title: $unknown repeaters of unknown origin, such as ``[join $examples {``, ``}]``"
  }
  lappend origin_rows [list "all segments" [dict size $bus_repeaters] {*}[dict values $by_origin]]
  set repeaters [dict size $bus_repeaters]
  set hold_count [dict get $by_origin hold]
  if {$repeaters} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $by_origin] 0]
    set origin_text [format "Hold buffers are %d of the %d repeaters (%.0f%%). The largest share is %s." $hold_count \
      $repeaters [expr {100.0 * $hold_count / $repeaters}] \
      [lindex $origin_titles [lsearch $origins $largest]]]
    if {$largest eq "hold"} {
      append origin_text " Hold buffers dominate on this bus."
    }
  } else {
    set origin_text "The bus has no repeaters."
  }

  # Nets of the bus that cross each cut
  set crossing($bus) {}
  foreach x $cuts {
    set count 0
    dict for {net wires} $bus_nets {
      if {[crosses $wires $x]} {
        incr count
        dict set crossing_all $x $net 1
      }
    }
    dict set crossing($bus) $x $count
  }
  if {$routed} {
    lappend crossing_rows [list "all segments" {*}[dict values $crossing($bus)]]
  }

  # Write the tables
  lappend plan $title [string repeat - [string length $title]] ""
  lappend plan [format "%d bits over %.1f um, %d repeaters on %d nets." \
    $width $length $repeaters [dict size $bus_nets]]
  lappend plan "Layers: $layer_text." ""
  lappend plan "Stations, at the median x of their members, with the three members farthest from it:" ""
  lappend plan {*}[rst_table {Station Members "Median x" "Span um" "Farthest members" "x um" "Off um"} \
    $station_rows {0 4}]
  lappend plan "Members by name, with \[*\] for an index that differs between them:" ""
  lappend plan {*}$family_lines ""
  if {[llength $rows] == 0} {
    set rows [list [list none - - - - - - missing]]
  }
  lappend plan {*}[rst_table {Segment "Span um" Endpoints Repeaters "Wire um" "Setup ps" "Hold ps" Status} $rows {0 7}]
  lappend plan "Repeaters by origin. $origin_text" ""
  lappend plan {*}[rst_table [list Segment Repeaters {*}$origin_titles] $origin_rows 0]
  if {[llength $hold_rows]} {
    lappend plan "Worst hold path of each segment at the fast corner, in ps. Launch is the clock arrival at the\
      first register, or the data arrival at an input port, and Capture the clock arrival at the end. Skew is the\
      capture less the launch, and Data the delay from the launch to the data pin, hold cells included."
    lappend plan ""
    lappend plan {*}[rst_table {Segment Launch Capture Skew Data "Hold cells" Slack "Slack without hold cells"} \
      $hold_rows 0]
  }
  if {[llength $crossing_rows]} {
    lappend plan "Nets of each segment whose routed wires cross a vertical line at x um:" ""
    lappend plan {*}[rst_table [list Segment {*}$cuts] $crossing_rows 0]
  }
  set origin_counts [lmap origin $origins heading $origin_titles {
    format "%s %d" [string tolower $heading] [dict get $by_origin $origin]
  }]
  lappend summary [format "%-22s %4d bits %7.1f um, %5d repeaters: %s" $title $width $length $repeaters \
    [join $origin_counts ", "]]
}

# Cross-section of all the buses at each cut
if {$routed} {
  lappend plan "Cross-section" "-------------" ""
  lappend plan "Nets of each bus whose routed wires cross a vertical line at x, and the nets of all the buses together." ""
  set rule "========  [join [lrepeat [dict size $buses] =========] {  }]  ========"
  lappend plan $rule
  set heading [format %8s "x um"]
  dict for {bus spec} $buses {
    append heading [format "  %9s" [dict get $spec short]]
  }
  lappend plan "$heading  [format %8s All]" $rule
  foreach x $cuts {
    set line [format %8.0f $x]
    dict for {bus spec} $buses {
      append line [format "  %9d" [dict get $crossing($bus) $x]]
    }
    set all [expr {[dict exists $crossing_all $x] ? [dict size [dict get $crossing_all $x]] : 0}]
    lappend plan "$line  [format %8d $all]"
  }
  lappend plan $rule ""
}

# Print and save the plan
set header [list "Bus plan" "========" "" \
  "Generated by scripts/bus_plan.tcl (make bus-plan) from [file tail $layout] with $parasitics" \
  "and [file tail $::env(FUNC_SDC)]. Setup slack is taken at the slow corner and hold slack at the fast corner." \
  "A station stands at the median x of its members, each of which must lie within $station_reach um of it" \
  "unless the station is a unit. Repeater origins come from the cell names and from the cell list of" \
  "[file tail $placed_layout]." ""]
set text [join [concat $header $plan] "\n"]
puts $text
set file [open [file join $plan_dir bus_plan.rst] w]
puts $file $text
if {[llength $failures]} {
  puts $file "The plan fails:\n"
  foreach failure $failures {
    puts $file "* $failure"
  }
} else {
  puts $file "Every segment of every bus has positive setup and hold slack, every station lies within its reach,\
    and every repeater has a known origin."
}
close $file
progress "wrote [file join $plan_dir bus_plan.rst]"
foreach line $summary {
  puts "bus_plan: $line"
}

if {[llength $failures]} {
  puts "FAIL: [llength $failures] problems in the bus plan"
  exit 1
}
puts "PASS: every segment of every bus has positive setup and hold slack, every station lies within\
  $station_reach um of its median, and every repeater has a known origin"
