# Place and route hooks

# Time as sign-off will
# The port budgets are fixed times, not shares of the period, so they do not grow with a missed clock.
proc hook_constraints {} {
  set_signoff_aim -ports 0
}

# Estimate wires from the extraction rules
proc hook_wire_models {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
