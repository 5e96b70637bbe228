# Second repair of the detoured nets

# Repair the first detour stage's layout on its own extraction
# On run F5 (where this stage was called the touch-up) its routes left six pins over the slew limit at sign-off, which its own report did not show.
set repair_input 6_detour
set repair_output 6_detour2
source $::env(FLOW_DIR)/detour.tcl
