set faults 0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

proc pass {text} {
  puts "ok: $text"
}

# one fault for a list of offenders, with the first few named
proc fault_list {what items {total ""}} {
  if {[llength $items] == 0} {
    return 0
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  set count [llength $items]
  if {$total ne ""} {
    append count " of $total"
  }
  fault "$what ($count): $shown"
  return [llength $items]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock region of a net: a regional gate or its copies above it, else the clock port
# Nets already traced are kept, since the clock trees share most of their nets.
proc net_region {net} {
  global net_regions
  set path {}
  set region ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
    if {[info exists net_regions($name)]} {
      set region $net_regions($name)
      break
    }
    lappend path $name
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set region [value_or {core_clk ungated reg_clk reg rxh_clk rx_h rxv_clk rx_v} $port ""]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_ctrl\.u_gate_(canc_h|canc_v|cross_h|cross_v|tap)\.u_cell(_clone[0-9]+)?$} [$inst getName] -> region]} {
      break
    }
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)|__clkdlybuf4s} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $path {
    set net_regions($name) $region
  }
  return $region
}

# Every register needs one module that lies wholly within the reach. The farthest cell of a
# module from a point comes from the extremes of x + y and x - y over the module's cell centres.
proc reach_and_regions {registers modules reach} {
  set lacking {}
  set nearest [lrepeat [llength $modules] {1e12 ""}]
  foreach register $registers {
    lassign $register name x y region
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set covered 0
    set index 0
    foreach module $modules {
      lassign $module mx my low_sum high_sum low_difference high_difference
      set farthest [expr {max($sum - $low_sum, $high_sum - $sum, $difference - $low_difference, $high_difference - $difference)}]
      if {$farthest <= $reach} {
        set covered 1
      }
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance < [lindex $nearest $index 0]} {
        lset nearest $index [list $distance $region]
      }
      incr index
    }
    if {!$covered} {
      lappend lacking $name
    }
  }
  return [list $lacking [lmap entry $nearest {lindex $entry 1}]]
}

# Rows, each cut around the macros, are walked cell by cell: empty sites, runs of fill cells,
# and the decap cells beside clock cells.
proc walk_rows {block row_cells site_width keepouts} {
  global decap_gap narrowest_decap
  set empty {}
  set empty_sites 0
  set long_runs {}
  set clock_cells {}
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $segments {
    set cells [lsort -integer -index 0 [value_or $row_cells $y {}]]
    set count [llength $cells]

    # empty sites
    foreach span $spans {
      lassign $span x0 x1
      set edge $x0
      foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= $edge || $cell_x0 >= $x1} {
          continue
        }
        if {$cell_x0 > $edge} {
          set sites [free_sites $edge $cell_x0 $y $keepouts $site_width]
          if {$sites > 0} {
            incr empty_sites $sites
            lappend empty [format "%d sites at (%.2f, %.2f)" $sites [um $edge] [um $y]]
          }
        }
        set edge [expr {max($edge, $cell_x1)}]
      }
      if {$edge < $x1} {
        set sites [free_sites $edge $x1 $y $keepouts $site_width]
        if {$sites > 0} {
          incr empty_sites $sites
          lappend empty [format "%d sites at (%.2f, %.2f)" $sites [um $edge] [um $y]]
        }
      }
    }

    # runs of fill cells
    set run 0
    set run_end -1
    foreach cell $cells {
      lassign $cell x0 x1 kind name
      if {$kind ne "fill"} {
        set run 0
        continue
      }
      set run [expr {$x0 == $run_end ? $run + $x1 - $x0 : $x1 - $x0}]
      set run_end $x1
      if {$run >= $narrowest_decap * $site_width} {
        lappend long_runs [format "%s at (%.2f, %.2f)" $name [um $x0] [um $y]]
      }
    }

    # decap cells beside clock cells
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 kind name status
      if {$kind ne "clock"} {
        continue
      }
      set beside 0
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        lassign [lindex $cells $other] other_x0 other_x1 other_kind
        if {$other_x1 < $x0 - $decap_gap * $site_width} {
          break
        }
        if {$other_kind eq "decap"} {
          set beside 1
        }
      }
      for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
        lassign [lindex $cells $other] other_x0 other_x1 other_kind
        if {$other_x0 > $x1 + $decap_gap * $site_width} {
          break
        }
        if {$other_kind eq "decap"} {
          set beside 1
        }
      }
      lappend clock_cells [list $name $status $beside]
    }
  }
  return [list $empty_sites $empty $long_runs $clock_cells]
}

