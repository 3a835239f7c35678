# Spare modules for metal-only fixes, placed after the scan chains are stitched so that no
# spare joins a chain. Each module stands among registers, with its inputs tied through its
# own tie cell and its outputs open. Detailed placement legalizes the modules with the rest.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
load_stage $flow_dir/05_scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# the clock region of a register: the regional gate above it, else its clock port
proc clock_region {iterm} {
  lassign [clock_source $iterm] port gates
  if {$port ne "core_clk"} {
    return [dict get {"" "" reg_clk reg rxh_clk rx_h rxv_clk rx_v} $port]
  }
  foreach gate $gates {
    if {[regexp {^u_clock_ctrl\.u_gate_(canc_h|canc_v|cross_h|cross_v|tap)\.} $gate -> region]} {
      return $region
    }
  }
  return ungated
}

# registers: sequential cells with a clock pin, clock gates aside
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin eq "NULL"} {
    continue
  }
  set region [clock_region $clock_pin]
  if {$region eq ""} {
    error "register [$inst getName] has no clock region"
  }
  set box [$inst getBBox]
  lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $region]
}
if {[llength $registers] == 0} {
  error "no registers found"
}

# keep-outs: each macro with its halo, widened by half a module
set module_margin 12.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {$macro_halo + $module_margin}]
    lappend keepouts [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
      [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
  }
}

set core [$block getCoreArea]
set core_x0 [expr {[um [$core xMin]] + $module_margin}]
set core_y0 [expr {[um [$core yMin]] + $module_margin}]
set core_x1 [expr {[um [$core xMax]] - $module_margin}]
set core_y1 [expr {[um [$core yMax]] - $module_margin}]

proc blocked {x y} {
  global keepouts core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} {
    return 1
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the nearest free place to a point, searched on a 2 um grid outward
proc free_place {x y} {
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 400} {incr ring} {
    set step [expr {2.0 * $ring}]
    set best {}
    set best_distance 1e12
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {2.0 * $i}] $step [expr {2.0 * $i}] -$step $step [expr {2.0 * $i}] -$step [expr {2.0 * $i}]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {![blocked $px $py]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if {[llength $best] > 0} {
      return $best
    }
  }
  error "no free place near $x $y"
}

