# Timing view read-back check of one corner

fconfigure stdout -buffering line
source [file join [file dirname [info script]] handoff_pins.tcl]
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set code [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
foreach view [list lpu_$corner.lib lpu.v lpu_$corner.spef lpu.sdc] {
  if {![file exists $out/$view]} {
    puts "FAIL: no $view in $out"
    exit 1
  }
}

# Read the timing model
read_liberty $out/lpu_$corner.lib
set cell [get_lib_cells -quiet lpu_$corner/lpu]
if {$cell eq ""} {
  puts "FAIL: lpu_$corner.lib holds no cell lpu"
  exit 1
}

# Count the arcs at each port, as the constrained or the related pin
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  foreach port [list [$arc_set from] [$arc_set to]] {
    if {$port ne "NULL"} {
      dict incr arcs [$port name]
    }
  }
}

# Check that every pin has a port and every read pin an arc
set timed 0
set unread 0
dict for {name pin} $signal_pins {
  if {[$cell find_liberty_port $name] eq "NULL"} {
    fail "lpu_$corner.lib has no port $name"
  } elseif {[dict exists $arcs $name]} {
    incr timed
  } elseif {[dict get $pin use] eq "unread"} {
    incr unread
  } else {
    fail "lpu_$corner.lib has no arc at $name"
  }
}
puts "handoff: lpu_$corner.lib has arcs at $timed ports, and none at the $unread unread inputs"

# Link the netlist with the kit's libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $out/lpu.v
link_design lpu
set ports [get_ports *]
puts "handoff: lpu.v links with [llength $ports] ports and [llength [get_cells *]] cells"
if {[llength $ports] != [dict size $signal_pins]} {
  fail "lpu.v has [llength $ports] ports, the pin order [dict size $signal_pins]"
}
foreach port $ports {
  if {![dict exists $signal_pins [get_full_name $port]]} {
    fail "port [get_full_name $port] of lpu.v is not in the pin order"
  }
}

# Check that the parasitics cover every net with a load
read_spef $out/lpu_$corner.spef
report_parasitic_annotation -report_unannotated > $out/logs/annotation_$corner.txt
set file [open $out/logs/annotation_$corner.txt]
set report [read $file]
close $file
set open_drivers 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name is not in lpu.v"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    fail "net [get_full_name $net] has no parasitics in lpu_$corner.spef"
  } else {
    incr open_drivers
  }
}
puts "handoff: read lpu_$corner.spef, in which only $open_drivers drivers without a load have no parasitics"

# Time the netlist under the constraints
read_sdc $out/lpu.sdc
report_worst_slack -max
report_worst_slack -min

if {$failures} {
  puts "FAIL: $failures faults in the $corner timing views"
  exit 1
}
puts "PASS: the $corner model, netlist, parasitics and constraints read back"
