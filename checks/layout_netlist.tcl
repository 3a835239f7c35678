source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] layout_inputs.tcl]

read_layout [input_file CHECK_LAYOUT]
write_verilog $::env(NETLIST_OUT)
