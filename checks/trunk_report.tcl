source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] layout_inputs.tcl]
set faults 0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

# late arrival of a rising or falling clock edge at a pin, checked to come from the named clock
proc clock_arrival {pin clock_name edge} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clock_name ni $clocks} {
    error "[get_full_name $pin] is not reached by $clock_name (clocks: $clocks)"
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no $edge arrival at [get_full_name $pin] ('$arrival')"
  }
  return $arrival
}

# insertion delay of every flop and SRAM clock pin of a clock
# An SRAM appears under every clock of its two ports, and a pin counts only where its own clock reaches it.
# Falling-edge flops are measured from the falling source edge at half the period.
proc sink_latencies {clock_name} {
  set half_period [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
  set latencies {}
  foreach {edge pins} [list rise [all_registers -rise_clock $clock_name -clock_pins] \
                           fall [all_registers -fall_clock $clock_name -clock_pins]] {
    foreach pin $pins {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$clock_name ni $clocks} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $latencies $name]} {
        continue
      }
      if {[get_property [get_cells -of_objects $pin] is_memory] || $edge eq "rise"} {
        dict set latencies $name [clock_arrival $pin $clock_name rise]
      } else {
        dict set latencies $name [expr {[clock_arrival $pin $clock_name fall] - $half_period}]
      }
    }
  }
  if {[dict size $latencies] == 0} {
    error "no flop or SRAM clock pin found on $clock_name"
  }
  return $latencies
}

proc extremes {latencies} {
  set sorted [lsort -real -stride 2 -index 1 $latencies]
  return [list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end]]
}

# clock pins from a sink back to the port, with the late rising arrival at each
proc clock_path {pin} {
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    lappend path [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      error "no net on [get_full_name $pin]"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return $path
    }
    set cell [get_cells -of_objects $driver]
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [get_full_name $cell]/A]
    }
    if {[llength $pin] != 1} {
      error "no clock input on [get_full_name $cell]"
    }
  }
  error "clock path from [get_full_name $pin] longer than 64 cells"
}

# the nearest clock gate above a sink: a regional gate, the root gate only, or none
# Other gates of the clock control (u_gate_access) are walked through like buffers.
# Cells already walked keep their answer, so each branch of the tree is walked once.
set gate_above {}
proc sink_region {pin} {
  global gate_above
  set cells {}
  set region ""
  for {set step 0} {$step < 64 && $region eq ""} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      error "no net on [get_full_name $pin]"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set region none
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $gate_above $cell]} {
      set region [dict get $gate_above $cell]
      break
    }
    lappend cells $cell
    if {[regexp {^u_clock_ctrl\.u_gate_(canc_h|canc_v|cross_h|cross_v|tap)\.u_cell(_clone\d+)?$} $cell -> gate]} {
      set region $gate
    } elseif {$cell eq "u_clock_ctrl.u_root_gate.u_cell"} {
      set region root
    } else {
      set pin [get_pins -quiet $cell/CLK]
      if {[llength $pin] == 0} {
        set pin [get_pins -quiet $cell/A]
      }
      if {[llength $pin] != 1} {
        error "no clock input on $cell"
      }
    }
  }
  if {$region eq ""} {
    error "clock path above [lindex $cells 0] longer than 64 cells"
  }
  foreach cell $cells {
    dict set gate_above $cell $region
  }
  return $region
}

set regions {canc_h canc_v cross_h cross_v tap root none}
set region_label {root "root gate only" none "no gate"}

proc region_name {region} {
  global region_label
  return [expr {[dict exists $region_label $region] ? [dict get $region_label $region] : $region}]
}

