# Macro placement

set m4_offset 0.012
set m4_pitch 0.048

# Put a placed macro's first signal pin on an M4 track
# North macros move down and south macros up, by less than one track.
proc align_macro_pins {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $::dbu}]
      break
    }
  }
  set offset [expr {fmod($pin_y - $::m4_offset, $::m4_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::m4_pitch}]
  }
  if {$offset < 0.0005 || $offset > $::m4_pitch - 0.0005} {
    return
  }
  set shift [expr {$direction eq "down" ? -$offset : $::m4_pitch - $offset}]
  set location [$inst getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [um $shift]}]
}

# Place one macro by its lower left corner
proc put_macro {inst x y orient direction} {
  set x [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  align_macro_pins $inst $direction
  $inst setPlacementStatus FIRM
  puts [format "flow: %s %s at %.3f %.3f" [$inst getName] $orient $x [expr {[lindex [$inst getLocation] 1] / double($::dbu)}]]
}

# Read a master's size in microns
proc master_size {name side} {
  set master [[ord::get_db] findMaster $name]
  if {$side eq "width"} {
    return [expr {[$master getWidth] / double($::dbu)}]
  }
  return [expr {[$master getHeight] / double($::dbu)}]
}

# Find the macros by master
set attr_macros {}
set queue_macro ""
set table_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {group[_\[\\]*([0-9]+)} [$inst getName] -> group]} {
      error "flow: no group number in [$inst getName]"
    }
    dict lappend attr_macros $group [$inst getName]
  } elseif {$master eq "fakeram7_64x256"} {
    set queue_macro $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    set table_macro $inst
  }
}
if {[dict size $attr_macros] != 8 || $queue_macro eq "" || $table_macro eq ""} {
  error "flow: expected 8 attribute groups, the setup queue and the line-state table"
}

# Size the macro rows
set ram_width [master_size fakeram7_128x64 width]
set ram_height [master_size fakeram7_128x64 height]
set queue_width [master_size fakeram7_64x256 width]
set pin_channel [expr {round(10.0 / $site_width) * $site_width}]
set pair_width [expr {2 * $ram_width + $pin_channel}]
set row_start [plan_x 50]
set row_end [plan_x 470]
set row_gap [expr {($row_end - $row_start - 8 * $pair_width - $queue_width) / 8.0}]
if {$row_gap < 2.0} {
  error "flow: macro rows do not fit, gap $row_gap um"
}

# Place the attribute buffer pairs
# Each pair faces its pin channel, so the west macro is mirrored. North pairs are mirrored about x as well.
set north_y [expr {$core_uy - $ram_height}]
set x $row_start
set pair_x {}
for {set group 0} {$group < 8} {incr group} {
  if {$group == 4} {
    set queue_x $x
    set x [expr {$x + $queue_width + $row_gap}]
  }
  lappend pair_x $x
  set names [lsort -dictionary [dict get $attr_macros $group]]
  if {[llength $names] != 4} {
    error "flow: group $group has [llength $names] macros"
  }
  set east_x [expr {$x + $ram_width + $pin_channel}]
  put_macro [$block findInst [lindex $names 0]] $x $north_y R180 down
  put_macro [$block findInst [lindex $names 1]] $east_x $north_y MX down
  put_macro [$block findInst [lindex $names 2]] $x $core_ly MY up
  put_macro [$block findInst [lindex $names 3]] $east_x $core_ly R0 up
  set x [expr {$x + $pair_width + $row_gap}]
}

# Place the setup queue with its pins facing east
set queue_height [master_size fakeram7_64x256 height]
put_macro $queue_macro $queue_x [expr {$core_uy - $queue_height}] R180 down

# Place the line-state table in the west band
# Its pins face the west band, and it stands one row gap from group 0, so that no narrow rows are left between them.
set table_width [master_size fakeregfile_64x64 width]
set table_x [expr {$row_start - $row_gap - $table_width}]
put_macro $table_macro $table_x $core_ly R0 up

# List the centres of the M9 strap pairs
# Every macro gets a pair across its M4 stripes, every pin channel one for its rows, and the bands three each,
# the outer ones 4 um from the edges, where the port buffers and registers draw their current.
# The line-state table gets two pairs, at a quarter and three quarters of its width: one pair left its far
# stripe ends 5 um from a feed, and it read the worst drop of the die (2.04%).
set strap_centers [list [plan_x 4] [plan_x 12] [plan_x 26] \
  [expr {$table_x + $table_width / 4}] [expr {$table_x + $table_width * 3 / 4}]]
foreach x $pair_x {
  lappend strap_centers [expr {$x + $ram_width / 2}]
  lappend strap_centers [expr {$x + $ram_width + $pin_channel / 2}]
  lappend strap_centers [expr {$x + $ram_width * 1.5 + $pin_channel}]
}
lappend strap_centers [expr {$queue_x + $queue_width / 2}] [plan_x 482] [plan_x 498] [plan_x 506]
set strap_centers [lsort -real $strap_centers]

# Fill every gap wider than 12 um with evenly spaced pairs
# The M2 rails carry the current between pairs, so the static drop grows with
# the square of the gap; the 60 um gap between groups 3 and 4 read 3.3% alone.
set strap_gap_max 12.0
set filled_centers [list [lindex $strap_centers 0]]
foreach center [lrange $strap_centers 1 end] {
  set previous [lindex $filled_centers end]
  set gap [expr {$center - $previous}]
  set extra [expr {int(ceil($gap / $strap_gap_max)) - 1}]
  for {set index 1} {$index <= $extra} {incr index} {
    lappend filled_centers [expr {$previous + $gap * $index / ($extra + 1)}]
  }
  lappend filled_centers $center
}
puts "flow: [llength $filled_centers] M9 strap pairs, [expr {[llength $filled_centers] - [llength $strap_centers]}] of them filling gaps"
set strap_centers $filled_centers

# Keep each strap at most 0.64 um wide: the via stacks down to the rails take
# the strap's width on M7, whose shapes may be no wider than that (M7.W.2).
set strap_width 0.544
set strap_spacing 1.4

# Move each pair off the halo beside a macro, onto the rails beyond it
# The rows stop 1 um short of a macro, so a strap over that band reaches no rail, and the macro row's rails beside
# it are fed from their far end alone. On F12 a pair 0.8 um east of group 7's last macro left those rails fed over
# 10.8 um from the east, the worst static drop of the die (1.77%).
set pair_half [expr {$strap_width + $strap_spacing / 2}]
set rail_gap 1.15
set moved_centers {}
foreach center $strap_centers {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_lx [expr {[$box xMin] / double($dbu)}]
    set macro_ux [expr {[$box xMax] / double($dbu)}]
    if {$center - $pair_half < $macro_ux + $rail_gap && $center + $pair_half > $macro_ux} {
      puts [format "flow: strap pair at %.3f moved east of %s" $center [$inst getName]]
      set center [expr {$macro_ux + $rail_gap + $pair_half}]
    } elseif {$center + $pair_half > $macro_lx - $rail_gap && $center - $pair_half < $macro_lx} {
      puts [format "flow: strap pair at %.3f moved west of %s" $center [$inst getName]]
      set center [expr {$macro_lx - $rail_gap - $pair_half}]
    }
  }
  lappend moved_centers $center
}
set strap_centers $moved_centers