# sites of a gap that no macro or hard blockage covers
proc free_sites {x0 x1 y keepouts site_width} {
  set free [list [list $x0 $x1]]
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$y < $ky0 || $y >= $ky1 || $kx1 <= $x0 || $kx0 >= $x1} {
      continue
    }
    set left {}
    foreach piece $free {
      lassign $piece px0 px1
      if {$kx1 <= $px0 || $kx0 >= $px1} {
        lappend left $piece
        continue
      }
      if {$kx0 > $px0} {
        lappend left [list $px0 $kx0]
      }
      if {$kx1 < $px1} {
        lappend left [list $kx1 $px1]
      }
    }
    set free $left
  }
  set sites 0
  foreach piece $free {
    incr sites [expr {([lindex $piece 1] - [lindex $piece 0]) / $site_width}]
  }
  return $sites
}

# A used spare takes a signal on at least one input, keeps every other input on its tie net
# at the planned level, and drives a load.
proc used_faults {inst low high high_pins} {
  set faults {}
  set taken 0
  set drives 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set planned [expr {$pin in $high_pins ? $high : $low}]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin open"
      } elseif {$net ne $planned} {
        if {$net eq $low || $net eq $high} {
          lappend faults "[$inst getName]/$pin on [$net getName] at the other level"
        } else {
          incr taken
        }
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      incr drives
    }
  }
  if {$taken == 0} {
    lappend faults "[$inst getName] takes no signal"
  }
  if {$drives == 0} {
    lappend faults "[$inst getName] drives nothing"
  }
  return $faults
}

