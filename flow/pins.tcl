# Pin placement

# List the ports of a pattern, wide buses from the top bit down
proc ports_of {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  lsort -dictionary -decreasing $names
}

# Order the edges by interface, north to south
set west_order {
  hclk hresetn
  hdr_valid hdr_data* hdr_ready
  attr_wr_valid attr_wr_slot* attr_wr_beat* attr_wr_data* attr_wr_ready
  attr_cred_valid attr_cred_slot*
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock
  ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp
  ft_in_valid ft_in_data*
  scan_en test_mode scan_in* {scan_out\[16\]}
}
set east_order {
  frag_valid* frag_data* frag_ready
  attr_rreq_valid attr_rreq_slot* attr_rreq_beat* attr_rreq_last
  attr_rdata_valid {attr_rdata\[*}
  ft_out_valid ft_out_data*
}
foreach bit {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} {
  lappend east_order scan_out\\\[$bit\\\]
}
set west_pins {}
foreach pattern $west_order {
  lappend west_pins {*}[ports_of $pattern]
}
set east_pins {}
foreach pattern $east_order {
  lappend east_pins {*}[ports_of $pattern]
}

# Put the core clock and reset at the middle of the west edge
# The clock takes an odd place, which is on M6.
set middle [expr {[llength $west_pins] / 2}]
if {$middle % 2 == 0} {
  incr middle
}
set west_pins [linsert $west_pins $middle clk rst_n]

# Check that every port has a place
set placed [concat $west_pins $east_pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed $name] < 0} {
    error "flow: port $name is on no edge"
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "flow: a port is listed twice"
}

# Spread the pins along an edge, alternating M4 and M6 tracks
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
proc place_edge {names x} {
  set top [expr {$::core_uy - 0.5}]
  set bottom [expr {$::core_ly + 0.5}]
  set step [expr {($top - $bottom) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set offset [dict get $::track_offset $layer]
    set pitch [dict get $::track_pitch $layer]
    set y [expr {$top - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "flow: %d pins at a step of %.3f um" [llength $names] $step]
}
place_edge $west_pins 0.0
place_edge $east_pins $die_ux
