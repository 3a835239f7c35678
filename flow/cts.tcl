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

# fine gates at the median of their registers
# Placement leaves a gate near its enable logic, often at one end of a wide bank, and the tree
# from there across the bank was the latest of all.
foreach inst [$block getInsts] {
  if {![clock_gate_inst $inst] || [string match u_clock_ctrl.u_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -real $xs] $middle]
    set y [lindex [lsort -real $ys] $middle]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
  }
}
detailed_placement

# loads of each regional gate in groups by place, one buffer at the hub for each group
# A tree built on the regional net balanced the fine gates against each other and took
# 2.6 ns to reach them, so the regional nets are buffered by hand and get no tree. One
# driver beside each gate keeps the gate's own load, and the slew that it passes on, small.
set group_size 200.0
set group_load 24
set group_reach 600.0
set driver_load 12
set feed_step 800.0
foreach name $regional_gates {
  set gate [$block findInst u_clock_ctrl.$name.u_cell]
  set gate_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  set split {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location $iterm] x y
      # a fine gate or an SRAM buffer weighs as much as four register clock pins
      set weight [expr {[is_clock_sink $iterm] ? 1 : 4}]
      dict lappend groups [list [expr {int($x / $group_size)}] [expr {int($y / $group_size)}]] [list [sta_pin $iterm] $weight [location $iterm]]
    }
  }

  # groups split by weight
  set group_inputs {}
  foreach members [dict values $groups] {
    set pins {}
    set load 0
    foreach member $members {
      set weight [lindex $member 1]
      if {$load + $weight > $group_load} {
        lappend split $pins
        set pins {}
        set load 0
      }
      lappend pins $member
      incr load $weight
    }
    lappend split $pins
  }

  # a group far from the hub gets its buffer at its centre and a feed at the hub, so that
  # no long wire ends on many clock pins
  lassign [location [$gate findITerm GCLK]] hub_x hub_y
  foreach members $split {
    set pins {}
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member pin weight place
      lappend pins $pin
      set x [expr {$x + [lindex $place 0] / [llength $members]}]
      set y [expr {$y + [lindex $place 1] / [llength $members]}]
    }
    set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
    if {$distance > $group_reach} {
      set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pins \
        -buffer_name ${name}_group -net_name ${name}_group -location [list $x $y]]

      # feeds from the hub in steps, so that no clock wire is longer than feed_step
      # A single feed drove up to 1.6 mm, and the repeater that global-route repair put
      # beside it left 0.5 ns of slew at the far end in sign-off's extraction.
      set steps [expr {int(ceil($distance / $feed_step))}]
      for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set feed_x [expr {$hub_x + ($x - $hub_x) * $step / double($steps)}]
        set feed_y [expr {$hub_y + ($y - $hub_y) * $step / double($steps)}]
        set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
          -buffer_name ${name}_feed -net_name ${name}_feed -location [list $feed_x $feed_y]]
      }
    } else {
      set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pins \
        -buffer_name ${name}_group -net_name ${name}_group -location [list $hub_x $hub_y]]
    }
    lappend group_inputs [list [get_pins [get_full_name $buffer]/A] [expr {atan2($y - $hub_y, $x - $hub_x)}]]
  }

  # drivers by direction
  # One driver for the tap region's 31 groups passed on 0.41 ns of slew and cost 0.53 ns, so
  # each driver takes at most driver_load groups, those whose centres lie in one direction.
  set driver_count [expr {int(ceil([llength $group_inputs] / double($driver_load)))}]
  set per_driver [expr {int(ceil([llength $group_inputs] / double($driver_count)))}]
  set ordered [lsort -real -index 1 $group_inputs]
  for {set first 0} {$first < [llength $ordered]} {incr first $per_driver} {
    set pins {}
    foreach item [lrange $ordered $first [expr {$first + $per_driver - 1}]] {
      lappend pins [lindex $item 0]
    }
    insert_buffer -buffer_cell $branch_buffer -load_pins $pins -buffer_name ${name}_driver \
      -net_name ${name}_driver -location [location [$gate findITerm GCLK]]
  }
  puts "cts: $name drives [llength $split] groups through $driver_count drivers"
}
detailed_placement

# ungated branch at the hub, with its gates and its registers behind separate buffers,
# the root gate alone on the hub net
set gate_loads {}
set register_loads {}
foreach iterm [$hub_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $root_gate} {
    continue
  }
  if {[register_load $iterm]} {
    lappend register_loads [sta_pin $iterm]
  } else {
    lappend gate_loads [sta_pin $iterm]
  }
}
set hub [location [$root_gate findITerm CLK]]
insert_buffer -buffer_cell $branch_buffer -load_pins $gate_loads -buffer_name core_clk_ungated \
  -net_name core_clk_ungated -location $hub
insert_buffer -buffer_cell $branch_buffer -load_pins $register_loads -buffer_name core_clk_ungated_registers \
  -net_name core_clk_ungated_registers -location $hub
detailed_placement

# every net below the hub that drives clock pins, and the receiver and register clocks
set tree_nets [core_tree_nets]
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
foreach port {rxh_clk rxv_clk reg_clk} {
  lappend tree_names [[[$block findBTerm $port] getNet] getName]
}

set tree_options {}
run_hook cts_options
clock_tree_synthesis -clk_nets $tree_names -root_buf $tree_root_buffer -buf_list $tree_buffers {*}$tree_options
report_cts -out_file $report_dir/cts.rpt

# padding up to the latest tree, or to the target if that is later
# The gated trees are built one by one and end up far apart, so delay cells go in ahead of
# every tree or register that is early until all core sinks lie within the insertion window.
set points [pad_points [concat $tree_nets [group_nets]]]
puts "cts: [llength $points] places for padding"
set pad_count 0
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set arrivals [point_arrivals $points]
  set latest [tcl::mathfunc::max $insertion_target {*}$arrivals]
  if {$round == 1} {
    set ranked {}
    foreach point $points arrival $arrivals {
      lappend ranked [list [[[lindex $point 0] getInst] getName] $arrival]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
      puts [format "cts: the clock reaches the sinks behind %s at %.3f ns" {*}$item]
    }
  }
  set inserted [pad_early $points $arrivals $latest]
  incr pad_count $inserted
  puts [format "cts: padding round %d, latest sink %.3f ns, %d delay cells added" $round $latest $inserted]
  if {$inserted == 0} {
    break
  }
}
puts "cts: $pad_count delay cells in all"

# repairs keep the branch buffers and delay cells
foreach inst [$block getInsts] {
  if {[regexp {^(clock_pad|core_clk_ungated|sram_clock|u_gate_\w+_(group|feed|driver))} [$inst getName]]} {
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
