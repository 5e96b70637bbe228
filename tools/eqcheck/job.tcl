# Equivalence job against the RTL

lassign $argv netlist work threads
set libraries [lrange $argv 3 end]
file mkdir $work/in

# Copy the netlist without scan_out, whose chains the reference lacks
puts "eqcheck job: copying $netlist without scan_out"
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module lpu" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {,\s*scan_out\s*,} $header "," header
set body [string range $text $header_end+1 end]
set declarations [regsub -all {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]
if {$declarations != 1 || [string match "*scan_out*" $header]} {
  puts stderr "eqcheck job: scan_out is not a port of $netlist as expected"
  exit 1
}
set copy [open $work/in/lpu.v w]
puts -nonewline $copy $header$body
close $copy

# Let an x of the RTL take any value where the reference reports one
set golden_x free
set findings [open $work/in/ref.findings]
foreach line [split [read $findings] "\n"] {
  if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings
puts "eqcheck job: golden_x $golden_x"

# Drop the physical cells of a layout, which have no function
set physical [lsort -unique [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+} $body]]
set ignored {}
if {[llength $physical]} {
  puts "eqcheck job: ignoring [join $physical {, }]"
  set ignored "\nignored_cells: \[[join [lmap cell $physical { string cat ' $cell ' }] {, }]\]"
}

# Write the job
set hints {}
if {[file isdirectory $work/in/stages]} { set hints "\nhints: \['in/stages'\]" }
set quoted [join [lmap library $libraries { string cat ' [file normalize $library] ' }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/lpu.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'lpu'
verilog_design2_top: 'lpu'
liberty_files: \[$quoted\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'hclk'\]
control_rule: off
constants: {scan_en: 0}$hints$ignored
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $job
puts "eqcheck job: wrote $work/job.yaml"
