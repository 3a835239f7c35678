set top xpic
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A
set macro_dir $flow_dir/macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rc_rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set buffer_master sky130_sram_2kbyte_1rw1r_32x512_8
set tap_store_master sky130_sram_1kbyte_1rw1r_32x256_8
set sdc_files {}
if {[info exists ::env(SDC_FILES)]} {
  set sdc_files $::env(SDC_FILES)
}
set_thread_count 8

# floorplan
set site unithd
set target_utilization 0.55
set core_aspect 1.5
set core_margin 10.0
set macro_halo 4.0
set channel(west) 60.0
set channel(edge) 50.0
set channel(read) 80.0
set channel(middle) 100.0
set channel(column) 60.0
set stack_height [expr {4 * 416.54 + 2 * $channel(edge) + 2 * $channel(read) + $channel(middle)}]
set macro_top_grid 6.9
set macro_top_offset 0.8
set write_register_rows 4
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer(horizontal) met3
set pin_layer(vertical) met2
set tracks {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}

# power grid
set rail_width 0.48
set stripe(met4) {1.6 27.14 13.57}
set stripe(met5) {1.6 27.2 13.6}

# placement
set place_density 0.62
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# scan
set scan_column_width 40.0
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set scan_enable_fanout 20

# spare modules
# Each module is one tie cell and the cells below, by role. Flops are the scan twins with an
# asynchronous reset or set that the registers use, kept out of the chains with SCE tied low.
set spare_cells {
  tie    sky130_fd_sc_hd__conb_1
  flop_r0 sky130_fd_sc_hd__sdfrtp_1
  flop_r1 sky130_fd_sc_hd__sdfrtp_1
  flop_s sky130_fd_sc_hd__sdfstp_1
  nand   sky130_fd_sc_hd__nand2_2
  nor    sky130_fd_sc_hd__nor2_2
  and    sky130_fd_sc_hd__and2_2
  or     sky130_fd_sc_hd__or2_2
  mux    sky130_fd_sc_hd__mux2_2
  inv    sky130_fd_sc_hd__inv_2
  buf    sky130_fd_sc_hd__buf_4
}
# inputs tied high (asynchronous reset and set); every other input is tied low
set spare_high_pins {RESET_B SET_B}
# Every register has a complete module within spare_reach (Manhattan distance between cell
# centres). Modules stand on a lattice rotated by 45 degrees, whose points are spare_pitch
# apart along x and y on alternate rows, so that every point of the plane is within
# spare_pitch of one; the rest of the reach is left for the module's own extent (18 um from
# its place to its farthest cell) and for legalization.
set spare_reach 150.0
set spare_pitch 120.0

# decoupling and fill after routing: decap cells take every gap that one fits, fill cells the rest
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}

# clock plan
# One trunk buffer at the pin drives the whole trunk to the hub. The port's driving cell then
# sees a short wire, and the buffer's slew at the root gate stays near 0.45 ns.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_buffer_distance 1400.0
# The root gate's wire to the regional gates was 50 fF of its 65 fF load at a spacing of
# 25 um, and put them 5 ps past their 1.6 ns limit, so they stand closer.
set gate_spacing 12.0

# clock distribution
set branch_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
# registers behind each copy of a fine gate or leaf buffer, and its wire to them
set leaf_size 16
set leaf_wire 300.0
# loads of a group buffer, and its wire to them
set group_size 8
set group_wire 600.0
# A driver or feed wire of 1200 um with four loads leaves about 0.42 ns of slew at the slow
# corner in the placement estimate, the most that the clock nets are held to. A group up to
# 600 um beyond that reach gets its buffer at the reach, and a farther one gets feeds.
set spine_limit 1200.0
set group_reach 600.0
set driver_wire 1200.0
set driver_fanout 4
set insertion_window 0.2
# delay cells for padding, with their delay at the slow corner into one clock pin, in ns
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
  sky130_fd_sc_hd__clkbuf_2 0.19
}

# receiver and register clock trees
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_max_skew 0.2
set hold_margin 0.15
# The cross-path lanes end within 0.05 ns of the period after every repair at no margin, and
# routing moved their launch and capture clocks apart by up to 0.4 ns, so repairs aim 0.35 ns higher.
set setup_margin 0.35

# routing
set signal_layers met1-met4
set clock_layers met3-met4
# Global routing keeps the full capacity of every layer. The placement leaves the mouths of the
# read channels above what detailed routing can fill, and any share held back overflowed there.
set layer_adjustment {}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells [concat $decap_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}]

