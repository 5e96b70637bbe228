# Scan shift mode

# Core clock from the tester
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock from the tester
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Every flip-flop takes its scan input and the reset synchronizer is bypassed while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports, with scan chains 0 to 15 and the core reset
set core_ports {rst_n scan_en test_mode hdr_* attr_wr_* attr_cred_* ft_in_* ft_out_* frag_* attr_rreq_* attr_rdata*}
set core_inputs [get_ports -filter "direction == input" [concat $core_ports {scan_in[15:0]}]]
set core_outputs [get_ports -filter "direction == output" [concat $core_ports {scan_out[15:0]}]]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports, with the fabric scan chain
set fabric_inputs [get_ports -filter "direction == input" {hresetn ahb_* scan_in[16]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[16]}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
