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

# Load the tool hooks
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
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

# Time the block as the read-back checks do
# The router's own timing can count effects that sign-off leaves out, and the model carries them into every arc. The
# hook file turns these off here, so that the model and the layout check read the same delays.
if {[llength [info commands ::hook_timing_model]]} {
  hook_timing_model
  progress "ran hook_timing_model"
}

# Report the worst slacks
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

# Find the cells with an arc from one output to another
# The router's model writer leaves the late side of such an arc (CON to SN of the full and half adders) out of its
# setup arcs, so a port whose setup path passes one came out up to 14 ps optimistic on F8. The setup tables of these
# ports are raised below by the time that the arcs add to the port's paths in this session.
set chained {}
foreach cell [get_lib_cells */*] {
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from eq "NULL" || $to eq "NULL"} continue
    if {[get_property [get_lib_pins [get_full_name $cell]/[$from name]] direction] eq "output"} {
      dict set chained [get_name $cell] [list [$from name] [$to name]]
    }
  }
}
set instances {}
dict for {master pins} $chained {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend instances [list $inst {*}$pins]
  }
}
progress "found [llength $instances] cells with an arc between two outputs"

# Time every data port against each clock, with and without these arcs
proc port_setup_slacks {inputs outputs} {
  set slacks {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach slew {0 40 80 160} {
      set_input_transition $slew [all_inputs]
      foreach port [concat $inputs $outputs] {
        foreach edge {rise fall} {
          dict set slacks [list [get_full_name $port] [get_name $clock] $edge $slew] \
            [get_property $port slack_max_$edge]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $slacks
}

set clock_sources {}
set groups {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
  lappend groups -group $clock
}
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  set port
}]
set input_names [lmap port $inputs {get_full_name $port}]
set outputs [all_outputs]
set_clock_groups -asynchronous -name model_ports {*}$groups
set with_arcs [port_setup_slacks $inputs $outputs]
foreach entry $instances {
  lassign $entry inst from to
  set_disable_timing $inst -from $from -to $to
}
set without_arcs [port_setup_slacks $inputs $outputs]
progress "timed the ports with and without these arcs"

# Keep the largest loss of each port, clock and edge over the slews
set losses {}
dict for {key slack} $with_arcs {
  set other [dict get $without_arcs $key]
  if {![string is double -strict $slack] || ![string is double -strict $other] || abs($slack) > 1e20
      || abs($other) > 1e20} continue
  set loss [expr {$other - $slack}]
  set target [lrange $key 0 2]
  if {$loss > 0.05 && (![dict exists $losses $target] || $loss > [dict get $losses $target])} {
    dict set losses $target $loss
  }
}

# Raise the setup tables of the inputs that lose time to these arcs
# An output would need its clock-to-output arc raised, which this step does not do, so it stops instead.
set file [open $out/lpu_$corner.lib]
set library [read $file]
close $file
dict for {target loss} $losses {
  lassign $target port clock edge
  if {$port ni $input_names} {
    puts "Error: the model misses [format %.1f $loss] ps of the $edge clock-to-output delay of $port from $clock"
    exit 1
  }
  set pin_start [string first "    pin(\"$port\") \{" $library]
  set pin_end [string first "\n    \}\n" $library $pin_start]
  if {$pin_start < 0 || $pin_end < 0} {
    puts "Error: lpu_$corner.lib has no pin $port"
    exit 1
  }
  set block [string range $library $pin_start $pin_end]
  set group [string first "related_pin : \"$clock\";\n        timing_type : setup_" $block]
  set table [string first "${edge}_constraint(" $block $group]
  set next_group [string first "timing()" $block $group]
  set first [string first "values(" $block $table]
  set last [string first ");" $block $first]
  if {$group < 0 || $table < 0 || ($next_group >= 0 && $next_group < $table) || $first < 0 || $last < 0} {
    puts "Error: lpu_$corner.lib has no $edge setup table of $port against $clock"
    exit 1
  }
  foreach number [lreverse [regexp -all -inline -indices -start $first {\-?\d+(?:\.\d+)?} \
      [string range $block 0 $last]]] {
    lassign $number from to
    set value [string range $block $from $to]
    set block [string replace $block $from $to [format %.2f [expr {$value + $loss}]]]
  }
  set library [string replace $library $pin_start $pin_end $block]
  puts [format "handoff: raised the %s setup table of %s against %s by %.2f ps" $edge $port $clock $loss]
}
set file [open $out/lpu_$corner.lib w]
puts -nonewline $file $library
close $file
progress "wrote lpu_$corner.lib with [dict size $losses] setup tables raised"
