source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
load_stage $flow_dir/10_detail_route.odb $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

foreach corner $corner_names {
  read_spef -corner $corner $flow_dir/spef/$top.$corner.spef
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# Both modes hold scan_mode by case analysis, so its net carries no slew in the flow, while
# sign-off measured 1.04 ns on it. It is freed for the slew count and repair, and sign-off's
# extraction reads slews up to 0.01 ns above the flow's, so repair aims at 0.45 ns.
unset_case_analysis [get_ports scan_mode]
set_max_transition 0.45 [current_design]
set slew_violations [sta::max_slew_violation_count]

# clock nets over their own target, by driver
# repair_design leaves clock nets alone, so each gets a repeater halfway between its driver
# and the centre of its loads, which splits the wire in two.
set slow_clock_nets [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[llength [get_property $pin clocks]] == 0 || [get_property $pin slew_max_rise] <= $clock_slew_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set slow_clock_nets [get_full_name $net] [get_property $pin slew_max_rise]
}
dict for {name slew} $slow_clock_nets {
  puts [format "eco: clock net %s at %.3f ns" $name $slew]
}

# data and reset inputs that reach logic directly
# Timing repair during placement can take the port's buffer into a rebuffered tree and leave
# logic on the port net, so each such port gets a buffer ahead of all its loads again.
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$net isSpecial]
      || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
    continue
  }
  set logic_pins 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(buf_|bufinv_|clkbuf_|inv_|clkinv_|clkinvlp_|dlygate|dlymetal|clkdlybuf|diode_)} [[[$iterm getInst] getMaster] getName]]} {
      incr logic_pins
    }
  }
  if {$logic_pins > 0} {
    lappend unbuffered_ports [$bterm getName]
    puts "eco: port [$bterm getName] drives $logic_pins logic pins without a buffer"
  }
}

# cells and places before the edits
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Routed clock wires come out faster than the placement estimates, most on the longest paths,
# so padding is set again on extracted parasitics. The delay cell ahead of a padded place that
# the clock now reaches after the latest unpadded sink is swapped for a smaller one or taken
# out. Early places get delay cells only where they would come near the skew limit of 0.6 ns:
# a routed pad overshot its nominal delay by up to 0.5 ns.
set rerouted_nets {}
set root_gate [$block findInst u_clock_ctrl.u_root_gate.u_cell]
set hub_net [[$root_gate findITerm CLK] getNet]
set points [pad_points [final_nets $hub_net]]
set arrivals [point_arrivals $points]
set unpadded {}
foreach point $points arrival $arrivals {
  if {![padded [lindex $point 0]]} {
    lappend unpadded $arrival
  }
}
set latest [tcl::mathfunc::max {*}$unpadded]
set trimmed [trim_late $points $arrivals $latest]
set arrivals [point_arrivals $points]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set insertion_window 0.45
set early 0
foreach arrival $arrivals {
  if {$arrival < $latest - $insertion_window} {
    incr early
  }
}
puts [format "eco: latest unpadded sink %.3f ns, %d delay cells made smaller, latest sink now %.3f ns" \
  $latest $trimmed [tcl::mathfunc::max {*}$arrivals]]
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew violations, %d slow clock nets, %d early clock sinks, %d named endpoints" \
  $setup_slack $hold_slack $slew_violations [dict size $slow_clock_nets] $early [llength $eco_hold_pins]]
if {$setup_slack >= $setup_margin && $hold_slack >= 0.0 && $slew_violations == 0 && [dict size $slow_clock_nets] == 0
    && $early == 0 && $trimmed == 0 && [llength $eco_hold_pins] == 0 && [llength $unbuffered_ports] == 0
    && [llength $eco_antenna_pins] == 0} {
  puts "eco: nothing to fix"
  write_db $flow_dir/11_eco.odb
  exit
}

