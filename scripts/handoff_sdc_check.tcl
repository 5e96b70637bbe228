# Constraints read-back check of one mode
# The mode's written constraints must exist, have no port driving cell, define the clocks and the case analysis of
# the mode's source constraints with the same periods and values, give every data port of the pin order a minimum
# and a maximum port delay (or a set_max_delay from it), and read on the linked netlist with every pin and port
# that they name.

fconfigure stdout -buffering line
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
source [file join [file dirname [info script]] handoff_pins.tcl]
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_MODE_SOURCE)
set platform $::env(PLATFORM_DIR)
set written $out/lpu_$mode.sdc
foreach file [list $written $source $out/lpu.v] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL: $file is missing or empty"
    exit 1
  }
}

# Read a constraints file as commands, with continued lines joined
proc commands {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend found $line
    }
  }
  return $found
}

# The clocks and the cases of a constraints file, as {clock {period port}} and {port value}
proc clocks_and_cases {lines} {
  set clocks {}
  set cases {}
  foreach line $lines {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line \
        -> name period port]} {
      dict set clocks $name [list [format %.3f $period] [string trim $port]]
    } elseif {[regexp {^create_clock} $line]} {
      fail "create_clock is not understood: $line"
    } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value port]} {
      dict set cases [string trim $port] $value
    } elseif {[regexp {^set_case_analysis} $line]} {
      fail "set_case_analysis is not understood: $line"
    }
  }
  list $clocks $cases
}

# Compare the clocks and the cases with the source's
set lines [commands $written]
lassign [clocks_and_cases $lines] clocks cases
lassign [clocks_and_cases [commands $source]] source_clocks source_cases
if {[dict size $clocks] == 0} {
  fail "lpu_$mode.sdc defines no clock"
}
if {[lsort -stride 2 -index 0 $clocks] ne [lsort -stride 2 -index 0 $source_clocks]} {
  fail "lpu_$mode.sdc has the clocks {$clocks}, [file tail $source] {$source_clocks}"
}
if {[lsort -stride 2 -index 0 $cases] ne [lsort -stride 2 -index 0 $source_cases]} {
  fail "lpu_$mode.sdc holds the pins {$cases}, [file tail $source] {$source_cases}"
}
dict for {name clock} $clocks {
  puts "handoff: clock $name of [lindex $clock 0] ps at [lindex $clock 1]"
}
puts "handoff: case analysis {$cases}"

# Check that the port driving cell was left out
foreach line $lines {
  if {[regexp {^set_driving_cell} $line]} {
    fail "lpu_$mode.sdc sets a driving cell, which the models would count into every arc: $line"
    break
  }
}

# Check that every data port has a minimum and a maximum delay, or a set_max_delay from it
set delays {}
set bounded {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay\s.*\s-(min|max)\s.*\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> kind side port]} {
    dict set delays $port $kind $side 1
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    fail "a port delay is not understood: $line"
  } elseif {[regexp {^set_max_delay\s.*-from\s+\[get_ports\s+\{([^\}]+)\}\]} $line -> port]} {
    dict set bounded $port 1
  }
}
set clock_ports [lmap clock [dict values $clocks] {lindex $clock 1}]
set constrained 0
dict for {name pin} $signal_pins {
  if {$name in $clock_ports} continue
  set kind [expr {[dict get $pin direction] eq "input" ? "input" : "output"}]
  if {[dict exists $delays $name $kind min] && [dict exists $delays $name $kind max]} {
    incr constrained
  } elseif {[dict exists $bounded $name]} {
    incr constrained
  } else {
    fail "port $name has no minimum and maximum $kind delay in lpu_$mode.sdc"
  }
}
puts "handoff: $constrained data ports have their port delays or bounds"

# Read the constraints on the linked netlist
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $out/lpu.v
link_design lpu
read_sdc $written
set named 0
foreach line $lines {
  foreach {- kind name} [regexp -all -inline {\[get_(pins|ports|clocks|lib_cells)\s+(\{[^\}]*\}|[^\]\s]+)\]} $line] {
    set name [string trim $name "{} "]
    if {[llength [get_$kind -quiet $name]] == 0} {
      fail "lpu_$mode.sdc names the $kind $name, which the netlist lacks"
    }
    incr named
  }
}
puts "handoff: lpu_$mode.sdc reads on lpu.v, and the $named objects that it names exist"

if {$failures} {
  puts "FAIL: $failures faults in lpu_$mode.sdc"
  exit 1
}
puts "PASS: lpu_$mode.sdc reads back with the clocks, cases and port delays of [file tail $source]"
