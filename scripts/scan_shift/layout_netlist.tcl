# Netlist of a layout

source [file dirname [info script]]/../load_layout.tcl
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
