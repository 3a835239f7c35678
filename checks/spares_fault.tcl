source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] layout_inputs.tcl]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock region of a net, as the spare check traces it
proc net_region {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ports {core_clk ungated reg_clk reg rxh_clk rx_h rxv_clk rx_v}
        return [expr {[dict exists $ports [$bterm getName]] ? [dict get $ports [$bterm getName]] : ""}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_ctrl\.u_gate_(canc_h|canc_v|cross_h|cross_v|tap)\.u_cell(_clone[0-9]+)?$} [$inst getName] -> region]} {
      return $region
    }
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)|__clkdlybuf4s} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set database $flow_dir/11_eco.odb
if {[info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne ""} {
  set database $::env(SPARES_DB)
}
if {![info exists ::env(SPARES_FAULT_DB)] || $::env(SPARES_FAULT_DB) eq ""} {
  error "SPARES_FAULT_DB is not set"
}
set output $::env(SPARES_FAULT_DB)
set region canc_h
if {[info exists ::env(SPARES_FAULT_REGION)] && $::env(SPARES_FAULT_REGION) ne ""} {
  set region $::env(SPARES_FAULT_REGION)
}
read_db $database
set block [ord::get_db_block]

# registers by place and region, and modules by the centre of their cells
set registers {}
set modules [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
    dict lappend modules $index $inst
    continue
  }
  if {[string match *dlclkp* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin ne "NULL"} {
    lappend registers [concat [centre $inst] [list [net_region [$clock_pin getNet]]]]
  }
}

# modules whose nearest register is in the region, removed with their tie nets
set removed 0
dict for {index cells} $modules {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set best 1e12
  set nearest ""
  foreach register $registers {
    lassign $register x y register_region
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register_region
    }
  }
  if {$nearest ne $region} {
    continue
  }
  set nets [lmap suffix {lo hi} {$block findNet spare_${index}_$suffix}]
  foreach net $nets {
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  incr removed
}
if {$removed == 0} {
  error "no spare module in clock region $region"
}
puts "spares fault: $removed modules of region $region removed, written to $output"
write_db $output
