# Metal-only fix of release 1.3 on the routed database of release 1.2: spare cells are joined
# to the design with new wires and vias. No cell is placed, moved, resized, added or removed,
# and the fill and decap of the base layers stay.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
load_stage $flow_dir/11_eco.odb $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
set fix_dir $::env(FIX_DIR)
set report_dir $fix_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# registers by their RTL names, which synthesis keeps ahead of the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)\$_} [string map {\\ ""} [$inst getName]] -> name]} {
    dict lappend registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "fix: no single register $name"
  }
  return [dict get $::registers $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "fix: [$inst getName] has no output"
}

proc load_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# the output of the inverter that a net drives
proc inverted {net} {
  foreach inst [load_cells $net] {
    if {[string match *__inv_* [[$inst getMaster] getName]] || [string match *__clkinv_* [[$inst getMaster] getName]]} {
      return [output_net $inst]
    }
  }
  error "fix: no inverter on [$net getName]"
}

# Of a net and the nets that buffers repeat it on, the one with a pin nearest a place, so that
# a new load joins the copy beside it.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e12
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue candidate]
    foreach iterm [$candidate getITerms] {
      lassign [location $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [$master getName]]} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "fix: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# spare cells by role
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> role]} {
    dict lappend spares $role $inst
  }
}
set used {}

proc nearest_spare {role x y} {
  set best NULL
  set best_distance 1e12
  foreach inst [dict get $::spares $role] {
    if {$inst in $::used} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "fix: no free spare $role"
  }
  lappend ::used $best
  puts [format "fix: %s at %.1f um from (%.1f, %.1f)" [$best getName] $best_distance $x $y]
  return $best
}

# Every net whose pins change is routed again, the spare modules' tie nets among them.
set touched [dict create]

# Spare gates, tie cells and their nets are dont_touch, which the edit lifts for its own moment only.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $kept
}

proc new_net {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  rewire [$inst findITerm $pin] $net
  return $net
}

# A net that runs farther than repeater_reach takes spare buffers on its way, each the free one
# within reach of the last driver that lies nearest to the net's end.
set repeater_reach 350.0

proc relay {net from to name} {
  lassign $from x y
  lassign $to target_x target_y
  set count 0
  while {abs($target_x - $x) + abs($target_y - $y) > $::repeater_reach} {
    set best NULL
    set best_distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    foreach inst [dict get $::spares buf] {
      lassign [centre $inst] bx by
      set distance [expr {abs($target_x - $bx) + abs($target_y - $by)}]
      if {$inst ni $::used && abs($bx - $x) + abs($by - $y) <= $::repeater_reach && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "fix: no spare buffer within reach of ($x, $y)"
    }
    lappend ::used $best
    lassign [centre $best] bx by
    puts [format "fix: %s as repeater %.1f um from the last driver, %.1f um before the end" [$best getName] \
      [expr {abs($bx - $x) + abs($by - $y)}] $best_distance]
    rewire [$best findITerm A] $net
    set net [new_net $best X ${name}_[incr count]]
    set x $bx
    set y $by
  }
  return $net
}

# A source whose nearest copy is driven from farther than source_reach gets a spare buffer
# beside that driver, and repeaters on its way.
set source_reach 150.0

proc source_near {net place name} {
  lassign $place x y
  set net [nearest_copy $net $x $y]
  lassign [location [net_driver $net]] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $::source_reach} {
    return $net
  }
  set buffer [nearest_spare buf $driver_x $driver_y]
  rewire [$buffer findITerm A] $net
  set net [new_net $buffer X ${name}_0]
  return [relay $net [centre $buffer] $place $name]
}

global_route -start_incremental

# Exact save: the commit of each direction's update is dropped in the cycles in which the tap
# store copies that direction's taps (job_save_q, with job_direction_q 0 for H and 1 for V).
# Each hold term is low while a save of its direction copies: an or of the inverted
# job_save_q, whose inverter is strong, and of the direction bit that is high for the other
# direction. It is built beside the tap store, with a buffer to drive its long net. V comes
# first, since its term takes the weak inverted direction bit.
set save [output_net [register u_tap_store.job_save_q]]
set direction [output_net [register u_tap_store.job_direction_q]]
lassign [centre [register u_tap_store.job_save_q]] store_x store_y
set holds [dict create]
set drivers [dict create]
foreach name {v h} direction_net [list [inverted $direction] $direction] {
  set hold [nearest_spare or $store_x $store_y]
  dict set holds $name $hold
  dict set drivers $name [nearest_spare buf {*}[centre $hold]]
  rewire [$hold findITerm A] [nearest_copy [inverted $save] {*}[centre $hold]]
  rewire [$hold findITerm B] [source_near $direction_net [centre $hold] eco_direction_$name]
}

# BUILD revision 2: in the decode cycle of a read of BUILD, reg_rdata[8] loads 0 and
# reg_rdata[9] loads 1 in place of 1 and 0.
set state_low [register u_reg_if.state_q\[0\]]
set state_high [register u_reg_if.state_q\[1\]]
set address_low [register u_reg_if.core_address\[0\]]
set data_8 [register u_reg_if.reg_rdata\[8\]]
set data_9 [register u_reg_if.reg_rdata\[9\]]

