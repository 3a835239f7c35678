source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] layout_inputs.tcl]
source [file join [file dirname [info script]] .. flow view_corners.tcl]
set final_dir $::env(VIEWS_DIR)

proc view_file {name} {
  global final_dir
  set path $final_dir/$name
  if {![file readable $path] || [file size $path] == 0} {
    error "no view $path"
  }
  return $path
}

if {[catch {
  set part $::env(VIEWS_PART)

  if {$part eq "abstract"} {
    # abstract: outline, signal pins, supply pins on met5, blockages
    read_lef $tech_lef
    read_lef [view_file $top.lef]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      error "no block $top in the abstract"
    }
    set signal_pins {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        set met5_shapes [llength [lsearch -all $layers met5]]
        if {$met5_shapes == 0} {
          error "supply pin [$mterm getName] has no met5 shape"
        }
        puts [format "abstract: %s %s, %d met5 shapes" [$mterm getName] [$mterm getSigType] $met5_shapes]
      } else {
        if {[llength $layers] == 0} {
          error "pin [$mterm getName] has no shape"
        }
        lappend signal_pins [$mterm getName]
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set blocked [lsort -unique $blocked]
    foreach layer {met1 met2 met3 met4} {
      if {$layer ni $blocked} {
        error "no blockage on $layer"
      }
    }
    puts [format "abstract: %s %.2f x %.2f um, %d signal pins, blockages on %s" [$master getName] \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $signal_pins] $blocked]

    # timing models: the same pins, boundary arcs for every port but the clocks and scan_mode
    set clocks {core_clk rxh_clk rxv_clk reg_clk}
    foreach corner {slow typ fast} {
      read_liberty [view_file ${top}_$corner.lib]
      set cell [get_lib_cells -quiet ${top}_$corner/$top]
      if {[llength $cell] != 1} {
        error "no cell $top in ${top}_$corner.lib"
      }
      set arcs [dict create]
      set counts [dict create]
      foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        dict incr counts $role
        if {$role in {setup hold {Reg Clk to Q}}} {
          dict set arcs [[$arc_set to] name] $role 1
        }
      }
      set missing {}
      foreach pin $signal_pins {
        if {[llength [get_lib_pins -quiet ${top}_$corner/$top/$pin]] != 1} {
          error "pin $pin of the abstract is not in ${top}_$corner.lib"
        }
        if {$pin in $clocks} {
          if {[get_property [get_lib_pins ${top}_$corner/$top/$pin] capacitance] <= 0.0} {
            error "clock pin $pin has no capacitance in ${top}_$corner.lib"
          }
          continue
        }
        set direction [get_property [get_lib_pins ${top}_$corner/$top/$pin] direction]
        set wanted [expr {$direction eq "output" ? {{Reg Clk to Q}} : {setup hold}}]
        foreach role $wanted {
          if {![dict exists $arcs $pin $role]} {
            lappend missing "$pin:$role"
          }
        }
      }
      # scan_en and scan_mode are held at 0 in the functional mode, and resets have no hold check
      set expected {core_rst_n:hold reg_rst_n:hold rxh_rst_n:hold rxv_rst_n:hold}
      foreach pin {scan_en scan_mode} {
        lappend expected $pin:setup $pin:hold
      }
      if {[lsort $missing] ne [lsort $expected]} {
        error "${top}_$corner.lib misses arcs: [lrange $missing 0 19]"
      }
      puts [format "model %s: setup %d, hold %d, clock to output %d arcs; clock pins %s pF; none on scan_en and scan_mode, no hold on resets" \
        $corner [dict get $counts setup] [dict get $counts hold] [dict get $counts {Reg Clk to Q}] \
        [join [lmap clock $clocks {format %.4f [get_property [get_lib_pins ${top}_$corner/$top/$clock] capacitance]}] /]]
    }
  } else {
    # netlist, one corner's parasitics and one mode's constraints
    lassign [split $part :] corner mode
    read_netlist_view $corner [view_file $top.v]
    set ::clock_tree_built 1
    read_sdc [view_file ${top}_$mode.sdc]
    read_spef [view_file $top.$corner.spef]
    set bare [bare_drivers]
    if {[llength $bare] > 0} {
      error "[llength $bare] loaded drivers without parasitics in $top.$corner.spef: [lrange $bare 0 9]"
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {[llength $clocks] != 4} {
      error "${top}_$mode.sdc defines clocks $clocks"
    }
    puts [format "netlist, %s parasitics, %s constraints: %d cells, %d nets, every loaded driver annotated, clocks %s" \
      $corner $mode [llength [get_cells *]] [llength [get_nets *]] $clocks]
  }
} message]} {
  puts "FAULT: views check: $message"
  exit 1
}
exit 0
