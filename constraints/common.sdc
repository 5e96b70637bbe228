# Settings common to every mode

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The three macros have a typical view only, so their arcs carry twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
# Slews are held to 160 ps, half of the Liberty limit, so that repair buffers long nets before their slow edges
# stretch the paths behind them.
set_max_transition 160 [current_design]

# Clock domain crossings
# The readback request, acknowledge, address and data and the status bits pass between clk and hclk through
# two-flop synchronizers. Each path is bounded to one core period, so held address and data settle well before
# the synchronized strobe reads them, and hold is not checked between the two asynchronous clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
