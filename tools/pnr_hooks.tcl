# Place and route hooks

# Time as sign-off will
# Sign-off times the layout by the Liberty tables alone, without crosstalk, so the repairs aim at that too. The port
# budgets are fixed times, not shares of the period, so they do not grow with a missed clock.
# Repairs keep the buffer at every port, which sign-off asks for, even where it does not pay.
proc hook_constraints {} {
  set_signoff_aim -placed
  set_opt_config -keep_port_buffers 1
}

# Pad hold only where it misses
# At a margin of 0 or more laypnr also pads every end that meets hold narrowly, for crosstalk and variation that
# sign-off does not count (RSZ-9495): on run L4 that added about 9,800 hold buffers after the tree, 5,815 ends in
# one stage alone. -hold_missed_only repairs only the ends under the margin, up to it.
set hold_repair_options {-hold_missed_only}

# Estimate wires from the extraction rules
proc hook_wire_models {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Time the hand-off models as sign-off will
# laypnr times the inputs of a gate that share one net as switching together, which hastens their early edges, while
# sign-off reads each arc from its table alone. On F13 the AO332 and AO32 gates with tied inputs on the path from
# attr_wr_beat[2] made the slow model's hold 23.5 ps more pessimistic than the layout.
proc hook_timing_model {} {
  set_joint_inputs 0
}
