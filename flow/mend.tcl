# Repair of the pull stage's layout on its own extraction

# The pull stage times its move on the parasitics from before it. On run F11 the moved register's clock then
# arrived 76.5 ps later than its reset-tree driver's, and the flow check found -6.1 ps of hold at the fast corner
# that the stage had not seen. This stage times the pulled layout on its own extraction, as the detour stages do,
# and repairs and routes again what misses.
set repair_input 6_pull
set repair_output 6_mend
source $::env(FLOW_DIR)/detour.tcl
