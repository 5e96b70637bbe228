# Layout timing read-back check of one corner
# The netlist must link with the kit's libraries of the corner and have the pin order's ports, and the corner's
# parasitics must annotate every net that has a load. Then the routed block is timed at its ports
# (handoff_ports.tcl), for the model check of the same corner to hold the timing model against.

fconfigure stdout -buffering line
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
source [file join [file dirname [info script]] handoff_pins.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set code [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
foreach view [list lpu.v lpu_$corner.spef lpu_func.sdc] {
  if {![file exists $out/$view]} {
    puts "FAIL: no $view in $out"
    exit 1
  }
}
file mkdir $out/logs
set start [clock seconds]
proc progress {message} {
  puts [format "handoff: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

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
progress "lpu.v links with [llength $ports] ports and [llength [get_cells *]] cells"
if {[llength $ports] != [dict size $signal_pins]} {
  fail "lpu.v has [llength $ports] ports, the pin order [dict size $signal_pins]"
}
foreach port $ports {
  set name [get_full_name $port]
  if {![dict exists $signal_pins $name]} {
    fail "port $name of lpu.v is not in the pin order"
  } elseif {[get_property $port direction] ne [dict get $signal_pins $name direction]} {
    fail "port $name of lpu.v is an [get_property $port direction], the pin order's [dict get $signal_pins $name direction]"
  }
}
if {$failures} {
  puts "FAIL: $failures faults in lpu.v"
  exit 1
}

# Read the parasitics at each operating point of the port timing, and check the first time that they cover every
# net with a load
proc read_parasitics {} {
  global out corner
  read_spef $out/lpu_$corner.spef
  if {[info exists ::annotation_checked]} {
    progress "read lpu_$corner.spef again"
    return
  }
  set ::annotation_checked 1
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
  progress "read lpu_$corner.spef, in which only $open_drivers drivers without a load have no parasitics"
  if {$::failures} {
    puts "FAIL: $::failures faults in the $corner parasitics"
    exit 1
  }
}

# Time the routed block at its ports
handoff_read_constraints $out/lpu_func.sdc 1
handoff_measure_ports $out/logs/ports_${corner}_layout.txt read_parasitics
progress "wrote the port timing of the layout to logs/ports_${corner}_layout.txt"

puts "PASS: the netlist and the $corner parasitics read back, and the layout is timed at its ports"
