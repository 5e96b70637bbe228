# Second repair on the extracted layout

# Route the few nets of the touch-up's own repair again and judge them on their extraction
# On run F5 the touch-up's routes left six pins over the slew limit at sign-off, which its own report did not show.
set touchup_input 6_touchup
set touchup_output 6_retouch
source $::env(FLOW_DIR)/touchup.tcl
