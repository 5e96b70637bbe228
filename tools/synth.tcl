# Synthesis of the line and point unit

lassign $argv netlist out_dir file_list lanes threads sdc stages_dir
set libraries [lrange $argv 7 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, LVT first so that its units are the ones used, and the macros last
foreach library $libraries {
  read_liberty $library
}

# Bar the cells that the layout can't use
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come only from the scan swap in the layout, and the platform
# bars the x1p and xp sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
read_rtl -top lpu -parameter LANES=$lanes -blackbox fakeram7_128x64 -blackbox fakeram7_64x256 -blackbox fakeregfile_64x64 \
  {*}$sources

# Keep module names on the cells for the report, with logic optimised across the borders
set_keep_hierarchy -all -across

# The port budgets count from the mean clock arrival at the registers, so the estimate puts no tree between the
# clock port and the port paths.
set_layout_estimate -figures {latency 0}

# Keep the instantiated clock gates, even one that is always open
link_design lpu
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build, with the stages that guide the equivalence check
puts "synth: synthesizing LPU with LANES=$lanes on $threads threads"
synthesize -effort high -stages $stages_dir

# Write the netlist and the reports
write_netlist -flat -paths $netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_check_types > $out_dir/design_rules.txt

# Count cells by threshold voltage
set cells [get_cells -hierarchical *]
set total [llength $cells]
set summary [open $out_dir/vt.txt w]
foreach {vt suffix} {LVT _L RVT _R SLVT _SL} {
  set count [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t$suffix" *]]
  puts $summary [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-5s %7d" all $total]
close $summary
foreach line [split [string trim [read [open $out_dir/vt.txt]]] "\n"] {
  puts "synth: $line"
}
puts "synth: netlist in $netlist"
