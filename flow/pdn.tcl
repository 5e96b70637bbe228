# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay the M8 straps at the north and south edges
# M8 runs along the rails, so a strap over the rows would cut the other net's stacks to every rail below it.
# The straps join the M9 straps in the core margin instead, as a ring whose M9 sides stand in the west and east margins.
add_pdn_ring -grid core -layers {M8 M9} -widths {0.48 0.48} -spacings {0.2 0.2} -core_offsets {0.8 0.8}

# Lay M9 strap pairs at the centres from the macro placement
foreach center $strap_centers {
  set offset [expr {$center - $core_lx - $strap_width - $strap_spacing / 2}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $core_width \
    -offset $offset -number_of_straps 2 -starts_with POWER -extend_to_core_ring
}
# Stack vias from the M9 straps down to the rails, five cuts a level at a 0.108 um pitch.
# The pitch sets each pad's width across the strap: M3 0.460, M5 0.478 (the V4 pad 0.456), M7 0.464 um,
# none an integer multiple of its layer's minimum width (M5.W.3), and none wider than M7.W.2 allows.
# At 0.114 um the V4 pad on M5 was 0.480 um, twenty times the minimum width.
# The kit's M6_M5 rule allows one V5 cut, which is meant for signal routing: left out, the V5 level gets
# five cuts like the others, in place of one cut that carried each stack's whole current.
set stack_cut_pitch 0.108
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -dont_use_vias {M6_M5.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop stacked vias from M9 to the macros' M4 stripes
define_pdn_grid -name macros -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -dont_use_vias {M6_M5.*}

pdngen