# the worst sink's insertion of each region, split into the segments of its clock path
# Each step from one clock pin to the next counts to the segment of the cell it leaves, and
# a delay cell's step to padding.
proc segment_table {latencies sink_regions} {
  global regions
  set segments {trunk root regional distribution padding fine leaf}
  set found {}
  foreach {sink latency} [lsort -real -decreasing -stride 2 -index 1 $latencies] {
    set region [dict get $sink_regions $sink]
    if {[dict exists $found [list $region 1]] && [dict exists $found [list $region 0]]} {
      continue
    }
    set path [lreverse [clock_path [get_pins $sink]]]
    set padded [expr {[lsearch -glob -index 0 $path clock_pad*] >= 0}]
    set key [list $region $padded]
    if {[dict exists $found $key]} {
      continue
    }
    set split [dict create]
    foreach segment $segments {
      dict set split $segment 0.0
    }
    set segment trunk
    dict set split trunk [lindex $path 0 1]
    set previous ""
    foreach point $path {
      lassign $point name arrival
      if {$previous ne ""} {
        lassign $previous previous_name previous_arrival
        set step [expr {[string match clock_pad* $previous_name] ? "padding" : $segment}]
        dict set split $step [expr {[dict get $split $step] + $arrival - $previous_arrival}]
      }
      if {$segment eq "trunk" && ![string match core_clk_trunk_* $name]} {
        set segment [expr {[string match u_clock_ctrl.u_root_gate.* $name] ? "root" : "distribution"}]
      }
      if {[regexp {^u_clock_ctrl\.u_gate_\w+\.u_cell(_clone\d+)?/CLK$} $name]} {
        set segment regional
      } elseif {$segment eq "regional" && ![string match u_clock_ctrl.* $name]} {
        set segment distribution
      }
      if {[regexp {/CLK$} $name] && [llength [get_pins -quiet [file dirname $name]/GCLK]] == 1
          && ![string match u_clock_ctrl.u_* $name]} {
        set segment fine
      } elseif {$segment eq "fine" && ![regexp {/CLK$} $name]} {
        set segment leaf
      }
      set previous $point
    }
    dict set found $key [list $sink $split]
  }
  puts "\nlatest core sink of each region with and without padding, its insertion by segment (ns, late)"
  puts [format "  %-14s %-6s %7s %7s %8s %7s %7s %7s %7s %7s   %s" region padded trunk root regional distrib padding fine leaf total sink]
  foreach region $regions {
    foreach padded {1 0} {
      if {![dict exists $found [list $region $padded]]} {
        continue
      }
      lassign [dict get $found [list $region $padded]] sink split
      set total 0.0
      set cells {}
      foreach segment $segments {
        set total [expr {$total + [dict get $split $segment]}]
        lappend cells [format %.3f [dict get $split $segment]]
      }
      puts [format "  %-14s %-6s %7s %7s %8s %7s %7s %7s %7s %7.3f   %s" [region_name $region] \
        [expr {$padded ? "yes" : "no"}] {*}$cells $total $sink]
    }
  }
}

set rows {}
proc figure {name value {limit -}} {
  global rows corner
  if {$corner ne "slow" || $limit eq "-"} {
    lappend rows [format "%-34s %8.3f %8s   %s" $name $value - -]
    return
  }
  set result [expr {$value <= $limit ? "ok" : "FAIL"}]
  lappend rows [format "%-34s %8.3f %8.3f   %s" $name $value $limit $result]
  if {$result ne "ok"} {
    fault [format "%s %.3f ns, limit %.3f ns" $name $value $limit]
  }
}

