# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {core_clk rxh_clk rxv_clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# budgets count from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl
foreach name {core_clk rxh_clk rxv_clk reg_clk} {
  set port_reference($name) [at_mean_arrival $name]
}

proc port_budget {way reference budget ports} {
  set_${way}_delay {*}$reference -max $budget $ports
  set_${way}_delay {*}$reference -min 0.0 $ports
}

# budgets by interface, with half the period of each clock in shift
set half_period [dict create]
foreach name {core_clk rxh_clk rxv_clk reg_clk} {
  dict set half_period $name [expr {0.5 * [dict get $clock_period $name]}]
}
if {$xpic_mode eq "shift"} {
  set equalizer_budget [dict get $half_period rxh_clk]
  set demapper_budget [dict get $half_period core_clk]
  set register_budget [dict get $half_period reg_clk]
} else {
  set equalizer_budget 8.5
  set demapper_budget 4.2
  set register_budget 20.0
}

# equalizer inputs
port_budget input $port_reference(rxh_clk) $equalizer_budget [get_ports {rxh_valid rxh_data[*]}]
port_budget input $port_reference(rxv_clk) $equalizer_budget [get_ports {rxv_valid rxv_data[*]}]

# demapper outputs
port_budget output $port_reference(core_clk) $demapper_budget [get_ports {dmh_valid dmh_data[*] dmv_valid dmv_data[*]}]

# register port
port_budget input $port_reference(reg_clk) $register_budget [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
port_budget output $port_reference(reg_clk) $register_budget [get_ports {reg_ack reg_rdata[*]}]

# scan chains, each on the clock of its flops
foreach {chain clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 rxh_clk 6 rxv_clk 7 reg_clk} {
  port_budget input $port_reference($clock) [dict get $half_period $clock] [get_ports "scan_in\[$chain\]"]
  port_budget output $port_reference($clock) [dict get $half_period $clock] [get_ports "scan_out\[$chain\]"]
}
