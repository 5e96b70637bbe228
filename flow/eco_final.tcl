# Final views of the metal-only fix

source $::env(FLOW_DIR)/setup.tcl
read_layout_views
read_def $::env(PNR_DIR)/eco_spliced.def
set_wire_models
read_constraints 1
run_hook eco_final

set block [ord::get_db_block]
check_placement
save_stage 6_final
write_verilog $::env(PNR_DIR)/lpu_final.v

# Time the new paths at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
set report $::env(PNR_DIR)/6_final.timing.rpt
set file [open $::env(PNR_DIR)/eco_spares.txt]
set spares [split [string trim [read $file]] \n]
close $file
set file [open $report w]
close $file
foreach entry $spares {
  lassign $entry name spare
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI}} {
      foreach corner {slow fast} {
        foreach kind {max min} {
          report_checks -corner $corner -path_delay $kind -through [sta::db_to_sta_pin $iterm] -digits 1 >> $report
        }
      }
    }
  }
}
