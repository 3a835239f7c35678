source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
load_stage $flow_dir/08_cts.odb $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports
file mkdir $report_dir

# layer adjustments, set here and not before placement, which reads them too
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack $report_dir/global_route_slack_before_repair.rpt

# repairs on global-route parasitics, rerouting what they touch
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/global_route_antennas.rpt
check_placement -verbose -report_file_name $report_dir/global_route_placement_faults.rpt

estimate_parasitics -global_routing
report_design_area
report_slack $report_dir/global_route_slack.rpt
report_clock_tree $report_dir/clock_tree_global_route.rpt

write_db $flow_dir/09_global_route.odb
