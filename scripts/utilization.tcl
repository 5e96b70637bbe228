# Utilization

source [file join [file dirname [info script]] load_layout.tcl]
set limit $::env(UTILIZATION_MAX)

# Sum cells, taps and macros over the core
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [inst_area $inst]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + [inst_area $inst]}]
  } else {
    set cells [expr {$cells + [inst_area $inst]}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" $cells $taps $macros $core_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]
if {$utilization > $limit} {
  puts [format "FAIL: utilization %.1f%% is over %.1f%%" $utilization $limit]
  exit 1
}
puts "PASS: utilization within $limit%"
