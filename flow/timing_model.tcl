source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set sdc_files [list $flow_dir/views/${top}_func_model.sdc]
set ::clock_tree_built 1
load_stage $flow_dir/11_eco.odb [list $corner]
set final_dir $flow_dir/final
read_spef -corner $corner $final_dir/$top.$corner.spef

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $final_dir/${top}_$corner.lib
