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
