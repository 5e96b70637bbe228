# Floorplan and scan target check

source [file join [file dirname [info script]] load_layout.tcl]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }

# Utilization of cells, taps and macros
set used 0.0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    set used [expr {$used + [inst_area $inst]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > $::env(UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% over %s%%" $utilization $::env(UTILIZATION_MAX)]
}

# Outline of about 5 to 1, long side east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 4.8 || $aspect > 5.2} {
  fail [format "aspect %.2f is not 5 to 1" $aspect]
}

# Pins on the west and east edges only, on M4 and M6
set west_ports {clk rst_n hclk hresetn hdr_* attr_wr_* attr_cred_* ahb_* ft_in_* scan_en test_mode scan_in* {scan_out\[16\]}}
set sides {west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pin shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M6}} {
    fail "$name is on $layer"
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    fail "$name is on neither short edge"
    continue
  }
  set expected east
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set expected west
    }
  }
  if {$side ne $expected} {
    fail "$name is on the $side edge, not the $expected"
  }
  dict incr sides $side
}
puts "pins: [dict get $sides west] west, [dict get $sides east] east"

# Macros mirrored in pairs, on the grid, flush with the core edge
set orients {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fail "$name is off the manufacturing grid"
  }
  set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
  set gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$gap < 0 || $gap >= 48} {
    fail "$name stands [um $gap] um from the core edge"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {($pin_y - 12) % 48} {
      fail "$name has pins off the M4 tracks"
    }
    break
  }
  switch [$master getName] {
    fakeram7_128x64 {
      regexp {group[_\[\\]*([0-9]+)} $name -> group
      dict lappend orients $group "$orient[expr {$north ? "N" : "S"}]"
    }
    fakeram7_64x256 {
      if {$orient ni {MY R180} || !$north} {
        fail "the setup queue is $orient, not on the north edge facing east"
      }
    }
    fakeregfile_64x64 {
      if {$north || [um [$box xMax]] > [um [$core xMin]] + 50} {
        fail "the line-state table is not in the south of the west band"
      }
    }
  }
}
if {[dict size $orients] != 8} {
  fail "found [dict size $orients] attribute groups, not 8"
}
dict for {group list} $orients {
  if {[lsort $list] ne {MXN MYS R0S R180N}} {
    fail "group $group macros are $list, not two mirrored pairs"
  }
}

# Keep-outs: no standard cell within the macro halos, and no register in a pin channel
set halo 900
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $inst]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      fail "[$inst getName] is inside the halo of [$macro getName]"
    }
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    foreach channel $blockages {
      if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
          [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
        fail "register [$inst getName] is in a pin channel"
      }
    }
  }
}
puts "keep-outs: [llength $macros] macro halos, [llength $blockages] pin channels"

# Scan chains: trace each from its scan input through buffers and scan flops to its scan output
proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc next_scan_input {net depth} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc reaches_port {net name depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set chained {}
set lengths {}
for {set bit 0} {$bit <= 16} {incr bit} {
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set length 0
  set last ""
  while {1} {
    set inst [next_scan_input $net 32]
    if {$inst eq ""} break
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $bit loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $bit
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set ended [reaches_port $net scan_out\[$bit\] 32]
  if {!$ended} {
    fail "chain $bit does not reach scan_out\[$bit\]"
  }
  if {$last ne "" && [regexp {sync_stage[^0-9]*0([^0-9]|$)} [$last getName]]} {
    fail "chain $bit ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts "chain $bit: $length flops"
}
set core_lengths [lrange $lengths 0 15]
if {[llength $core_lengths] == 16 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains are not balanced: $core_lengths"
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
puts "scan: $scan_flops scan flops, [dict size $chained] on chains"

# Spare cells: fixed groups of 16 within reach of every register, about 1% of the cell area
set spare_reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 25.0}]
set spare_groups {}
set spare_area 0.0
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $inst]} continue
  set area [inst_area $inst]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set xy [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $xy
    set spare_area [expr {$spare_area + $area}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "spare cell [$inst getName] is not fixed"
    }
  } elseif {[regexp {^SDF|^DFF} [$master getName]]} {
    lappend registers $xy
  }
}
set centres {}
dict for {group places} $spare_groups {
  if {[llength $places] != 16} {
    fail "spare group $group has [llength $places] cells, not 16"
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}[lmap xy $places {lindex $xy 0}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap xy $places {lindex $xy 1}]] / [llength $places]}]]
}
set farthest 0.0
foreach xy $registers {
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $xy 0] - [lindex $centre 0], [lindex $xy 1] - [lindex $centre 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d groups, %.1f um2 (%.2f%% of the cells), farthest register %.1f um from a group" \
  [dict size $spare_groups] $spare_area $share $farthest]
if {$farthest > $spare_reach} {
  fail [format "a register lies %.1f um from the nearest spare group, over %.1f" $farthest $spare_reach]
}
if {$share < 0.5 || $share > 2.0} {
  fail [format "spare cells take %.2f%% of the cell area, not about 1%%" $share]
}

# Routing layers: signals on M1 to M7, supply pins on M9
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $layers $layer]} {
      fail "net [$net getName] is routed on $layer"
    }
  }
}

if {$failures} {
  puts "FAIL: $failures floorplan and scan targets missed"
  exit 1
}
puts "PASS: floorplan and scan targets met"