if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] layout_inputs.tcl]
  set database $flow_dir/11_eco.odb
  if {[info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne ""} {
    set database $::env(SPARES_DB)
  }
  if {![file readable $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $database"
  }
  puts "database: $database"
  set roles [dict keys $spare_cells]

  # After a metal-only fix, the spare cells that it uses are listed, one name a line.
  set used {}
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list [open $::env(SPARES_USED) r]
    set used [lsearch -all -inline -not -exact [split [read $list] \n] ""]
    close $list
    if {[llength $used] == 0} {
      error "no spare cells in $::env(SPARES_USED)"
    }
    foreach name $used {
      if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        error "$name in $::env(SPARES_USED) is no spare cell of $database"
      }
    }
  }
  set regions {canc_h canc_v cross_h cross_v tap ungated reg rx_h rx_v}
  # clock gates, clock buffers and clock delay cells, each with a decap cell this many sites away
  set clock_cell_patterns {sky130_fd_sc_hd__*dlclkp_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkdlybuf4s*}
  set decap_gap 2

  # cells by kind
  set kinds [dict create]
  set clocked [dict create]
  set standard_cells 0
  set spare_insts {}
  set decap_counts [dict create]
  set decap_area 0.0
  set fill_count 0
  set unplanned_fill [dict create]
  set macros {}
  set registers {}
  set row_cells [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {![dict exists $kinds $master_name]} {
      if {[string match *__decap_* $master_name]} {
        set kind decap
      } elseif {[string match *__fill_* $master_name]} {
        set kind fill
      } elseif {[matches_any $master_name $physical_cells]} {
        set kind physical
      } elseif {[matches_any $master_name $clock_cell_patterns]} {
        set kind clock
      } else {
        set kind logic
      }
      dict set kinds $master_name $kind
      set clock_pin ""
      foreach pin {CLK CLK_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
          set clock_pin $pin
          break
        }
      }
      if {[string match *dlclkp* $master_name]} {
        set clock_pin ""
      }
      dict set clocked $master_name $clock_pin
    }
    set kind [dict get $kinds $master_name]
    set name [$inst getName]
    set box [$inst getBBox]
    if {$kind in {decap fill} && $master_name ni $fill_cells} {
      dict incr unplanned_fill $master_name
    }
    switch $kind {
      decap {
        dict incr decap_counts $master_name
        set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
      fill {
        incr fill_count
      }
      clock -
      logic {
        incr standard_cells
        if {[string match spare_* $name]} {
          lappend spare_insts $inst
        } elseif {[dict get $clocked $master_name] ne ""} {
          set clock_pin [$inst findITerm [dict get $clocked $master_name]]
          lappend registers [list $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [net_region [$clock_pin getNet]]]
        }
      }
    }
    set rows [expr {max(1, round(double([$box yMax] - [$box yMin]) / $row_height))}]
    for {set row 0} {$row < $rows} {incr row} {
      dict lappend row_cells [expr {[$box yMin] + $row * $row_height}] \
        [list [$box xMin] [$box xMax] $kind $name [$inst getPlacementStatus]]
    }
  }
  if {[llength $registers] == 0} {
    error "no registers in $database"
  }

  # modules: each role once, with its planned master
  set module_cells [dict create]
  set unplanned {}
  foreach inst $spare_insts {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> index role] || ![dict exists $spare_cells $role]} {
      lappend unplanned $name
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne [dict get $spare_cells $role]} {
      lappend unplanned "$name ($master_name)"
      continue
    }
    dict set module_cells $index $role $inst
  }
  fault_list "cells named spare_* outside the planned roles and masters" $unplanned
  set complete {}
  set incomplete {}
  dict for {index cells} $module_cells {
    set missing [lmap role $roles {expr {[dict exists $cells $role] ? [continue] : $role}}]
    if {[llength $missing] > 0} {
      lappend incomplete "spare_$index without {$missing}"
    } else {
      lappend complete $index
    }
  }
  fault_list "incomplete modules" $incomplete
  set spare_count [llength $spare_insts]
  if {[llength $complete] == 0} {
    fault "no complete spare module"
  } else {
    pass [format "%d spare modules, %d spare cells, %.2f%% of %d standard cells (fill, decap, taps and macros aside)" \
      [llength $complete] $spare_count [expr {100.0 * $spare_count / $standard_cells}] $standard_cells]
  }

  # ties, open outputs and dont_touch
  set bad_inputs {}
  set used_report {}
  set driving {}
  set bad_ties {}
  set touch {}
  set chained {}
  set flops 0
  dict for {index cells} $module_cells {
    set low [$block findNet spare_${index}_lo]
    set high [$block findNet spare_${index}_hi]
    set tie [value_or $cells tie ""]
    foreach {net pin} [list $low LO $high HI] {
      if {$net eq "NULL"} {
        lappend bad_ties "spare_$index has no net for $pin"
        continue
      }
      if {[$net getBTerms] ne ""} {
        lappend bad_ties "[$net getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {![string match spare_${index}_* $owner]} {
          lappend bad_ties "[$net getName] reaches $owner/$pin_name"
        } elseif {[$iterm isOutputSignal] && ($tie eq "" || $owner ne [$tie getName] || $pin_name ne $pin)} {
          lappend bad_ties "[$net getName] driven by $owner/$pin_name"
        }
      }
      if {$tie ne "" && [[$tie findITerm $pin] getNet] ne $net} {
        lappend bad_ties "[$tie getName]/$pin on [net_name [[$tie findITerm $pin] getNet]]"
      }
    }
    dict for {role inst} $cells {
      set name [$inst getName]
      set flop [expr {[$inst findITerm CLK] ne "NULL"}]
      incr flops $flop
      if {$name in $used} {
        lappend used_report [used_faults $inst $low $high $spare_high_pins]
      } elseif {$role ne "tie"} {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          set net [$iterm getNet]
          if {[$mterm getIoType] eq "INPUT"} {
            set planned [expr {$pin in $spare_high_pins ? $high : $low}]
            if {$net eq "NULL" || $net ne $planned} {
              lappend bad_inputs "$name/$pin on [net_name $net]"
              if {$flop && $pin in {SCD SCE}} {
                lappend chained "$name/$pin on [net_name $net]"
              }
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTerms] ne "")} {
            lappend driving "$name/$pin on [$net getName]"
            if {$flop} {
              lappend chained "$name/$pin on [$net getName]"
            }
          }
        }
      }
      if {[$inst isDoNotTouch] == $flop} {
        lappend touch "$name dont_touch [$inst isDoNotTouch]"
      }
    }
  }
  if {[llength $used] > 0} {
    set used_faults [concat {*}$used_report]
    if {[fault_list "used spare cells that take no signal or drive nothing" $used_faults] == 0} {
      pass "[llength $used] spare cells used by the fix, each taking a signal and driving a load, other inputs tied: [join $used {, }]"
    }
  }
  set tie_faults [fault_list "faults on the tie nets" $bad_ties]
  set input_faults [fault_list "spare inputs off their own tie net or level" $bad_inputs]
  set output_faults [fault_list "spare outputs that drive a load" $driving]
  if {$tie_faults + $input_faults + $output_faults == 0} {
    pass "every [expr {[llength $used] > 0 ? "unused " : ""}]spare input on its own module's tie net at the planned level, every output open"
  }
  if {[fault_list "spare cells with the wrong dont_touch, which gates and ties have and flops have not" $touch] == 0} {
    pass "gates and ties dont_touch, flops not"
  }
  if {[fault_list "spare flop pins that reach a scan chain" $chained] == 0} {
    pass "$flops spare flops, SCD, SCE and Q off every scan chain"
  }

  # reach of every register, and the clock region of every module
  set untraced [lmap register $registers {expr {[lindex $register 3] eq "" ? [lindex $register 0] : [continue]}}]
  fault_list "registers with no clock region" $untraced
  set modules {}
  foreach index $complete {
    set xs {}
    set ys {}
    foreach role $roles {
      set box [[dict get $module_cells $index $role] getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set sums [lmap x $xs y $ys {expr {$x + $y}}]
    set differences [lmap x $xs y $ys {expr {$x - $y}}]
    lappend modules [list \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] \
      [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  lassign [reach_and_regions $registers $modules $spare_reach] lacking module_regions
  if {[fault_list "registers without a complete module within $spare_reach um" $lacking [llength $registers]] == 0} {
    pass "[llength $registers] registers, each with a complete module within $spare_reach um"
  }

  # the reach that the unused modules leave for a further fix, reported and not held
  if {[llength $used] > 0} {
    set unused_modules {}
    foreach index $complete module $modules {
      if {[lsearch -glob $used spare_${index}_*] < 0} {
        lappend unused_modules $module
      }
    }
    set left_out [lindex [reach_and_regions $registers $unused_modules $spare_reach] 0]
    puts "after the fix: [expr {[llength $modules] - [llength $unused_modules]}] modules in use,\
      [llength $left_out] of [llength $registers] registers without a whole unused module within $spare_reach um"
  }
  set region_counts [dict create]
  set region_registers [dict create]
  foreach region $regions {
    dict set region_counts $region 0
    dict set region_registers $region 0
  }
  foreach region $module_regions {
    dict incr region_counts $region
  }
  foreach register $registers {
    dict incr region_registers [lindex $register 3]
  }
  dict for {region count} $region_counts {
    puts [format "region %-8s %5d registers %4d modules" $region [dict get $region_registers $region] $count]
  }
  set bare [dict keys [dict filter $region_counts value 0]]
  if {[llength $bare] > 0} {
    fault "clock regions without a spare module: $bare"
  } else {
    pass "every clock region has a spare module"
  }

  # decap and fill
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set decap_count [tcl::mathop::+ 0 {*}[dict values $decap_counts]]
  set narrowest_decap [tcl::mathfunc::min {*}[lmap master $decap_cells {
    expr {[[[ord::get_db] findMaster $master] getWidth] / $site_width}
  }]]
  foreach master $decap_cells {
    puts [format "decap %-26s %6d" $master [value_or $decap_counts $master 0]]
  }
  puts [format "decap cells: %d, %.1f um2; fill cells: %d" $decap_count $decap_area $fill_count]
  if {$decap_count == 0} {
    fault "no decap cells"
  }
  dict for {master count} $unplanned_fill {
    fault "$master is not among the planned fill and decap cells ($count placed)"
  }
  lassign [walk_rows $block $row_cells $site_width $keepouts] empty_sites empty long_runs clock_cells
  if {$empty_sites > 0} {
    fault_list "gaps in the rows with $empty_sites empty sites in all" $empty
  } else {
    pass "no empty site in the rows"
  }
  if {[fault_list "runs of fill cells $narrowest_decap sites or wider" $long_runs] == 0} {
    pass "every run of fill cells narrower than $narrowest_decap sites"
  }
  # Decap beside the clock cells is reported and not held: decap takes the gaps that placement
  # leaves, and keeping sites free beside clock cells cost setup at the read channels' mouths.
  # Repair also uses clock buffers on data nets, and they are counted here too.
  set with 0
  foreach entry $clock_cells {
    lassign $entry name status beside
    incr with $beside
  }
  puts "clock gates, clock buffers and delay cells: [llength $clock_cells], $with with a decap cell within $decap_gap sites on their row"
} message]} {
  puts "FAULT: the check could not run: $message\n$::errorInfo"
  exit 2
}

if {$faults > 0} {
  puts "spares check: $faults faults"
  exit 1
}
puts "spares check: passed"
exit 0
