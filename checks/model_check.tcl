source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] layout_inputs.tcl]
source [file join [file dirname [info script]] .. flow view_corners.tcl]

proc view_file {name} {
  set path $::env(VIEWS_DIR)/$name
  if {![file readable $path] || [file size $path] == 0} {
    error "no view $path"
  }
  return $path
}

# boundary constraints of a chip that instantiates the block
# Port delays are taken from the ideal clock edge at the pin, without the reference pins of
# the block's own constraints, which name registers inside it. Exceptions on registers inside
# are left out on both sides, and so are the SRAM derates on the model's side, which has no
# SRAM cells.
proc chip_constraints {path side} {
  set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
    set_load set_driving_cell set_case_analysis set_max_transition}
  set exceptions {set_max_delay set_false_path}
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command eq "current_design"} {
      continue
    }
    set inner [regexp {get_pins|get_cells} [regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line ""]]
    if {$command eq "set_timing_derate"} {
      if {$side eq "flat" || ![string match *get_lib_cells* $line]} {
        lappend commands $line
      }
    } elseif {$command in $exceptions} {
      if {!$inner} {
        lappend commands $line
      }
    } elseif {$command in $kept} {
      if {$inner} {
        error "constraint on an inner object in $path: [string range $line 0 79]"
      }
      lappend commands [regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line ""]
    } else {
      error "unexpected command in $path: [string range $line 0 79]"
    }
  }
  return [join $commands \n]
}

# a chip top with the block's ports wired straight through, from the netlist's port list
proc write_wrapper {netlist path} {
  global top
  set file [open $netlist]
  set header {}
  while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append header $line \n
  }
  close $file
  set names {}
  set declarations {}
  set connections {}
  foreach {all direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  if {[llength $names] == 0} {
    error "no ports of $top in $netlist"
  }
  set out [open $path w]
  puts $out "module ${top}_chip ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $top u_block ("
  puts $out [join $connections ",\n"]
  puts $out "  );"
  puts $out "endmodule"
  close $out
  return [llength $names]
}

# worst setup and hold slack through every data port, or none where no path is timed
proc port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      if {[llength [get_clocks -quiet $name]] > 0} {
        continue
      }
      set side -from
    } else {
      set side -to
    }
    set row [list $name]
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row none
      } else {
        lappend row [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    lappend rows $row
  }
  return $rows
}

# Interpolation in the model's tables moved slacks by under 0.02 ns on the release layout.
set slack_tolerance 0.05

if {[catch {
  set corner $::env(MODEL_CORNER)
  set side $::env(MODEL_SIDE)
  set table $::env(MODEL_TABLE)
  set work [file dirname $table]
  file mkdir $work
  set constraints $work/chip_func_$side.sdc
  set out [open $constraints w]
  puts $out [chip_constraints [view_file ${top}_func.sdc] $side]
  close $out

  if {$side eq "flat"} {
    # the routed netlist with its parasitics
    read_netlist_view $corner [view_file $top.v]
    read_sdc $constraints
    read_spef [view_file $top.$corner.spef]
  } else {
    # the timing model alone inside a chip top, with the cells that drive its inputs
    read_liberty $corner_lib($corner)
    read_liberty [view_file ${top}_$corner.lib]
    read_lef $tech_lef
    read_lef [view_file $top.lef]
    set wrapper $work/${top}_chip.v
    set ports [write_wrapper [view_file $top.v] $wrapper]
    read_verilog $wrapper
    link_design ${top}_chip
    read_sdc $constraints
    puts "model $corner: $ports ports of $top wired to the chip top"
  }

  set rows [port_slacks]
  set file [open $table w]
  foreach row $rows {
    puts $file [join $row " "]
  }
  close $file
  puts "$side $corner: [llength $rows] data ports timed"

  # the model against the flat netlist, port by port
  # The resets are timed only by the crossing's maximum delay, which ignores clock latency
  # and which the model's recovery arcs cannot carry, so they are listed and not compared.
  if {$side eq "model"} {
    set file [open [input_file MODEL_REFERENCE]]
    set flat [dict create]
    foreach line [split [string trim [read $file]] \n] {
      if {[llength $line] != 3} {
        error "unparsed line in the flat table: $line"
      }
      dict set flat [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    if {[dict size $flat] != [llength $rows]} {
      error "[dict size $flat] ports in the flat table, [llength $rows] here"
    }
    set worst [dict create setup 0.0 hold 0.0]
    set compared 0
    set faults {}
    foreach row $rows {
      lassign $row name setup hold
      if {![dict exists $flat $name]} {
        error "port $name is not in the flat table"
      }
      lassign [dict get $flat $name] flat_setup flat_hold
      if {[string match *_rst_n $name]} {
        puts "model $corner: $name not compared, setup slack $setup ns against $flat_setup ns flat"
        continue
      }
      foreach check {setup hold} model_slack [list $setup $hold] flat_slack [list $flat_setup $flat_hold] {
        if {($model_slack eq "none") != ($flat_slack eq "none")} {
          lappend faults "$name $check timed on one side only ($model_slack, $flat_slack)"
          continue
        }
        if {$model_slack eq "none"} {
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs([dict get $worst $check])} {
          dict set worst $check $difference
          dict set worst ${check}_port $name
        }
        if {abs($difference) > $slack_tolerance} {
          lappend faults [format "%s %s slack %.3f ns in the model, %.3f ns flat" $name $check $model_slack $flat_slack]
        }
      }
    }
    foreach check {setup hold} {
      if {[dict exists $worst ${check}_port]} {
        puts [format "model %s: largest %s difference %+.3f ns at %s" $corner $check [dict get $worst $check] [dict get $worst ${check}_port]]
      }
    }
    puts "model $corner: $compared slacks compared, [llength $faults] beyond $slack_tolerance ns"
    if {[llength $faults] > 0} {
      error "[llength $faults] slacks differ from the flat netlist: [lrange $faults 0 4]"
    }
  }
} message]} {
  puts "FAULT: model check: $message"
  exit 1
}
exit 0
