# Parasitic extraction of the routed layout

# Read the routed stage
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PNR_THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
set stage $::env(EXTRACT_STAGE)
puts "flow: reading $::env(PNR_DIR)/$stage.def"
read_def $::env(PNR_DIR)/$stage.def

# Give the cuts the platform's via resistances, which the technology LEF lacks
set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the open extractor, as sign-off does
puts "flow: extracting the routed layout"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PNR_DIR)/$stage.rcx.spef
