# Timing views of one corner

set platform $::env(PLATFORM_DIR)
set layout $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set code [dict get {slow SS fast FF} $corner]
fconfigure stdout -buffering line
set start [clock seconds]
proc progress {message} {
  puts [format "handoff: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Read this corner alone
# With both corners loaded the fast model would take the slow clock-to-output delays and hide hold misses at the
# top, so each corner has a session of its own.
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
progress "read the $corner libraries"

# Read the layout, a database or a DEF
source [file join [file dirname [info script]] handoff_read.tcl]
progress "read [file tail $layout]"

# Extract the routed wires
# The kit's rules hold one process model, so both corners get the same wire values. The via resistances are set
# first because the rules lack them.
source $platform/setRC.tcl
set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/lpu_$corner.spef
read_spef -corner $corner $out/lpu_$corner.spef
progress "wrote lpu_$corner.spef"

# Read the functional constraints without the port driving cell
# The model would otherwise count the clock port's driver into every arc. The constraints of each mode are written
# in sessions of their own (handoff_sdc.tcl).
set ::clock_tree_built 1
read_sdc $out/constraints/$::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Report the clock insertion delays
# Each sink counts with the middle of its early and late arrival, and the macros stand apart from the registers.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set file [open $out/clocks_$corner.txt w]
puts $file "# Clock insertion delays at the $corner corner, from [file tail $layout], in ps at the rising clock pins"
puts $file [format "%-6s %-10s %6s %9s %9s %9s" clock sinks count earliest mean latest]
foreach clock {clk hclk} {
  set arrivals {registers {} macros {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set group [expr {[dict exists $macros [get_full_name [get_property $pin instance]]] ? "macros" : "registers"}]
    dict lappend arrivals $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  dict for {group pairs} $arrivals {
    if {[llength $pairs] == 0} continue
    set middles [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    puts $file [format "%-6s %-10s %6d %9.1f %9.1f %9.1f" $clock $group [llength $pairs] \
      [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]] \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]]
  }
}
close $file
progress "wrote clocks_$corner.txt"

# Free the test pins, so that the model holds their arcs for the scan shift mode too
# The model's setup and hold checks carry the block's derates. Its arcs from the clock pins to the outputs are
# nominal, so that the top's derates scale them like any cell's; the read-back check times the model so.
unset_case_analysis [get_ports {scan_en test_mode}]
write_timing_model -library_name lpu_$corner -corner $corner $out/lpu_$corner.lib
progress "wrote lpu_$corner.lib"
