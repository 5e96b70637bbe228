# SLVT share

source [file join [file dirname [info script]] load_layout.tcl]
set limit $::env(SLVT_MAX)

# Count the standard cells by threshold voltage
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "RVT %d, LVT %d, SLVT %d of %d cells" [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total]
puts [format "FIGURE slvt_pct %.1f" $share]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is over %.1f%%" $share $limit]
  exit 1
}
puts "PASS: SLVT share within $limit%"