# engineering changes on the routed block: data pins that get a delay cell in front
set eco_hold_pins {}
set eco_hold_buffer sky130_fd_sc_hd__dlygate4sd3_1
set port_buffer sky130_fd_sc_hd__buf_4
# SRAM inputs whose met4 wire ends on the macro's met4 pin: sign-off's antenna check gives that
# piece the side-area limit of 400 without the driver's diffusion, where the router's check allows
# 3,312, so a buffer beside the pin takes the long wire off it
set eco_antenna_pins {u_main_buf_h.u_ram_s0.u_sram/din0[2]}
set eco_antenna_buffer sky130_fd_sc_hd__buf_2
# Sign-off's extraction read 0.504 ns on a clock net where the flow's read 0.454 ns, 11% more,
# so clock nets are held to 0.43 ns here, 0.48 ns in sign-off's reading against its 0.5 ns.
# A repeater adds a stage to every sink behind it, and at 0.42 ns nets of 0.422 to 0.427 ns
# got one.
set clock_slew_target 0.43
set clock_repeater sky130_fd_sc_hd__clkbuf_16

# hand-off views
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1}
set sram_gds_dir $kit_dir/libs.ref/sky130_sram_macros/gds
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set layer_map $platform_dir/sky130hd.lyt

# timing corners after placement, each with its own wire values
set corner_names {slow fast}
set corner_lib(slow) $slow_lib
set corner_lib(fast) $kit_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_rules(slow) $rc_rules
set corner_rules(fast) $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# wire values from the kit's extraction rules, with both neighbours at the routing pitch
# the rules number li1 as metal 1, so their level equals the routing level
proc layer_rc_from_rules {rules_file level width spacing} {
  set channel [open $rules_file r]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "Metal $level OVER 0"]
  if {$start < 0} {
    error "no table for metal $level in $rules_file"
  }
  set rows {}
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match "END*" $line]} {
      break
    }
    lappend rows $line
  }
  set previous [lindex $rows 0]
  foreach row $rows {
    lassign $row distance coupling ground resistance
    if {$distance >= $spacing} {
      lassign $previous last_distance last_coupling last_ground
      set share [expr {$distance > $last_distance ? ($spacing - $last_distance) / ($distance - $last_distance) : 0.0}]
      set coupling [expr {$last_coupling + $share * ($coupling - $last_coupling)}]
      set ground [expr {$last_ground + $share * ($ground - $last_ground)}]
      return [list $resistance [expr {$ground + 2.0 * $coupling}]]
    }
    set previous $row
  }
  error "spacing $spacing beyond the table for metal $level"
}

proc set_wire_values {{corners {}}} {
  global rc_rules corner_rules tracks
  if {[llength $corners] == 0} {
    set scopes [list {} $rc_rules]
  } else {
    set scopes {}
    foreach corner $corners {
      lappend scopes [list -corner $corner] $corner_rules($corner)
    }
  }
  foreach {scope rules} $scopes {
    foreach {layer_name x_offset x_pitch y_offset y_pitch} $tracks {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set width [expr {[$layer getWidth] / 1000.0}]
      set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? $y_pitch : $x_pitch}]
      lassign [layer_rc_from_rules $rules [$layer getRoutingLevel] $width [expr {$pitch - $width}]] resistance capacitance
      set_layer_rc {*}$scope -layer $layer_name -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc {*}$scope -signal -layers {met2 met3}
    set_wire_rc {*}$scope -clock -layers {met3 met4}
  }
}

# the SRAMs have a typical view only, which serves every corner
proc read_libraries {{corners {}}} {
  global slow_lib corner_lib macro_dir buffer_master tap_store_master
  set macro_libs {}
  foreach master [list $buffer_master $tap_store_master] {
    lappend macro_libs $macro_dir/${master}_TT_1p8V_25C.lib
  }
  if {[llength $corners] == 0} {
    foreach lib [concat [list $slow_lib] $macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [list $corner_lib($corner)] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The functional constraints hold scan_en at 0, and repair then skips its tree and the shift
# paths. The flow leaves it free so that both get buffered and held, as sign-off times both modes.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc load_stage {odb_file {corners {}}} {
  global sdc_files dont_use
  read_libraries $corners
  read_db $odb_file
  foreach sdc_file $sdc_files {
    read_sdc $sdc_file
  }
  free_scan_enable
  set_wire_values $corners
  set_dont_use $dont_use
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Decap cells are core cells to the placement check, unlike fill, so the tie cells' padding is
# dropped once decap and fill have taken the free sites.
proc clear_padding {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

# tool-specific additions, sourced at named points of a stage when the build provides them
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
  }
}
