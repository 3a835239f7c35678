if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# a file named by an environment variable, or the word estimate where parasitics may be estimated
proc input_file {variable {estimate_allowed 0}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {$estimate_allowed && $path eq "estimate"} {
    return $path
  }
  if {![file readable $path]} {
    error "$variable: no file $path"
  }
  return $path
}

# a database of the router's own, or a DEF with the views it was made from
proc read_layout {path} {
  global tech_lef cell_lef macro_dir buffer_master tap_store_master
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master [list $buffer_master $tap_store_master] {
    read_lef $macro_dir/$master.lef
  }
  read_def $path
}

# the flow's estimate from placement, or extracted values
proc read_parasitics {spef_file} {
  if {$spef_file eq "estimate"} {
    set_wire_values
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  } else {
    read_spef $spef_file
    puts "parasitics: $spef_file"
  }
}

# functional constraints of a check, or those that SDC_FUNC names
proc function_constraints {} {
  if {[info exists ::env(SDC_FUNC)]} {
    return $::env(SDC_FUNC)
  }
  return constraints/xpic_func.sdc
}

# the layout at the typical corner, as the power check of sign-off reads it
proc read_typical_layout {layout spef_file} {
  global kit_dir macro_dir buffer_master tap_store_master
  read_liberty $kit_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach master [list $buffer_master $tap_store_master] {
    read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
  }
  read_layout $layout
  set ::clock_tree_built 1
  read_sdc [function_constraints]
  read_parasitics $spef_file
}

# drivers that have loads but no parasitics, of clock nets only if asked
# Unloaded outputs, such as unused carry and sum pins, have no wire and are left out.
proc bare_drivers {{clocks_only 0}} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "unparsed annotation report"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
      error "unannotated driver '$name' not found in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || ($clocks_only && [llength [get_property $driver clocks]] == 0)} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend bare $name
    }
  }
  return $bare
}

# the hand-off netlist with one corner's cells and the SRAM views
proc read_netlist_view {corner netlist} {
  global corner_lib macro_dir buffer_master tap_store_master tech_lef cell_lef top
  read_liberty $corner_lib($corner)
  foreach master [list $buffer_master $tap_store_master] {
    read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master [list $buffer_master $tap_store_master] {
    read_lef $macro_dir/$master.lef
  }
  read_verilog $netlist
  link_design $top
}
