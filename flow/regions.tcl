# Group fences and pin channel blockages

set macro_halo 1.0
set fence_density 0.6
set fence_overhang 6.0

# Collect each group's registers by instance path
set group_regs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_attr_buffer[^0-9]*?group[_\[\\]*([0-9]+)} [$inst getName] -> group]
      && [regexp {^SDF|^DFF} [[$inst getMaster] getName]]} {
    dict lappend group_regs $group $inst
  }
}

# Size the fence at both mouths of each group's pin channels
set fenced_area 0.0
set fence_area 0.0
for {set group 0} {$group < 8} {incr group} {
  if {![dict exists $group_regs $group]} {
    puts "flow: group $group has no registers to fence"
    continue
  }
  set area 0.0
  foreach inst [dict get $group_regs $group] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set fence_lx [expr {[lindex $pair_x $group] + $ram_width - $fence_overhang}]
  set fence_ux [expr {[lindex $pair_x $group] + $ram_width + $pin_channel + $fence_overhang}]
  set depth [expr {$area / $fence_density / (2 * ($fence_ux - $fence_lx))}]
  set depth [expr {max(4, ceil($depth / $row_height)) * $row_height}]
  set north_uy [expr {$north_y - $macro_halo}]
  set south_ly [expr {$core_ly + $ram_height + $macro_halo}]
  set region [odb::dbRegion_create $block group${group}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $fence_lx] [um [expr {$north_uy - $depth}]] [um $fence_ux] [um $north_uy]
  odb::dbBox_create $region [um $fence_lx] [um $south_ly] [um $fence_ux] [um [expr {$south_ly + $depth}]]
  set fence_group [odb::dbGroup_create $region group${group}_registers]
  foreach inst [dict get $group_regs $group] {
    $fence_group addInst $inst
  }
  set fenced_area [expr {$fenced_area + $area}]
  set fence_area [expr {$fence_area + 2 * $depth * ($fence_ux - $fence_lx)}]
  puts [format "flow: group %d fence, %d registers, %.0f um2 in 2 x %.1f x %.2f um" \
    $group [llength [dict get $group_regs $group]] $area [expr {$fence_ux - $fence_lx}] $depth]

  # Keep placed logic out of the pin channels
  # The blockages are hard through placement and turn soft after it, so that hold buffers can go there.
  set channel_lx [expr {[lindex $pair_x $group] + $ram_width}]
  set channel_ux [expr {$channel_lx + $pin_channel}]
  foreach {ly uy} [list $north_y $core_uy $core_ly [expr {$core_ly + $ram_height}]] {
    odb::dbBlockage_create $block [um $channel_lx] [um $ly] [um $channel_ux] [um $uy]
  }
}

