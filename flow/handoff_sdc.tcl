# Constraints of one mode

set platform $::env(PLATFORM_DIR)
set layout $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set source $out/constraints/$::env(HANDOFF_MODE_SDC)
fconfigure stdout -buffering line

# Read the slow corner and its parasitics, from which the functional constraints and the model are written too
# The port delays count from the mean clock arrival at the registers, which the parasitics set.
define_corners slow
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner slow [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty -corner slow $platform/lib/NLDM/$macro.lib
}
source [file join [file dirname [info script]] handoff_read.tcl]
read_spef -corner slow $out/lpu_slow.spef

# Read the mode's constraints without the port driving cell, and write them as loaded on the final layout
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]
write_sdc $out/lpu_$mode.sdc
puts "handoff: wrote lpu_$mode.sdc from [file tail $source]"
