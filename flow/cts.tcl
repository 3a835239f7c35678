source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] reports.tcl]
load_stage $flow_dir/07_detail_place.odb $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set root_gate [$block findInst u_clock_ctrl.u_root_gate.u_cell]
set hub_net [[$root_gate findITerm CLK] getNet]

# SRAM clock pins behind a buffer at the pin
# The tree builder would give the macro clock pins an early tree of their own. Each pin is
# moved onto a net of its own instead, and its buffer joins the register tree as an ordinary sink.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_clock_sink $iterm] && [$iterm getNet] ne "NULL"} {
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [sta_pin $iterm]] \
        -buffer_name sram_clock -net_name sram_clock -location [location $iterm]
      incr sram_pins
    }
  }
}
puts "cts: $sram_pins SRAM clock pins behind their own buffers"

# fine gates in copies by leaf cluster
# A fine gate drove a bank of up to 300 registers spread over 0.9 mm through a tree of two or
# three levels. Each cluster of leaf_size registers now gets a copy of its gate on the same
# enables, with one leaf buffer below it.
set fine_gates 0
set copies 0
foreach inst [$block getInsts] {
  if {[clock_gate_inst $inst] && ![regexp {^u_clock_ctrl\.u_(root_gate|gate_(canc|cross)_[hv]|gate_tap)\.} [$inst getName]]} {
    incr fine_gates
    incr copies [split_fine_gate $inst]
  }
}
puts "cts: $fine_gates fine gates in $copies copies"

# the tap gate in three parts
# The tap update's halves lie about 1 mm apart on either side of the midline, and the northern
# half alone needed ten drivers, whose load left 0.43 ns of slew at the gate. Two copies of the
# tap gate on the same enable, beside it at the hub, take the northern half's western and
# eastern loads.
set tap_gate [$block findInst u_clock_ctrl.u_gate_tap.u_cell]
lassign [location [$tap_gate findITerm CLK]] tap_x tap_y
set north {}
foreach load [net_loads [[$tap_gate findITerm GCLK] getNet]] {
  if {[lindex $load 2] > $tap_y} {
    lappend north $load
  }
}
set north [lsort -real -index 1 $north]
set half [expr {[llength $north] / 2}]
foreach index {1 2} part [list [lrange $north 0 [expr {$half - 1}]] [lrange $north $half end]] {
  set tap_copy [copy_clock_gate $tap_gate [$tap_gate getName]_clone$index]
  place_inst -name [$tap_copy getName] -location [list $tap_x [expr {$tap_y + $index * $gate_spacing}]] -status PLACED
  set_dont_touch [get_cells [$tap_copy getName]]
  foreach load $part {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect [[$tap_copy findITerm GCLK] getNet]
  }
}

# registers on the regional nets and the hub net behind leaf buffers
set regional_cells [regional_gate_cells]
set distribution_nets [list $hub_net]
foreach cell $regional_cells {
  lappend distribution_nets [[[$block findInst $cell] findITerm GCLK] getNet]
}
foreach net $distribution_nets {
  puts "cts: [leaf_buffers $net] leaf buffers on [$net getName]"
}
detailed_placement

# each regional gate's loads in groups, behind drivers at the gate
foreach cell $regional_cells {
  set gate [$block findInst $cell]
  set name [lindex [split $cell .] 1][string range [lindex [split $cell .] 2] [string length u_cell] end]
  lassign [distribute [[$gate findITerm GCLK] getNet] [location [$gate findITerm GCLK]] $name] groups drivers feeds
  puts "cts: $cell drives $groups groups through $drivers drivers and $feeds feeds"
}

# the ungated branch behind a buffer of its own at the hub, so that the trunk drives the root
# gate and that buffer alone
set hub [location [$root_gate findITerm CLK]]
set ungated_pins [lmap load [net_loads $hub_net $root_gate] {sta_pin [lindex $load 0]}]
set ungated [insert_buffer -buffer_cell $branch_buffer -load_pins $ungated_pins -buffer_name core_clk_ungated \
  -net_name core_clk_ungated -location $hub]
set ungated_net [[[$block findInst [get_full_name $ungated]] findITerm X] getNet]
lassign [distribute $ungated_net $hub core_clk_ungated] groups drivers feeds
puts "cts: the ungated branch drives $groups groups through $drivers drivers and $feeds feeds"
detailed_placement

# receiver and register clock trees
set tree_names {}
foreach port {rxh_clk rxv_clk reg_clk} {
  lappend tree_names [[[$block findBTerm $port] getNet] getName]
}
set tree_options {}
run_hook cts_options
clock_tree_synthesis -clk_nets $tree_names -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options
report_cts -out_file $report_dir/cts.rpt

# padding up to the latest sink
# Leaf clusters nearer the hub, the ungated branch and the SRAM clock pins see the clock early.
# Delay cells go in ahead of each place whose sinks lie more than the insertion window before
# the latest, and none is padded past the latest sink. The ungated branch, one stage shallower
# than the gated regions, is padded first as a whole ahead of its buffer at the hub, so that
# its clusters need few cells of their own.
estimate_parasitics -placement
set points [pad_points [final_nets $hub_net]]
set arrivals [point_arrivals $points]
set latest [tcl::mathfunc::max {*}$arrivals]
set ranked {}
foreach point $points arrival $arrivals {
  lappend ranked [list [[[lindex $point 0] getInst] getName] $arrival]
}
foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
  puts [format "cts: the clock reaches the sinks behind %s at %.3f ns" {*}$item]
}
set ungated_sinks {}
foreach point [pad_points [final_nets $ungated_net]] {
  lappend ungated_sinks {*}[lindex $point 1]
}
set ungated_point [list [list [[$block findInst [get_full_name $ungated]] findITerm A] $ungated_sinks]]
set pad_count 0
for {set round 1} {$round <= 4} {incr round} {
  set inserted [pad_early $ungated_point [point_arrivals $ungated_point] $latest]
  incr pad_count $inserted
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
puts [format "cts: %d delay cells ahead of the ungated branch, its latest sink at %.3f ns" $pad_count \
  [point_arrivals $ungated_point]]
for {set round 1} {$round <= 12} {incr round} {
  set arrivals [point_arrivals $points]
  set inserted [pad_early $points $arrivals $latest]
  incr pad_count $inserted
  puts [format "cts: padding round %d, latest sink %.3f ns, %d delay cells added" $round \
    [tcl::mathfunc::max {*}$arrivals] $inserted]
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $pad_count delay cells in all"

# repairs keep the clock nets as built, and the branch buffers and delay cells
# The repairs buffered the trunk and the drivers' long wires like data nets, which added
# a stage of 0.2 to 0.5 ns on most clock paths.
foreach net [core_clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_pad|clock_leaf|core_clk_ungated|sram_clock|u_gate_\w+_(group|feed|driver))} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# constraints again, with propagated clocks and port budgets from the tree
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
free_scan_enable
estimate_parasitics -placement
report_clock_tree $report_dir/clock_tree.rpt

# repairs at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement_faults.rpt

estimate_parasitics -placement
report_design_area
report_slack $report_dir/cts_slack.rpt
report_clock_tree $report_dir/clock_tree_repaired.rpt

write_db $flow_dir/08_cts.odb