# Release 1.2's netlist holds one net that is high exactly for addresses 0 and 1 (upper 15
# address bits low). It was found by simulating the cone of reg_rdata[8]; the check below
# stops the fix if the netlist is another.
set upper_zero [$block findNet _030073_]
if {$upper_zero eq "NULL"} {
  error "fix: no net _030073_"
}
expect_master [[net_driver $upper_zero] getInst] *__nor2b_1

lassign [centre $data_8] x8 y8
lassign [centre $data_9] x9 y9
set x [expr {($x8 + $x9) / 2.0}]
set y [expr {($y8 + $y9) / 2.0}]
set address_pair [nearest_spare nand $x $y]
set decode_low [nearest_spare nor $x $y]
set select [nearest_spare and $x $y]
set select_low [nearest_spare inv $x $y]
set clear [nearest_spare mux $x $y]
set set_bit [nearest_spare or $x $y]

# select = state_q[0] & !state_q[1] & (upper bits low) & core_address[0]
rewire [$address_pair findITerm A] [nearest_copy $upper_zero {*}[centre $address_pair]]
rewire [$address_pair findITerm B] [source_near [output_net $address_low] [centre $address_pair] eco_address_0]
set address_net [new_net $address_pair Y eco_build_address_n]
rewire [$decode_low findITerm A] [source_near [output_net $state_high] [centre $decode_low] eco_state_1]
rewire [$decode_low findITerm B] $address_net
set decode_net [new_net $decode_low Y eco_build_decode]
rewire [$select findITerm A] [source_near [output_net $state_low] [centre $select] eco_state_0]
rewire [$select findITerm B] $decode_net
set select_net [new_net $select X eco_build_select]
rewire [$select_low findITerm A] $select_net
set select_low_net [new_net $select_low Y eco_build_select_n]

# the mux keeps A0 on its tie net, low
set data_8_pin [$data_8 findITerm D]
rewire [$clear findITerm A1] [$data_8_pin getNet]
rewire [$clear findITerm S] $select_low_net
rewire $data_8_pin [new_net $clear X eco_rdata_8]
set data_9_pin [$data_9 findITerm D]
rewire [$set_bit findITerm A] [$data_9_pin getNet]
rewire [$set_bit findITerm B] $select_net
rewire $data_9_pin [new_net $set_bit X eco_rdata_9]

foreach name {h v} {
  set hold [dict get $holds $name]
  set driver [dict get $drivers $name]
  # the commit gate: the one cell that reads update_at[28] and update_at[29]
  set late [load_cells [output_net [register u_tap_update_$name.update_at\[29\]]]]
  set commit_cells {}
  foreach inst [load_cells [output_net [register u_tap_update_$name.update_at\[28\]]]] {
    if {$inst in $late} {
      lappend commit_cells $inst
    }
  }
  if {[llength $commit_cells] != 1} {
    error "fix: [llength $commit_cells] commit gates in u_tap_update_$name"
  }
  set commit_gate [lindex $commit_cells 0]
  expect_master $commit_gate *__a21o_*
  set commit_net [output_net $commit_gate]
  set commit_loads {}
  foreach iterm [$commit_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend commit_loads $iterm
    }
  }

  set hold_net [new_net $hold X eco_copy_${name}_n]
  rewire [$driver findITerm A] $hold_net
  set hold_net [new_net $driver X eco_copy_${name}_n_0]
  set gate [nearest_spare and {*}[centre $commit_gate]]
  set hold_net [relay $hold_net [centre $driver] [centre $gate] eco_copy_${name}_n]
  rewire [$gate findITerm A] $commit_net
  rewire [$gate findITerm B] $hold_net
  set enable_net [new_net $gate X eco_commit_$name]
  foreach iterm $commit_loads {
    rewire $iterm $enable_net
  }
}

# no spare leaves its tie net unless it takes a signal
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      error "fix: [$inst getName] has an open output"
    }
  }
}

# the changed nets lose their wires and are routed again
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set report [open $report_dir/fix_nets.rpt w]
puts $report [join [lsort $rerouted] \n]
close $report
set report [open $report_dir/fix_spares.rpt w]
puts $report [join [lsort [lmap inst $used {$inst getName}]] \n]
close $report
puts "fix: [llength $used] spare cells used, [llength $rerouted] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $report_dir/fix_drc.rpt {*}$route_options

# antennas are mended by changes of layer alone
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -jumper_only
  detailed_route -output_drc $report_dir/fix_drc.rpt {*}$route_options
}
check_antennas -report_file $report_dir/fix_antennas.rpt
global_connect

drt::check_drc -output_file $report_dir/fix_drc_check.rpt
set report [open $report_dir/fix_drc_check.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0 || ![design_is_routed -verbose]} {
  error "fix: $violations router violations or unrouted nets, see $report_dir/fix_drc_check.rpt"
}
write_db $fix_dir/11_eco.odb

file mkdir $fix_dir/spef
foreach corner $corner_names {
  extract_parasitics -ext_model_file $corner_rules($corner)
  write_spef $fix_dir/spef/$top.fix.$corner.spef
}
foreach corner $corner_names {
  read_spef -corner $corner $fix_dir/spef/$top.fix.$corner.spef
}
report_slack $report_dir/fix_slack.rpt

# the new paths at both corners
close [open $report_dir/fix_paths.rpt w]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach corner $corner_names {
        foreach check {max min} {
          report_checks -corner $corner -path_delay $check -through [sta_pin $iterm] -fields {slew cap} >> $report_dir/fix_paths.rpt
        }
      }
    }
  }
}
