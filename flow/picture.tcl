source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master [list $buffer_master $tap_store_master] {
  read_lef $macro_dir/$master.lef
}
set picture_def $flow_dir/placed.def
if {[info exists ::env(PICTURE_DEF)]} {
  set picture_def $::env(PICTURE_DEF)
}
read_def $picture_def

# only highlights, clock nets and macro outlines
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# clock regions by name
# The groups are highlight sets 0 to 4 (green, yellow, cyan, magenta, red). Synthesis names
# most logic cells anew, so mainly the registers and gates keep a region prefix.
set regions {
  0 green   canc_h  {u_canceller_h*}
  1 yellow  canc_v  {u_canceller_v*}
  2 cyan    cross_h {u_cross_path_h*}
  3 magenta cross_v {u_cross_path_v*}
  4 red     tap     {u_tap_update_h* u_tap_update_v* u_tap_store*}
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # the tap store SRAM also matches u_tap_store*, and a highlight would fill it red
  if {![$master isCore]} {
    continue
  }
  set name [$inst getName]
  foreach {group color label patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
      }
    }
  }

  # gates and buffers
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$master getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    add_label -position $center -color white -size 6 "\u2022"
  }
  set buffer [expr {[string match u_gate_*_driver* $name] || [string match u_gate_*_group* $name]
    || [string match core_clk_ungated* $name]}]
  if {$buffer} {
    add_label -position $center -color orange -size 5 "\u25b2"
  }
  if {[string match spare_*_tie $name]} {
    add_label -position $center -color blue -size 7 "\u25a0"
  }
  if {[string match core_clk_trunk_1* $name]} {
    set trunk_pin $center
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set trunk [[$iterm getNet] getName]
      }
    }
  }

  # nets from the pin to the group buffers
  if {[string match core_clk_trunk_1* $name] || $name eq "u_clock_ctrl.u_root_gate.u_cell"
      || [string match u_clock_ctrl.u_gate_*.u_cell $name]
      || $name eq "u_clock_ctrl.u_gate_tap.u_cell_clone1"
      || ($buffer && ![string match *_group* $name])} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [[$iterm getNet] getName]
      }
    }
  }
}

# clock wiring
# Every layer is drawn white, so the focused clock nets read as one tree. The macros keep
# their outlines only, because their obstructions would be painted white as well. The trunk
# is highlight set 8 (orange) on top.
foreach net $clock_nets {
  focus_net $net
}
gui::highlight_net $trunk 8
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/*" color white

# the nets that a metal-only fix routes and the cells that they join, where the picture shows one
set fix_label ""
if {[info exists ::env(PICTURE_FIX_NETS)]} {
  set list [open $::env(PICTURE_FIX_NETS) r]
  foreach name [split [read $list] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    gui::highlight_net $name 8
    foreach iterm [$net getITerms] {
      if {[string match eco_* $name] && [$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 12 "\u2605"
      }
    }
  }
  close $list
  set fix_label "\u2605 fix"
}

# legend and pin
set legend_y 700.0
foreach {group color label patterns} $regions {
  add_label -position [list 2800.0 $legend_y] -anchor "left center" -color $color -size 9 $label
  set legend_y [expr {$legend_y - 70.0}]
}
add_label -position [list 2800.0 $legend_y] -anchor "left center" -color white -size 9 "\u2022 gate"
add_label -position [list 2800.0 [expr {$legend_y - 70.0}]] -anchor "left center" -color orange -size 9 \
  "\u25b2 buffer"
add_label -position [list 2800.0 [expr {$legend_y - 140.0}]] -anchor "left center" -color blue -size 9 \
  "\u25a0 spare"
if {$fix_label ne ""} {
  add_label -position [list 2800.0 [expr {$legend_y - 210.0}]] -anchor "left center" -color white -size 9 $fix_label
}
add_label -position [list [lindex $trunk_pin 0] 60.0] -anchor "left center" -color orange -size 9 \
  "  core_clk trunk"

# the whole die in one call fails to render without an explicit area
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set picture_file $flow_dir/placed.png
set picture_width 1600
if {[info exists ::env(PICTURE_FILE)]} {
  set picture_file $::env(PICTURE_FILE)
  set picture_width 720
}
save_image -area $area -width $picture_width [file normalize $picture_file]