remove_fillers
# decap cells are core cells to the placer, so they go by hand
foreach inst [$block getInsts] {
  if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
if {$early > 0} {
  puts "eco: [pad_early $points $arrivals $latest] delay cells ahead of early clock sinks"
  foreach inst [$block getInsts] {
    if {[string match clock_pad* [$inst getName]] && ![info exists before([$inst getName])]} {
      $inst setDoNotTouch 1
    }
  }
}
# A clock net whose driver is a buffer is split between that buffer and a copy of it beside it on
# the same input, which takes the loads of the far half and adds no stage. A repeater would delay every
# sink behind it by a buffer, and in a trial put the tap region's latest sink 0.29 ns past the rest.
set copied_nets {}
foreach name [dict keys $slow_clock_nets] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [location $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location $iterm] load_x load_y
      lappend loads [list $iterm [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}] $load_x $load_y]
    }
  }
  set loads [lsort -real -index 1 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] clock_copy_[llength $copied_nets]_[[$driver getInst] getName]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $copy setLocation {*}[[$driver getInst] getLocation]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$copy getName]_net]
  $copy_net setSigType CLOCK
  set kept {}
  foreach item [concat [list $net $source] [lmap load $far {[lindex $load 0] getInst}]] {
    if {[$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend kept $item
    }
  }
  [$copy findITerm A] connect $source
  [$copy findITerm X] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach item $kept {
    $item setDoNotTouch 1
  }
  $copy setDoNotTouch 1
  $copy_net setDoNotTouch 1
  lappend rerouted_nets $net $source
  lappend copied_nets $name
  puts "eco: clock net $name split, [llength $far] of [llength $loads] loads on [$copy getName]"
}
global_connect

foreach name [dict keys $slow_clock_nets] {
  if {$name in $copied_nets} {
    continue
  }
  set net [$block findNet $name]
  set loads {}
  set x 0.0
  set y 0.0
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      lassign [location $iterm] driver_x driver_y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {$driver_x eq ""} {
    error "eco: clock net $name has no driver"
  }
  foreach iterm $loads {
    lassign [location $iterm] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  # the loads are branch buffers and delay cells, kept from repairs like the net itself
  $net setDoNotTouch 0
  set kept {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set repeater [insert_buffer -buffer_cell $clock_repeater -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -buffer_name clock_repeater -net_name clock_repeater \
    -location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set_dont_touch $repeater
  $net setDoNotTouch 1
  [[[$block findInst [get_full_name $repeater]] findITerm X] getNet] setDoNotTouch 1
}


# long routed nets that the placement estimate missed
if {$slew_violations > 0} {
  repair_design
}
set_case_analysis 0 [get_ports scan_mode]
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_slack < 0.0} {
  repair_timing -hold -hold_margin $hold_margin
} elseif {[dict size $slow_clock_nets] > 0} {
  # a repeater moves the clock of every sink behind it
  repair_timing -hold -hold_margin 0.0
}
foreach pin_name $eco_hold_pins {
  insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin_name] \
    -buffer_name eco_hold -net_name eco_hold
}
foreach pin_name $eco_antenna_pins {
  insert_buffer -buffer_cell $eco_antenna_buffer -load_pins [get_pins $pin_name] \
    -buffer_name eco_antenna -net_name eco_antenna
}
foreach port $unbuffered_ports {
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name port_buffer -net_name port_buffer
}
detailed_placement

# wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [lsort -unique [concat [dict values $touched] $rerouted_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $report_dir/eco_drc.rpt {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/eco_drc.rpt {*}$route_options
}
filler_placement $fill_cells
clear_padding
global_connect
check_placement -verbose -report_file_name $report_dir/eco_placement_faults.rpt

drt::check_drc -output_file $report_dir/eco_drc_check.rpt
set report [open $report_dir/eco_drc_check.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0 || ![design_is_routed]} {
  error "eco: $violations router violations or unrouted nets, see $report_dir/eco_drc_check.rpt"
}
write_db $flow_dir/11_eco.odb

foreach corner $corner_names {
  extract_parasitics -ext_model_file $corner_rules($corner)
  write_spef $flow_dir/spef/$top.eco.$corner.spef
}
foreach corner $corner_names {
  read_spef -corner $corner $flow_dir/spef/$top.eco.$corner.spef
}
report_slack $report_dir/eco_slack.rpt
report_clock_tree $report_dir/clock_tree_eco.rpt

# negative slack on the routed block stops the flow unless the open items list it
set listed_misses {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending r]
  set listed_misses [regexp -all -inline -line {^xpic:slack\S*} [read $pending]]
  close $pending
}
foreach check {max min} {
  set worst [sta::worst_slack -$check]
  if {$worst < 0 && [llength $listed_misses] == 0} {
    error "eco: worst [expr {$check eq "max" ? "setup" : "hold"}] slack $worst ns, not listed in signoff/pending"
  }
}
