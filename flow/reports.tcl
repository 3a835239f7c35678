# sinks of the clock trees with their clock and region
proc clock_sinks {} {
  global regional_gates
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
        continue
      }
      lassign [clock_source $iterm] port gates
      set region $port
      if {$port eq "core_clk"} {
        set region ungated
        foreach gate $gates {
          if {[regexp {^u_clock_ctrl\.(u_gate_\w+)\.u_cell(_clone\d+)?$} $gate -> name] && $name in $regional_gates} {
            set region $name
          }
        }
      }
      lappend sinks [list $iterm $port $region]
    }
  }
  return $sinks
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# latest arrivals at the slow corner, late derate included
proc report_clock_tree {report_file} {
  global regional_gates
  set lines {}
  set sinks [clock_sinks]
  foreach sink $sinks {
    lassign $sink iterm port region
    set arrival [late_arrival $iterm]
    lappend by_port($port) $arrival
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
    lappend by_group($port/$region/$kind) $arrival
  }
  lappend lines [format "%-32s %6s %8s %8s %8s" group sinks min max skew]
  foreach group [lsort [array names by_group]] {
    lassign [spread $by_group($group)] low high
    lappend lines [format "%-32s %6d %8.3f %8.3f %8.3f" $group [llength $by_group($group)] $low $high [expr {$high - $low}]]
  }
  lappend lines ""
  foreach port [lsort [array names by_port]] {
    lassign [spread $by_port($port)] low high
    lappend lines [format "clock %-10s sinks %5d  insertion %.3f  skew %.3f" $port [llength $by_port($port)] $high [expr {$high - $low}]]
  }
  set gate_arrivals {}
  foreach cell [regional_gate_cells] {
    set arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    lappend gate_arrivals $arrival
    lappend lines [format "regional gate %-30s %.3f" [string range $cell [string length u_clock_ctrl.] end] $arrival]
  }
  lassign [spread $gate_arrivals] low high
  lappend lines [format "regional gates latest %.3f  spread %.3f" $high [expr {$high - $low}]]
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# worst slack of each path group at each corner, and the total negative slack over both
proc report_slack {report_file} {
  global corner_names
  close [open $report_file w]
  foreach corner $corner_names {
    foreach check {max min} {
      puts "$corner corner, [expr {$check eq "max" ? "setup" : "hold"}]"
      report_checks -corner $corner -path_delay $check -format slack_only
      report_checks -corner $corner -path_delay $check -group_path_count 5 -format end >> $report_file
    }
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
}
