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

# the straps and signal wires hide the cells at this scale, the clock wires stay
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false

# the whole die in one call fails to render without an explicit area
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set picture_file $flow_dir/placed.png
set picture_width 1600
if {[info exists ::env(PICTURE_FILE)]} {
  set picture_file $::env(PICTURE_FILE)
  set picture_width 720
}
save_image -area $area -width $picture_width [file normalize $picture_file]
