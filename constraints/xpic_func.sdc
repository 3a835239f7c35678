set xpic_mode func
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# functional mode
# scan is idle, so the clock gates follow their enables and each reset passes its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/margins.tcl
source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