if {[catch {
  if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni $corner_names} {
    error "CHECK_CORNER must be one of $corner_names"
  }
  set corner $::env(CHECK_CORNER)
  set layout [input_file CHECK_LAYOUT]
  set spef_file [input_file [string toupper $corner]_SPEF [expr {$corner eq "slow"}]]

  # one corner per session, propagated clocks
  # A second corner in the same session mixes its delays into the first, so each corner runs alone.
  puts "corner: $corner, [file tail $corner_lib($corner)]"
  read_libraries $corner
  read_layout $layout
  set ::clock_tree_built 1
  read_sdc [function_constraints]
  read_parasitics $spef_file

  # a clock net without parasitics would read early and stops the report
  set bare_clock_drivers [bare_drivers 1]
  if {[llength $bare_clock_drivers] > 0} {
    error "[llength $bare_clock_drivers] clock net drivers have no parasitics: [lrange $bare_clock_drivers 0 9]"
  }

  # root and regional gates
  set gate_arrival {}
  puts "\ncore_clk at the clock gates (ns, late)"
  set gates {}
  foreach gate {u_root_gate u_gate_canc_h u_gate_canc_v u_gate_cross_h u_gate_cross_v u_gate_tap} {
    lappend gates $gate u_clock_ctrl.$gate.u_cell/CLK
  }
  foreach region {canc_h canc_v cross_h cross_v tap} {
    foreach cell [get_cells -quiet u_clock_ctrl.u_gate_$region.u_cell_clone*] {
      set name [get_full_name $cell]
      lappend gates [string range $name [string length u_clock_ctrl.] end] $name/CLK
    }
  }
  foreach {gate pin_name} $gates {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "no clock pin $pin_name"
    }
    dict set gate_arrival $gate [clock_arrival $pin core_clk rise]
    puts [format "  %-16s %8.3f" $gate [dict get $gate_arrival $gate]]
  }
  set regional [dict remove $gate_arrival u_root_gate]
  lassign [extremes $regional] first earliest last latest
  figure "gate clock pin arrival" [tcl::mathfunc::max {*}[dict values $gate_arrival]] 1.6
  figure "regional gate spread" [expr {$latest - $earliest}] 0.25

  # sinks of each clock
  set clock_limits {core_clk 4.0 0.6 rxh_clk 3.5 0.6 rxv_clk 3.5 0.6}
  if {[llength [get_clocks -quiet reg_clk]] == 1} {
    lappend clock_limits reg_clk - -
  }
  foreach {clock insertion_limit skew_limit} $clock_limits {
    set latencies [sink_latencies $clock]
    lassign [extremes $latencies] first earliest last latest
    puts [format "\n%s: %d sinks, earliest %.3f ns at %s, latest %.3f ns at %s" \
      $clock [dict size $latencies] $earliest $first $latest $last]
    figure "$clock insertion" $latest $insertion_limit
    figure "$clock skew" [expr {$latest - $earliest}] $skew_limit
    if {$clock ne "core_clk"} {
      continue
    }

    # core sinks by region
    set sink_regions {}
    set region_sinks {}
    foreach {sink latency} $latencies {
      set region [sink_region [get_pins $sink]]
      dict set sink_regions $sink $region
      dict lappend region_sinks $region $sink $latency
    }
    puts "\ncore_clk sinks by the nearest clock gate above them (ns, late)"
    puts [format "  %-14s %6s %8s %8s %8s   %s" region sinks earliest latest skew "latest sink"]
    foreach region $regions {
      if {![dict exists $region_sinks $region]} {
        if {$region ni {root none}} {
          error "no core_clk sink found behind u_gate_$region"
        }
        puts [format "  %-14s %6d" [region_name $region] 0]
        continue
      }
      set subset [dict get $region_sinks $region]
      lassign [extremes $subset] first earliest last latest
      puts [format "  %-14s %6d %8.3f %8.3f %8.3f   %s" [region_name $region] [dict size $subset] \
        $earliest $latest [expr {$latest - $earliest}] $last]
      figure "core_clk insertion, [region_name $region]" $latest
      figure "core_clk skew, [region_name $region]" [expr {$latest - $earliest}]
    }
    segment_table $latencies $sink_regions
  }
} message]} {
  puts "FAULT: the trunk report could not run: $message"
  exit 2
}

puts [format "\n%-34s %8s %8s   %s" "figure ($corner corner)" ns limit result]
puts [join $rows \n]
if {$faults > 0} {
  puts "trunk report ($corner corner): $faults limits missed"
  exit 1
}
if {$corner eq "slow"} {
  puts "trunk report ($corner corner): passed"
} else {
  puts "trunk report ($corner corner): figures only, no limits at this corner"
}
exit 0
