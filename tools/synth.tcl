array set option {sdc {} by_module 0}
array set option $argv
set top xpic
set out_dir $option(out)
set macro_dir $option(macros)
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir
set_thread_count 8

# libraries
read_liberty $cell_lib
foreach macro $macros {
  read_liberty $macro_dir/${macro}_TT_1p8V_25C.lib
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
  read_lef $macro_dir/$macro.lef
}

# scan flops are left to the scan swap after the floorplan, and enable flops are kept out
# because their scan twins (sedfxtp) cost twice the setup time of a mux and a plain flop
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dly* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# register and design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources
set list_channel [open $option(files) r]
set rtl_files {}
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend rtl_files $line
  }
}
close $list_channel
read_rtl -top $top {*}$rtl_files

# a second run keeps every module, optimised across its borders, only to count cells by module
if {$option(by_module)} {
  set_keep_hierarchy -all -across
}
link_design $top

# an always-enabled gate would otherwise be removed as a plain wire
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# constraints
foreach sdc_file $option(sdc) {
  read_sdc -read_dir /opt/signoff $sdc_file
}

synthesize

if {$option(by_module)} {
  report_cell_usage > $out_dir/cells_by_module.rpt
  exit 0
}

write_netlist $out_dir/$top.v
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
