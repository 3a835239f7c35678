source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/03_pdn.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# the scan enable gets its tree after stitching, by location
set_dont_touch [get_nets scan_en]

# every data input enters through a buffer at its pin, resets included
buffer_ports -inputs

# gated regions in boxes around the hub
# Left to data flow alone, each region spread over the whole logic region, and its clock
# reached banks 1.6 mm from the hub. The tap region takes a band across the midline that
# holds the store, the H regions a band above it and the V regions one below, each with its
# cross path on the west beside its read channel. The boxes guide global placement only.
source [file join [file dirname [info script]] clock_trees.tcl]
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set midline [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set columns_x1 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $buffer_master} {
    set columns_x1 [expr {max($columns_x1, [[$inst getBBox] xMax] / double($dbu))}]
  } elseif {[$master getName] eq $tap_store_master} {
    set store_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set owner [dict create]
foreach name $regional_gates {
  set members [clock_members [$block findInst u_clock_ctrl.$name.u_cell]]
  lappend members {*}[logic_members $members]
  set area($name) [expr {[cell_area $members] / $region_density}]
  foreach inst $members {
    dict lappend owner $inst $name
  }
}
set region_x0 [expr {$columns_x1 + $region_margin}]
set tap_width [expr {($area(u_gate_tap) + $store_area) / $tap_band}]
set band_y0 [expr {$midline - $tap_band / 2.0}]
set band_y1 [expr {$midline + $tap_band / 2.0}]
set boxes [list u_gate_tap [list $region_x0 $band_y0 [expr {$region_x0 + $tap_width}] $band_y1]]
foreach {cross canc sign edge} [list u_gate_cross_h u_gate_canc_h 1 $band_y1 u_gate_cross_v u_gate_canc_v -1 $band_y0] {
  set height [expr {($area($cross) + $area($canc)) / $tap_width}]
  set far [expr {$edge + $sign * $height}]
  set split [expr {$region_x0 + $area($cross) / $height}]
  lappend boxes $cross [list $region_x0 [expr {min($edge, $far)}] $split [expr {max($edge, $far)}]]
  lappend boxes $canc [list $split [expr {min($edge, $far)}] [expr {$region_x0 + $tap_width}] [expr {max($edge, $far)}]]
}
set placement_groups {}
foreach {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  lappend placement_groups $region $group
  set count 0
  dict for {inst names} $owner {
    if {$names eq $name} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "global place: %s, %d cells in %.0f %.0f %.0f %.0f" $name $count {*}$box]
}

global_placement -timing_driven -routability_driven -density $place_density

foreach {region group} $placement_groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

write_db $flow_dir/04_global_place.odb
