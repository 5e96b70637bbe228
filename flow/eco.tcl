# Metal-only fix on the released layout

source $::env(FLOW_DIR)/setup.tcl
read_layout_views
puts "flow: loading $::env(ECO_BASE)"
read_db $::env(ECO_BASE)
set_wire_models
read_constraints 1
run_hook eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The patch, in the order it is made
# take NAME KIND NEAR: the free spare of that kind nearest the instance NEAR
# connect NAME/PIN SOURCE: move a pin to the net of SOURCE (INSTANCE/PIN), or to a new net named new:NAME
# name NAME/PIN NET: rename the pin's net, so that each new register's output carries the RTL register's name, which
# the crossing list and the rtl check match
# The core reset flag of the readback fix is held in the spare flop flag, the fabric's copy of it comes back through
# the flops echo0 and echo1, and an AOI21 sets the flag on the reset and clears it on the echo. The flops hold their
# data's complement, so that each output (QN) carries the RTL register's value under the RTL register's name, as the
# rtl check pairs registers by their output nets.
# A spare buffer also delays the data of one write ingress register, whose hold the release's layout missed by
# 1.7 ps at the fast corner on sign-off's parasitics: the router's two-corner session timed that input port path
# from the slow corner's clock arrival, and its repair saw the path meet.
set slave u_line_state.u_ahb_slave
set pending_register "u_attr_buffer.u_write_ingress.wr_pending\\\[23\\\]\$_DFF_P_"
set status_stage "$slave.u_status_sync.sync_stage\\\[1\\\]\$_DFF_P_"
set status_last "$slave.u_status_sync.sync_stage\\\[3\\\]\$_DFF_P_"
set patch [list \
  [list take flag flop $status_stage] \
  [list take flag_next aoi21 $status_stage] \
  [list take echo0 flop $status_stage] \
  [list take echo0_read inv $status_stage] \
  [list take echo1 flop $status_stage] \
  [list take echo1_read inv $status_stage] \
  [list connect echo0/D $status_last/QN] \
  [list connect echo0_read/A echo0/QN] \
  [list connect echo1/D echo0_read/Y] \
  [list connect echo1_read/A echo1/QN] \
  [list connect flag_next/A1 flag/QN] \
  [list connect flag_next/A2 echo1_read/Y] \
  [list connect flag_next/B u_line_state._131_/Y] \
  [list connect flag/D new:u_line_state.reset_flag_next] \
  [list connect flag_next/Y flag/D] \
  [list connect $status_stage/D flag/QN] \
  [list name flag/QN u_line_state.reset_flag] \
  [list name echo0/QN {u_line_state.u_reset_echo_sync.sync_stage[0]}] \
  [list name echo1/QN u_line_state.reset_echo] \
  [list take hold_delay buf $pending_register] \
  [list connect hold_delay/A $pending_register/D] \
  [list connect $pending_register/D new:u_attr_buffer.u_write_ingress.wr_pending_hold] \
  [list connect hold_delay/Y $pending_register/D]]

# Find the free spares of each kind
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_([a-z0-9]+?)[0-9]$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc find_inst {name} {
  if {[dict exists $::taken $name]} {
    return [dict get $::taken $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "flow: no instance $name"
  }
  return $inst
}
proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "flow: no pin $reference"
  }
  return $iterm
}

# Tell whether the nets that a spare's patch reroutes reach above M4
# Those nets are routed anew below M5, so a spare whose tie or output net has a wire above M4 would change those
# masks too, and is taken only where no other is free.
proc wires_above_m4 {inst} {
  set shape [odb::dbShape]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || $net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getTopLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] > 4} {
        return 1
      }
    }
  }
  return 0
}

# Make the patch
set taken {}
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}
foreach step_args $patch {
  lassign $step_args step first second third
  if {$step eq "take"} {
    lassign [inst_centre [find_inst $third]] near_x near_y
    set best ""
    set best_rank 1e9
    foreach inst [dict get $free $second] {
      lassign [inst_centre $inst] x y
      set distance [expr {hypot($x - $near_x, $y - $near_y)}]
      set rank [expr {$distance + ([wires_above_m4 $inst] ? 1000 : 0)}]
      if {$rank < $best_rank} {
        set best $inst
        set best_rank $rank
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "flow: no free spare $second for $first"
    }
    dict set free $second [lsearch -all -inline -not -exact [dict get $free $second] $best]
    dict set taken $first $best
    puts [format "flow: %s is %s, %.1f um from %s" $first [$best getName] $best_distance $third]
    continue
  }
  set iterm [find_iterm $first]
  if {$step eq "name"} {
    [$iterm getNet] rename $second
    puts "flow: $first drives $second"
    continue
  }
  if {[string match new:* $second]} {
    set net [odb::dbNet_create $block [string range $second 4 end]]
  } else {
    set net [[find_iterm $second] getNet]
    if {$net eq "NULL" || $net eq ""} {
      set source [find_iterm $second]
      set net [odb::dbNet_create $block [[$source getInst] getName]_[[$source getMTerm] getName]]
      $source connect $net
    }
  }
  touch [$iterm getNet]
  touch $net
  foreach held [list [$iterm getInst] [$iterm getNet] $net] {
    if {$held ne "NULL" && $held ne ""} {
      $held setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  puts "flow: $first to [$net getName]"
}

# Take the touched nets' wires off and write the patched layout for the router's own session
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(PNR_DIR)/eco_nets.txt w]
set touched_names [lsort [lmap net [dict values $touched] {$net getName}]]
puts $file [join $touched_names \n]
close $file
set file [open $::env(PNR_DIR)/eco_spares.txt w]
dict for {name inst} $taken {
  puts $file "$name [$inst getName]"
}
close $file
puts "flow: [llength $touched_names] nets to route anew: $touched_names"
global_connect
write_def $::env(PNR_DIR)/eco_patched.def
