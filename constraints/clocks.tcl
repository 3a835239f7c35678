# the flow sets this to 1 and reads the constraints again once the clock tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# periods
if {$xpic_mode eq "shift"} {
  set clock_period [dict create core_clk 40.0 rxh_clk 40.0 rxv_clk 40.0 reg_clk 40.0]
} else {
  set clock_period [dict create core_clk 9.411 rxh_clk 18.821 rxv_clk 18.821 reg_clk 40.0]
}
set setup_uncertainty [dict create core_clk 0.3 rxh_clk 0.6 rxv_clk 0.6 reg_clk 1.0]

# core, receiver and register clocks
foreach name {core_clk rxh_clk rxv_clk reg_clk} {
  create_clock -name $name -period [dict get $clock_period $name] [get_ports $name]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $name] [get_clocks $name]
  set_clock_uncertainty -hold 0.05 [get_clocks $name]
}

# after the tree
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
