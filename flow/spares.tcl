# Spare cells

# Each group holds two scan flops, the gates of the usual metal fixes and a tie cell of each level, in two rows.
# The flops hang on the clock port's net, so the tree gives them a leaf, and the stitch puts them into the chains.
# The library has no 2:1 mux: an AOI22 and an inverter make one.
set spare_rows {
  {flop SDFHx1 flop SDFHx1 low TIELOx1 high TIEHIx1 inv INVx1 inv INVx1 inv INVx1}
  {nand NAND2x1 nand NAND2x1 nor NOR2x1 nor NOR2x1 buf BUFx2 aoi22 AOI22x1 xor XOR2x1 aoi21 AOI21x1 oai21 OAI21x1}
}
set spare_reach 25.0
set spare_cover 20.0
set spare_spacing 8.0
set spare_share 0.01
set spare_keep_out {158.0 177.0}
set spare_step_x 4.0
set spare_step_rows 8

set db [ord::get_db]
proc um {value} { expr {round($value * $::dbu)} }
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu [expr {round(0.27 * $dbu)}]

# Size the group and count the groups
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach {kind cell} $row {
    set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_area 0.0
foreach row $spare_rows {
  foreach {kind cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set group_target [expr {int(ceil($spare_share * $cell_area / $group_area))}]
puts [format "flow: spare groups of %.2f um2, %.2f um wide, %d of them for %.0f%% of %.0f um2" \
  $group_area [expr {$group_width / double($dbu)}] $group_target [expr {100 * $spare_share}] $cell_area]

# Collect the free row spans
# A group may not touch a macro's halo, a fence, a channel blockage, a tap or the router's crowded columns.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend obstacles [list [um [lindex $spare_keep_out 0]] 0 [um [lindex $spare_keep_out 1]] [[$block getDieArea] yMax]]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc span_free {x y width} {
  if {![dict exists $::spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $::obstacles {
    if {$x < [lindex $box 2] && $x + $width > [lindex $box 0] && $y < [lindex $box 3] && $y + $::row_dbu > [lindex $box 1]} {
      return 0
    }
  }
  if {[dict exists $::taps $y]} {
    foreach tap [dict get $::taps $y] {
      if {$x < [lindex $tap 1] && $x + $width > [lindex $tap 0]} {
        return 0
      }
    }
  }
  return 1
}

# List the places a group fits, on a lattice
set ys [lsort -integer [dict keys $spans]]
set candidates {}
for {set index 0} {$index + [llength $spare_rows] <= [llength $ys]} {incr index $spare_step_rows} {
  set y [lindex $ys $index]
  set row_ys [lrange $ys $index [expr {$index + [llength $spare_rows] - 1}]]
  if {[lindex $row_ys end] - $y != ([llength $spare_rows] - 1) * $row_dbu} continue
  set x_first [[$block getCoreArea] xMin]
  set x_last [expr {[[$block getCoreArea] xMax] - $group_width}]
  for {set x $x_first} {$x <= $x_last} {incr x [um $spare_step_x]} {
    set x [expr {$x_first + (($x - $x_first) / $site_dbu) * $site_dbu}]
    set free 1
    foreach row_y $row_ys {
      if {![span_free $x $row_y $group_width]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y [expr {($x + $group_width / 2.0) / $dbu}] [expr {($y + $row_dbu) / double($dbu)}]]
    }
  }
}
puts "flow: [llength $candidates] places fit a spare group"

# Bin the registers at 2 um
set bins {}
set register_xy {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF|^DFF} [[$inst getMaster] getName]]} continue
  lassign [inst_xy $inst] x y
  lappend register_xy [list $x $y]
  set key "[expr {int($x / 2)}],[expr {int($y / 2)}]"
  dict incr bins $key
}
proc bins_within {x y reach} {
  set found {}
  set span [expr {int(ceil($reach / 2.0))}]
  set bin_x [expr {int($x / 2)}]
  set bin_y [expr {int($y / 2)}]
  for {set i [expr {$bin_x - $span}]} {$i <= $bin_x + $span} {incr i} {
    for {set j [expr {$bin_y - $span}]} {$j <= $bin_y + $span} {incr j} {
      if {[dict exists $::bins "$i,$j"] && hypot(2 * $i + 1 - $x, 2 * $j + 1 - $y) <= $reach} {
        lappend found "$i,$j"
      }
    }
  }
  return $found
}
proc covered_count {x y reach} {
  set count 0
  foreach key [bins_within $x $y $reach] {
    incr count [dict get $::bins $key]
  }
  return $count
}
proc clear_bins {x y reach} {
  foreach key [bins_within $x $y $reach] {
    dict unset ::bins $key
  }
}

# Cover the registers greedily, then spread the rest of the groups farthest first
set counts {}
set near {}
foreach candidate $candidates {
  lassign $candidate x y cx cy
  lappend counts [covered_count $cx $cy $spare_cover]
  lappend near 1e9
}
set logic_near [lmap candidate $candidates {expr {[covered_count [lindex $candidate 2] [lindex $candidate 3] $spare_reach] > 0}}]
set chosen {}
proc choose {index} {
  lassign [lindex $::candidates $index] x y cx cy
  lappend ::chosen $index
  set ::near [lmap candidate $::candidates distance $::near {
    expr {min($distance, hypot([lindex $candidate 2] - $cx, [lindex $candidate 3] - $cy))}
  }]
}
while {[llength $chosen] < $group_target} {
  set best -1
  set best_count 0
  set index 0
  foreach count $counts distance $near {
    if {$count > $best_count && $distance >= $spare_spacing} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} break
  lassign [lindex $candidates $best] x y cx cy
  choose $best
  clear_bins $cx $cy $spare_cover
  set counts [lmap candidate $candidates count $counts {
    expr {hypot([lindex $candidate 2] - $cx, [lindex $candidate 3] - $cy) <= 2 * $spare_cover + 1 ?
          [covered_count [lindex $candidate 2] [lindex $candidate 3] $spare_cover] : $count}
  }]
}
puts "flow: [llength $chosen] spare groups cover every register within $spare_cover um, [dict size $bins] bins left"
while {[llength $chosen] < $group_target} {
  set best -1
  set best_distance $spare_spacing
  set index 0
  foreach distance $near logic $logic_near {
    if {$logic && $distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} break
  choose $best
}

# Place and tie each group
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set spare_count 0
set spare_area 0.0
set group 0
foreach index [lsort -integer $chosen] {
  lassign [lindex $candidates $index] x y
  set prefix spare_$group
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_y $y
  foreach row $spare_rows {
    set orient R0
    foreach span [dict get $spans $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set orient [lindex $span 2]
      }
    }
    set cell_x $x
    set numbers {}
    foreach {kind cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set name [expr {$kind in {low high} ? "${prefix}_tie_$kind" : "${prefix}_$kind$number"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

      # Tie the inputs, the flops' data low and the other gates' inputs low or high by kind
      switch $kind {
        low { [$inst findITerm L] connect $low }
        high { [$inst findITerm H] connect $high }
        flop {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm D] connect $low
        }
        default {
          set level [expr {$kind in {nand aoi22 aoi21 oai21} ? $high : $low}]
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              [$inst findITerm [$mterm getName]] connect $level
            }
          }
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    incr row_y $row_dbu
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}

# Report the reach from every register to its nearest group
set groups_xy [lmap index $chosen {lrange [lindex $candidates $index] 2 3}]
set worst 0.0
foreach register $register_xy {
  lassign $register x y
  set nearest 1e9
  foreach group_xy $groups_xy {
    set nearest [expr {min($nearest, hypot($x - [lindex $group_xy 0], $y - [lindex $group_xy 1]))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "flow: %d spare groups, %d cells, %.1f um2 (%.2f%% of the cells), farthest register %.1f um from a group" \
  $group $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $worst]
if {$worst > $spare_reach} {
  error "flow: a register lies [format %.1f $worst] um from the nearest spare group, more than $spare_reach"
}
