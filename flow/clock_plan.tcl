source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/05_spares.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set midline [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# gates by query on their instance names
set gate_names {u_root_gate u_gate_canc_h u_gate_cross_h u_gate_canc_v u_gate_cross_v u_gate_tap}
foreach name $gate_names {
  set gate($name) [$block findInst u_clock_ctrl.$name.u_cell]
  if {$gate($name) eq "NULL" || ![string match *sdlclkp* [[$gate($name) getMaster] getName]]} {
    error "clock gate u_clock_ctrl.$name.u_cell not found"
  }
}

# sinks of the core clock: register clock pins and macro clock pins behind the gates
set clock_net [[$block findBTerm core_clk] getNet]
set pending [list $clock_net]
set sinks {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match *dlclkp* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__(clk)?buf} $master]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[[$inst getMaster] isBlock] || [regexp {^CLK} $pin]} {
      lappend sinks [iterm_center $iterm]
    }
  }
}
if {[llength $sinks] == 0} {
  error "no sinks found on core_clk"
}

# the hub on the midline where the farthest sinks on either side are equally far
set low 1e9
set high -1e9
foreach sink $sinks {
  lassign $sink x y
  set low [expr {min($low, $x - abs($y - $midline))}]
  set high [expr {max($high, $x + abs($y - $midline))}]
}
set hub_x [expr {($low + $high) / 2.0}]
set reach [expr {($high - $low) / 2.0}]
puts [format "clock plan: %d sinks, hub at (%.1f, %.1f), farthest sink %.0f um" [llength $sinks] $hub_x $midline $reach]

# fixed cells by row, taps among them
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# nearest free sites on the row at y
proc place_clock_cell {inst x y} {
  global taken
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax] || $x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} {
      continue
    }
    set site [$row getSpacing]
    set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    set row_y [$box yMin]
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set free 1
      if {[info exists taken($row_y)]} {
        foreach span $taken($row_y) {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        lappend taken($row_y) [list $left $right]
        place_inst -name [$inst getName] -location [list [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]] \
          -orientation [$row getOrient] -status FIRM
        return
      }
    }
  }
  error "no free row site near ($x, $y) for [$inst getName]"
}

# trunk up from the pin, then along the midline to the hub, with the first buffer at the pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {max([$pin_box yMax], [$core yMin]) / double($dbu) + 1.0}]
set rise [expr {$midline - $pin_y}]
set length [expr {$rise + abs($hub_x - $pin_x)}]
set trunk_count [expr {max(1, int(ceil($length / $trunk_buffer_distance)))}]
set net_name core_clk
set clock_cells {}
for {set index 1} {$index <= $trunk_count} {incr index} {
  set along [expr {$length * ($index - 1) / $trunk_count}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + $along}]
  } else {
    set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $midline
  }
  set buffer [insert_buffer -net $net_name -buffer_cell $trunk_buffer -buffer_name core_clk_trunk_$index \
    -net_name core_clk_trunk_$index -location [list $x $y]]
  set buffer [$block findInst [get_full_name $buffer]]
  set net_name [[[$buffer findITerm X] getNet] getName]
  place_clock_cell $buffer $x $y
  lappend clock_cells $buffer
}
puts "clock plan: $trunk_count trunk buffers over [format %.0f $length] um, hub net $net_name"

# root gate beside the hub, regional gates around it, tap toward the tap store
set offsets [list \
  u_root_gate    [list [expr {2 * $gate_spacing / 5.0}] 0] \
  u_gate_canc_h  [list -$gate_spacing $gate_spacing] \
  u_gate_cross_h [list $gate_spacing $gate_spacing] \
  u_gate_canc_v  [list -$gate_spacing -$gate_spacing] \
  u_gate_cross_v [list $gate_spacing -$gate_spacing] \
  u_gate_tap     [list [expr {2 * $gate_spacing}] 0]]
foreach {name offset} $offsets {
  lassign $offset dx dy
  place_clock_cell $gate($name) [expr {$hub_x + $dx}] [expr {$midline + $dy}]
  lappend clock_cells $gate($name)
}

# repairs would otherwise resize or remove the cells placed by hand
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}

write_db $flow_dir/06_clock_plan.odb