# Fence the pipeline stations at their places along the strip
# A register between two stations has as much wire on either side wherever it stands, so without a fence the
# middle and east stations gather at the edge where their data enters and the whole crossing falls on one hop.
set station_density 0.5
proc station_registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name] && [regexp {^SDF|^DFF|^ICG} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc fence_station {name registers lx ly ux uy} {
  set region [odb::dbRegion_create $::block ${name}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
  set group [odb::dbGroup_create $region ${name}_registers]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "flow: %s fence, %d registers in %.1f x %.2f um at x %.1f" $name [llength $registers] \
    [expr {$ux - $lx}] [expr {$uy - $ly}] $lx]
  set ::fence_area [expr {$::fence_area + ($ux - $lx) * ($uy - $ly)}]
  foreach inst $registers {
    set master [$inst getMaster]
    set ::fenced_area [expr {$::fenced_area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
}
proc registers_area {registers} {
  set area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

# Put the middle stations of the feedthrough and the attribute buses below the setup queue
set middle_registers [station_registers {^u_feedthrough[.](u_)?middle_|^u_attr_buffer[.](u_)?([a-z]+_mid_|wcred_mid)}]
if {[llength $middle_registers]} {
  set middle_lx [plan_x 230]
  set middle_ux [plan_x 280]
  set depth [expr {[registers_area $middle_registers] / $station_density / ($middle_ux - $middle_lx)}]
  set depth [expr {max(4, ceil($depth / $row_height)) * $row_height}]
  set channel_middle [expr {($core_ly + $ram_height + $core_uy - $queue_height) / 2}]
  set middle_ly [expr {$core_ly + round(($channel_middle - $depth / 2 - $core_ly) / $row_height) * $row_height}]
  fence_station middle $middle_registers $middle_lx $middle_ly $middle_ux [expr {$middle_ly + $depth}]
}

# Put the near read stations at the middle of their four groups
# Unfenced, the 256 registers of a near station spread over the whole channel, and each group's read select,
# which gates all 256 bits, became a chain of 30 to 45 buffers through them (-76 ps from group 6).
set near_width 30.0
foreach {name first} {near_west 0 near_east 4} {
  set registers [station_registers "^u_attr_buffer\[.\](u_)?rdata_${name}_"]
  if {![llength $registers]} continue
  set centre [expr {([lindex $pair_x $first] + [lindex $pair_x [expr {$first + 3}]]) / 2 + $ram_width + $pin_channel / 2}]
  set depth [expr {[registers_area $registers] / $station_density / $near_width}]
  set depth [expr {max(4, ceil($depth / $row_height)) * $row_height}]
  set near_ly [expr {$core_ly + round((($core_ly + $core_uy - $depth) / 2 - $core_ly) / $row_height) * $row_height}]
  set near_lx [expr {$core_lx + round(($centre - $near_width / 2 - $core_lx) / $site_width) * $site_width}]
  fence_station $name $registers $near_lx $near_ly [expr {$near_lx + $near_width}] [expr {$near_ly + $depth}]
}

# Hold the east read station's valid register within reach of its station
# The register feeds the enable of the read output's clock gate at the east edge, and the timing-driven placer
# shortens that path by pulling it about halfway there, 59.5 um from its station on run F10. A fence of its own,
# 25 um east of the east near station, keeps it in reach, and the tree then gives it a leaf there.
set valid_registers [station_registers {^u_attr_buffer[.](u_)?rdata_east_valid}]
if {[llength $valid_registers]} {
  set valid_lx [expr {$near_lx + $near_width + 25.0}]
  set valid_ly [expr {$near_ly + round(($depth / 2 - 0.54) / $row_height) * $row_height}]
  fence_station read_east_valid $valid_registers $valid_lx $valid_ly [expr {$valid_lx + 4.0}] [expr {$valid_ly + 1.08}]
}

# Put the descriptor stations between the pin channels of groups 2 and 3
# The setup station is found from the inputs of the descriptor path, because its registers are the last stages
# of a dozen delay lines and pipelines of different depths.
proc feeding_registers {registers pattern} {
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^SDF|^DFF|^ICG} [$master getName]]} {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
          dict set found $inst 1
        }
      } elseif {![$master isBlock]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set path_registers [station_registers {^u_desc_path[.](out_|u_station_gate)}]
set setup_registers [feeding_registers $path_registers {^u_setup[.]}]
if {[llength $path_registers] && [llength $setup_registers]} {
  set column_lx [expr {[lindex $pair_x 2] + $ram_width + $pin_channel + $fence_overhang}]
  set column_ux [expr {[lindex $pair_x 3] + $ram_width - $fence_overhang}]
  set column_middle [expr {$column_lx + round(($column_ux - $column_lx) / 2 / $site_width) * $site_width}]
  set channel_middle [expr {($core_ly + $ram_height + $north_y) / 2}]
  foreach {name registers lx ux} [list descriptor_setup $setup_registers $column_lx $column_middle \
      descriptor_path $path_registers $column_middle $column_ux] {
    set depth [expr {[registers_area $registers] / $station_density / ($ux - $lx)}]
    set depth [expr {max(4, ceil($depth / $row_height)) * $row_height}]
    set ly [expr {$core_ly + round(($channel_middle - $depth / 2 - $core_ly) / $row_height) * $row_height}]
    fence_station $name $registers $lx $ly $ux [expr {$ly + $depth}]
  }
}

# Put the edge stations beside their pins
# A fence reaches halfway to the next pin on its edge, rounded to a row, so that the fences of neighbouring
# interfaces meet without overlapping.
proc fence_edge_station {name registers pattern side} {
  set own {}
  set others {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    if {($side eq "west") != ($x < $::core_lx)} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {[regexp $pattern [$bterm getName]]} {
      lappend own $y
    } else {
      lappend others $y
    }
  }
  set low [tcl::mathfunc::min {*}$own]
  set high [tcl::mathfunc::max {*}$own]
  set below $::core_ly
  set above $::core_uy
  foreach y $others {
    if {$y < $low} {
      set below [expr {max($below, $y)}]
    } elseif {$y > $high} {
      set above [expr {min($above, $y)}]
    }
  }
  set ly [expr {$::core_ly + round((($low + $below) / 2 - $::core_ly) / $::row_height) * $::row_height}]
  set uy [expr {$::core_ly + round((($high + $above) / 2 - $::core_ly) / $::row_height) * $::row_height}]
  set width [expr {max(4.0, [registers_area $registers] / $::station_density / ($uy - $ly))}]
  if {$side eq "west"} {
    fence_station $name $registers [expr {$::core_lx + 1.0}] $ly [expr {$::core_lx + 1.0 + $width}] $uy
  } else {
    fence_station $name $registers [expr {$::core_ux - 1.0 - $width}] $ly [expr {$::core_ux - 1.0}] $uy
  }
}

foreach {name pattern pins side} {
  west {^u_feedthrough[.](u_)?west_} {^ft_in_} west
  ingress {^u_attr_buffer[.]u_write_ingress[.]} {^attr_wr_} west
  east {^u_feedthrough[.](u_)?east_} {^ft_out_} east
  request_east {^u_attr_buffer[.]rreq_east_} {^attr_rreq_} east
  read_output {^u_attr_buffer[.](attr_rdata|(u_)?rdata_out_)} {^attr_rdata} east
  fragment_output {^u_raster[.]u_frag_output[.]} {^frag_} east
} {
  set registers [station_registers $pattern]
  if {[llength $registers]} {
    fence_edge_station $name $registers $pins $side
  }
}

# Check that no fence overlaps another or a macro
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [$region getName] $box
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getName] [$inst getBBox]
  }
}
foreach {name box} $fence_boxes {
  foreach {other other_box} [concat $fence_boxes $macro_boxes] {
    if {$other_box eq $box} continue
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "flow: $name overlaps $other"
    }
  }
}

# Check that the rest of the logic fits outside the fences
set free_area [expr {$core_width * $core_height - $macro_area - $fence_area}]
set rest_density [expr {($cell_area - $fenced_area) / $free_area}]
puts [format "flow: %.0f um2 of cells outside the fences, density %.2f" [expr {$cell_area - $fenced_area}] $rest_density]
if {$rest_density > 0.8} {
  error "flow: the fences leave too little room for the other cells"
}
