set flow_dir $::env(FLOW_DIR)
set floorplan_def $flow_dir/floorplan.def
set placed_def $flow_dir/placed.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}
set faults 0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

proc pass {text} {
  puts "ok: $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master [list $buffer_master $tap_store_master] {
    read_lef $macro_dir/$master.lef
  }
  read_def $placed_def
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set die [$block getDieArea]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set midline [expr {($core_y0 + $core_y1) / 2.0}]

  # settings of the flow
  if {$target_utilization != 0.55 || $core_aspect != 1.5} {
    fault "settings aim at utilization $target_utilization and aspect $core_aspect"
  }
  if {$signal_layers ne "met1-met4"} {
    fault "signal layers are $signal_layers"
  }
  set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  if {abs($aspect - 1.5) > 0.01} {
    fault [format "core aspect %.3f" $aspect]
  } else {
    pass [format "core %.1f x %.1f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
  }

  # utilization of cells, taps and macros at the floorplan, from the floorplan DEF
  set def_file [open $floorplan_def r]
  set text [read $def_file]
  close $def_file
  set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  if {[string length $section] < 20} {
    error "no components in $floorplan_def"
  }
  set used 0.0
  foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $section] {
    set lib_cell [$db findMaster $master]
    if {$lib_cell eq "NULL"} {
      error "unknown master $master in $floorplan_def"
    }
    set used [expr {$used + [um [$lib_cell getWidth]] * [um [$lib_cell getHeight]]}]
  }
  set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  if {abs($utilization - 100.0 * $target_utilization) > 2.5} {
    fault [format "utilization at the floorplan %.1f%%, planned %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
  } else {
    pass [format "utilization at the floorplan %.1f%%" $utilization]
  }

  # buffer macros: rows north to south, sample 0 in the west column
  set plan {
    u_main_buf_h.u_ram_s0 1 0 MX  u_main_buf_h.u_ram_s1 1 1 MX
    u_cross_buf_h.u_ram_s0 2 0 R0 u_cross_buf_h.u_ram_s1 2 1 R0
    u_cross_buf_v.u_ram_s0 3 0 MX u_cross_buf_v.u_ram_s1 3 1 MX
    u_main_buf_v.u_ram_s0 4 0 R0  u_main_buf_v.u_ram_s1 4 1 R0
  }
  foreach {path row column orient} $plan {
    set inst [$block findInst $path.u_sram]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $buffer_master} {
      fault "no buffer macro $path.u_sram"
      continue
    }
    set box [$inst getBBox]
    set row_y($row,$column) [list [um [$box yMin]] [um [$box yMax]]]
    set column_x($row,$column) [list [um [$box xMin]] [um [$box xMax]]]
    if {[$inst getOrient] ne $orient} {
      fault "$path.u_sram is [$inst getOrient], planned $orient"
    }
    set top [um [$box yMax]]
    set grid_offset [expr {fmod($top - $macro_top_offset, $macro_top_grid)}]
    if {min($grid_offset, $macro_top_grid - $grid_offset) > 0.5} {
      fault [format "%s top edge %.2f um is not %.1f um above a multiple of %.1f um" $path $top $macro_top_offset $macro_top_grid]
    }
    if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *FIXED* [$inst getPlacementStatus]]} {
      fault "$path.u_sram is not fixed"
    }
  }
  if {[array size row_y] == 8} {
    for {set row 1} {$row <= 4} {incr row} {
      if {$row_y($row,0) ne $row_y($row,1)} {
        fault "row $row macros stand at different heights"
      }
      if {[lindex $column_x($row,0) 1] + $channel(column) > [lindex $column_x($row,1) 0] + 0.01} {
        fault "row $row column gap under $channel(column) um"
      }
      if {[lindex $column_x($row,0) 0] - $core_x0 < $channel(west) - 0.01} {
        fault "row $row west channel under $channel(west) um"
      }
    }
    set gaps [list \
      edge [expr {$core_y1 - [lindex $row_y(1,0) 1]}] \
      read [expr {[lindex $row_y(1,0) 0] - [lindex $row_y(2,0) 1]}] \
      middle [expr {[lindex $row_y(2,0) 0] - [lindex $row_y(3,0) 1]}] \
      read [expr {[lindex $row_y(3,0) 0] - [lindex $row_y(4,0) 1]}] \
      edge [expr {[lindex $row_y(4,0) 0] - $core_y0}]]
    foreach {name gap} $gaps {
      if {$gap < $channel($name) - 0.01 || ($name ne "edge" && $gap > $channel($name) + 2 * $macro_top_grid)} {
        fault [format "%s channel %.2f um, planned %.0f um" $name $gap $channel($name)]
      }
    }
    pass "buffer macros in four rows and two columns, channels north to south [lmap {name gap} $gaps {format %.1f $gap}] um"
  }

  # tap store on the midline at the east edge
  set store [$block findInst u_tap_store.u_ram.u_sram]
  if {$store eq "NULL"} {
    fault "no tap store macro"
  } else {
    set box [$store getBBox]
    if {[um [$box yMin]] > $midline || [um [$box yMax]] < $midline || abs([um [$box xMax]] - $core_x1) > 0.01} {
      fault "tap store is not on the midline at the east edge"
    } else {
      pass "tap store on the midline, flush with the east edge"
    }
  }

  # keep-outs: soft blockages over the three write channels, macro halos, taps
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 3} {
    fault "$soft soft blockages, three write channels planned"
  } else {
    pass "$soft soft blockages"
  }
  set taps 0
  set intruders 0
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 5}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getName] eq $tap_master} {
      incr taps
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
          [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        incr intruders
      }
    }
  }
  if {$taps == 0} {
    fault "no tap cells"
  }
  if {$intruders > 0} {
    fault "$intruders cells within the $macro_halo um macro halo"
  } else {
    pass "$taps taps, no cell within the $macro_halo um macro halo"
  }

  # pins by side
  set sides {
    core_clk bottom core_rst_n bottom scan_en bottom scan_mode bottom scan_in* bottom scan_out* bottom
    rxh_* left_upper rxv_* left_lower dmh_* right_upper dmv_* right_lower reg_* top
  }
  set misplaced 0
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set planned ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    set pins [$bterm getBPins]
    if {$planned eq "" || [llength $pins] == 0} {
      fault "port $name has no planned side or no pin"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > 5} {
        fault "port $name on [[$box getTechLayer] getName], above met4"
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set side [expr {$y < 1.0 ? "bottom" : $y > $die_y1 - 1.0 ? "top" : $x < 1.0 ? "left" : "right"}]
    if {$side in {left right}} {
      append side [expr {$y > $midline ? "_upper" : "_lower"}]
    }
    if {$side ne $planned} {
      fault "port $name on $side, planned $planned"
      incr misplaced
    }
    if {$name eq "core_clk" && abs($x - $die_x1 / 2.0) > 0.05 * $die_x1} {
      fault [format "core_clk at x %.1f um, not at the middle of the south edge" $x]
    }
    incr checked
  }
  if {$misplaced == 0} {
    pass "$checked ports on their planned sides"
  }

  # scan chains, each on one clock
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }
  proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master]} {
        set iterm [$inst findITerm CLK]
      } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
        set iterm [$inst findITerm A]
      } else {
        return ""
      }
    }
    return ""
  }
  # loads of a net through buffers: scan data pins and scan outputs
  proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend loads $inst
        } elseif {[regexp {__(clk)?buf|__dlygate} [[$inst getMaster] getName]] && [$inst findITerm X] ne "NULL"} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    return $loads
  }
  set chain_clocks {core_clk core_clk core_clk core_clk core_clk rxh_clk rxv_clk reg_clk}
  set stitched 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set planned [lindex $chain_clocks $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fault "chain $chain has no scan_in"
      continue
    }
    set loads [scan_loads [$scan_in getNet]]
    set length 0
    set clocks {}
    set end ""
    while {1} {
      if {[llength $loads] != 1} {
        fault "chain $chain breaks or forks after $length flops at {[lmap load $loads {expr {[string match scan_out* $load] ? $load : [$load getName]}}]}"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        set end $load
        break
      }
      if {[string match spare_* [$load getName]]} {
        fault "chain $chain runs through the spare flop [$load getName]"
      }
      incr length
      set clock_pin [$load findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$load findITerm CLK_N]
      }
      lappend clocks [clock_port $clock_pin]
      set loads [scan_loads [[$load findITerm Q] getNet]]
    }
    set clocks [lsort -unique $clocks]
    if {$end ne "scan_out\[$chain\]"} {
      fault "chain $chain ends at '$end'"
    } elseif {$clocks ne [list $planned]} {
      fault "chain $chain runs on clocks {$clocks}, planned $planned"
    } else {
      pass "chain $chain: $length flops on $planned"
    }
    incr stitched $length
  }
  # spare flops have scan pins but stay off the chains
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$stitched != $scan_flops} {
    fault "$stitched of $scan_flops scan flops are on chains"
  }
} message]} {
  puts "FAULT: the check could not run: $message\n$::errorInfo"
  exit 2
}

if {$faults > 0} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: passed"
exit 0
