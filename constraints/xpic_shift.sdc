set xpic_mode shift
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# scan shift
# every clock gate is held open by its test enable, and the tester drives the resets
# past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/margins.tcl
source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