# lattice points: rows spare_pitch apart, points 2 * spare_pitch apart along a row, every
# other row shifted by spare_pitch. Each point takes the registers nearest to it, and a point
# with none is left out.
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set points [dict create]
foreach register $registers {
  lassign $register x y
  set row [expr {int(round(($y - $cy0) / $spare_pitch))}]
  set best {}
  set best_distance 1e12
  foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    set shift [expr {($r % 2) * $spare_pitch}]
    set column [expr {int(round(($x - $cx0 - $shift) / (2.0 * $spare_pitch)))}]
    foreach c [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      set px [expr {$cx0 + $shift + 2.0 * $spare_pitch * $c}]
      set py [expr {$cy0 + $spare_pitch * $r}]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  dict set points $best 1
}
set modules {}
set blocked_points {}
foreach point [dict keys $points] {
  if {[blocked {*}$point]} {
    lappend blocked_points $point
  } else {
    lappend modules $point
  }
}

proc nearest_module {x y} {
  global modules
  set best_distance 1e12
  set best -1
  set index 0
  foreach module $modules {
    lassign $module mx my
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

# A point inside a keep-out moves to the nearest free place, which in a channel between macros
# points from both sides share. One that lands within twice spare_pitch of a module is left out,
# since a module adds cells to the channels' crowded read paths, and the registers that it would
# have served get modules by the rule after this one.
foreach point $blocked_points {
  set place [free_place {*}$point]
  if {[lindex [nearest_module {*}$place] 1] > 2.0 * $spare_pitch} {
    lappend modules $place
  }
}
set lattice_modules [llength $modules]

# A register farther than spare_pitch from every module gets one at the nearest free place.
# Global placement leaves some registers over a macro's edge, whose free place is the same for
# several of them, so a place that already has a module is not used twice.
set added_near 0
foreach register $registers {
  lassign $register x y
  if {[lindex [nearest_module $x $y] 1] > $spare_pitch} {
    set place [free_place $x $y]
    if {[lindex [nearest_module {*}$place] 1] > 2.0 * $module_margin} {
      lappend modules $place
      incr added_near
    }
  }
}

# every clock region has a module whose nearest register is its own
proc module_regions {} {
  global modules registers
  set regions [dict create]
  foreach module $modules {
    lassign $module mx my
    set best_distance 1e12
    set region ""
    foreach register $registers {
      lassign $register x y r
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set region $r
      }
    }
    dict incr regions $region
  }
  return $regions
}
set all_regions [lsort -unique [lmap register $registers {lindex $register 2}]]
set counts [module_regions]
set added_region 0
foreach region $all_regions {
  if {[dict exists $counts $region]} {
    continue
  }
  # the region's register nearest to the centre of its registers
  set sx 0.0
  set sy 0.0
  set own {}
  foreach register $registers {
    if {[lindex $register 2] eq $region} {
      lappend own $register
      set sx [expr {$sx + [lindex $register 0]}]
      set sy [expr {$sy + [lindex $register 1]}]
    }
  }
  set sx [expr {$sx / [llength $own]}]
  set sy [expr {$sy / [llength $own]}]
  set best {}
  set best_distance 1e12
  foreach register $own {
    lassign $register x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  lappend modules [free_place {*}$best]
  incr added_region
}
set counts [module_regions]
foreach region $all_regions {
  if {![dict exists $counts $region]} {
    error "clock region $region has no spare module among its registers"
  }
}

# the cells of a module in two rows around its place, tie cell first
set row_height 2.72
set site_width 0.46
set roles [dict keys $spare_cells]
set tied_high 0
set tied_low 0
set index 0
foreach module [lsort -real -index 1 [lsort -real -index 0 $modules]] {
  lassign $module mx my
  set masters {}
  set width 0.0
  foreach role $roles {
    set master [$db findMaster [dict get $spare_cells $role]]
    if {$master eq "NULL"} {
      error "no master [dict get $spare_cells $role]"
    }
    lappend masters $master
    set width [expr {$width + [um [$master getWidth]] + $site_width}]
  }
  set row_width [expr {$width / 2.0}]
  set x [expr {$mx - $row_width / 2.0}]
  set y $my
  set row 0
  set name spare_${index}
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  foreach role $roles master $masters {
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    set x [expr {$x + [um [$master getWidth]] + $site_width}]
    if {$row == 0 && $x > $mx + $row_width / 2.0} {
      set row 1
      set x [expr {$mx - $row_width / 2.0}]
      set y [expr {$my + $row_height}]
    }
    if {$role eq "tie"} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [$mterm getName]
        if {[lsearch -exact $spare_high_pins $pin] >= 0} {
          [$inst findITerm $pin] connect $high
          incr tied_high
        } else {
          [$inst findITerm $pin] connect $low
          incr tied_low
        }
      }
    }
    # the tree builder stops at a flop marked dont_touch, so only the others are
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
global_connect

# report
set region_counts [module_regions]
set cells [expr {$index * [llength $roles]}]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr logic
  }
}
set out [open $report_dir/spares.rpt w]
puts $out [format "spare modules: %d (%d on the lattice, %d beside far registers, %d for clock regions)" \
  $index $lattice_modules $added_near $added_region]
puts $out [format "spare cells: %d, %.2f%% of %d standard cells before the clock tree" $cells [expr {100.0 * $cells / $logic}] $logic]
puts $out "inputs tied high: $tied_high, tied low: $tied_low"
foreach region $all_regions {
  puts $out [format "region %-8s %4d modules" $region [dict get $region_counts $region]]
}
close $out
puts [exec cat $report_dir/spares.rpt]

write_db $flow_dir/05_spares.odb
