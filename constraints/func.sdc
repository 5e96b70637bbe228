# Functional mode

# Core clock
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan shift and the reset bypass belong to the test modes, so both test pins are held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Core reset
# rst_n is asserted asynchronously and reaches only the reset synchronizer, so it is bounded in place of a port
# budget and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Headers and attribute writes
set west_inputs [get_ports {hdr_valid hdr_data[*] attr_wr_valid attr_wr_slot[*] attr_wr_beat[*] attr_wr_data[*]}]
set_input_delay {*}$core -max 280 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

# Ready outputs and slot credits
set west_outputs [get_ports {hdr_ready attr_wr_ready attr_cred_valid attr_cred_slot[*]}]
set_output_delay {*}$core -max 320 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Feedthrough
set_input_delay {*}$core -max 250 [get_ports {ft_in_valid ft_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in_valid ft_in_data[*]}]
set_output_delay {*}$core -max 250 [get_ports {ft_out_valid ft_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out_valid ft_out_data[*]}]

# Fragments
set_output_delay {*}$core -max 320 [get_ports {frag_valid[*] frag_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {frag_valid[*] frag_data[*]}]
set_input_delay {*}$core -max 280 [get_ports frag_ready]
set_input_delay {*}$core -min 0 [get_ports frag_ready]

# Attribute reads
set read_requests [get_ports {attr_rreq_valid attr_rreq_slot[*] attr_rreq_beat[*] attr_rreq_last}]
set_input_delay {*}$core -max 250 $read_requests
set_input_delay {*}$core -min 0 $read_requests
set_output_delay {*}$core -max 390 [get_ports {attr_rdata_valid attr_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {attr_rdata_valid attr_rdata[*]}]

# Core test pins
set core_test_inputs [get_ports {scan_en test_mode scan_in[15:0]}]
set_input_delay {*}$core -max 280 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 320 [get_ports {scan_out[15:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[15:0]}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 560 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 560 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset, released synchronously to hclk
set_input_delay {*}$fabric -max 280 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Fabric scan chain
set_input_delay {*}$fabric -max 280 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 320 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]
