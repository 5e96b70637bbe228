# Second repair on the extracted layout

# Repair the touch-up's layout on its own extraction
# On run F5 the touch-up's routes left six pins over the slew limit at sign-off, which its own report did not show.
set touchup_input 6_touchup
set touchup_output 6_retouch
source $::env(FLOW_DIR)/touchup.tcl
