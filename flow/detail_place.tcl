source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/06_clock_plan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/placement_faults.rpt

# placement and ideal-clock timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup_endpoints.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $report_dir/setup_worst.rpt

write_db $flow_dir/07_detail_place.odb
write_def $flow_dir/placed.def

# congestion estimate from a global route that is not saved
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
