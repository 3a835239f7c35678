source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/03_pdn.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# the scan enable gets its tree after stitching, by location
set_dont_touch [get_nets scan_en]

# every data input enters through a buffer at its pin, resets included
buffer_ports -inputs
global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/04_global_place.odb
