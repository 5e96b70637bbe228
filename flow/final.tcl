# Fill and final views

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_reroute 1
run_hook final

# Fill the rows and join the new cells to the supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the layout and the netlist
save_stage 6_final
write_verilog $::env(PNR_DIR)/lpu_final.v
