# Port timing of the hand-off checks, shared by the layout and the model sessions
#
# Both sessions time the block at its ports in the same way, so that a timing model can be held against the
# routed layout:
# * the clocks, uncertainties, derates, loads and hold exceptions of the written functional constraints, without
#   their port delays, test pin cases and set_max_delay bounds (which a Liberty model cannot carry, since it counts
#   from the clock pin);
# * the two clocks asynchronous, so that each port is timed against its own domain;
# * every input and output at 0 ps from one clock at a time, so that the slack of a port is the period less its
#   setup time or clock-to-output delay, and its hold slack the negative hold time or the early clock-to-output
#   delay;
# * two operating points: 0 ps input slew with 4 fF on every output (the load the block was closed with), and
#   80 ps with 20 fF.
# The caller defines the proc fail.

set handoff_points {{0 4} {80 20}}

# Read the written constraints without what the port timing leaves out
# A command that is not known stops the check, so that nothing is left out unseen. With lib_cell_derates 0 the
# derates of named library cells (the macros, which a model does not contain) are left out too.
proc handoff_read_constraints {file lib_cell_derates} {
  if {![file exists $file]} {
    puts "FAIL: no constraints at $file"
    exit 1
  }
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set read 0
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^\S+} $line command
    if {$command in {set_input_delay set_output_delay set_case_analysis set_max_delay current_design}} continue
    if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_false_path set_load
        set_timing_derate set_max_transition}} {
      puts "FAIL: [file tail $file] command $number is not understood by the port timing: $line"
      exit 1
    }
    if {$command eq "set_timing_derate" && !$lib_cell_derates && [string match {*get_lib_cells*} $line]} continue
    uplevel #0 $line
    incr read
  }
  if {[llength [all_clocks]] == 0} {
    puts "FAIL: [file tail $file] defines no clock"
    exit 1
  }
  puts "handoff: read $read commands of [file tail $file] for the port timing"
}

# The input ports that are no clock sources
proc handoff_data_inputs {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  return $inputs
}

# Measure every data port at each operating point against each clock, into a file
# Each line: slew, load, clock, port, and the setup slack of a rise and a fall and the hold slack of a rise and a
# fall at the port, in ps, or INF where no path of that clock passes the port. The command prepare runs at each
# point once its slews and loads are set: the layout's session reads its parasitics there, because OpenSTA times a
# load that changes after the parasitics are read with the old one.
proc handoff_measure_ports {file {prepare {}}} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous -name handoff_ports {*}$groups
  set inputs [handoff_data_inputs]
  set outputs [all_outputs]
  set handle [open $file w]
  puts $handle "# slew_ps load_ff clock port setup_rise setup_fall hold_rise hold_fall"
  foreach point $::handoff_points {
    lassign $point slew load
    set_input_transition $slew [all_inputs]
    set_load $load $outputs
    if {$prepare ne ""} {
      uplevel #0 $prepare
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set_input_delay 0 -clock $clock $inputs
      set_output_delay 0 -clock $clock $outputs
      foreach port [concat $inputs $outputs] {
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          set value [get_property $port $property]
          # Tcl reads INF as a number, so an infinite slack is written out before any arithmetic
          if {![string is double -strict $value] || [string match -nocase "*inf*" $value] || abs($value) > 1e20} {
            lappend values INF
          } else {
            lappend values [format %.3f $value]
          }
        }
        puts $handle "$slew $load $name [get_full_name $port] $values"
      }
      unset_input_delay -clock $clock $inputs
      unset_output_delay -clock $clock $outputs
      puts "handoff: timed the ports against $name at $slew ps and $load fF"
    }
  }
  close $handle
}

# Read a file of handoff_measure_ports into a dict of {slew load clock port} to the four slacks
proc handoff_read_ports {file} {
  if {![file exists $file]} {
    puts "FAIL: no port timing at $file"
    exit 1
  }
  set handle [open $file]
  set found {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8} {
      puts "FAIL: [file tail $file] has a line that is not understood: $line"
      exit 1
    }
    foreach value [lrange $fields 4 7] {
      if {$value ne "INF" && (![string is double -strict $value] || [string match -nocase "*inf*" $value])} {
        puts "FAIL: [file tail $file] has a line that is not understood: $line"
        exit 1
      }
    }
    dict set found [lrange $fields 0 3] [lrange $fields 4 7]
  }
  close $handle
  return $found
}
