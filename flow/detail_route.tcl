source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
load_stage $flow_dir/09_global_route.odb $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports
file mkdir $report_dir

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $report_dir/route_drc.rpt {*}$route_options

# antennas that the router left, each round costing another route
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt {*}$route_options
}
check_antennas -report_file $report_dir/route_antennas.rpt

filler_placement $fill_cells
clear_padding
global_connect
check_placement -verbose -report_file_name $report_dir/route_placement_faults.rpt

# no router violation may remain
drt::check_drc -output_file $report_dir/route_drc_check.rpt
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}
set report [open $report_dir/route_drc_check.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detail route: $violations router violations"
if {$violations > 0} {
  error "$violations router violations, see $report_dir/route_drc_check.rpt"
}

# the database goes out before extraction, which drops the router's patches
write_db $flow_dir/10_detail_route.odb

# timing on extracted wires, with each corner's own rules
file mkdir $flow_dir/spef
foreach corner $corner_names {
  extract_parasitics -ext_model_file $corner_rules($corner)
  write_spef $flow_dir/spef/$top.$corner.spef
}
foreach corner $corner_names {
  read_spef -corner $corner $flow_dir/spef/$top.$corner.spef
}
report_design_area
report_slack $report_dir/route_slack.rpt
report_clock_tree $report_dir/clock_tree_route.rpt
