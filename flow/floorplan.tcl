source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master [list $buffer_master $tap_store_master] {
  read_lef $macro_dir/$master.lef
}
read_verilog $flow_dir/synth/$top.v
link_design $top
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# channels rounded up so that every buffer row's top edge steps by whole grid pitches
set buffer_height [expr {[[[ord::get_db] findMaster $buffer_master] getHeight] / double($dbu)}]
set buffer_width [expr {[[[ord::get_db] findMaster $buffer_master] getWidth] / double($dbu)}]
foreach name {read middle} {
  set step [expr {$buffer_height + $channel($name)}]
  set pitched($name) [expr {ceil($step / $macro_top_grid - 1e-6) * $macro_top_grid - $buffer_height}]
}
set pitched_stack [expr {4 * $buffer_height + 2 * $pitched(read) + $pitched(middle) + 2 * $channel(edge) + $macro_top_grid}]

# outline at the target utilization of cells, taps and macros, no lower than the macro stack
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + (1.0 - $tap_share) * $macro_area) / ($target_utilization - $tap_share)}]
set core_height [expr {max(sqrt($core_area / $core_aspect), $stack_height, $pitched_stack)}]
set row_count [expr {int(ceil($core_height / $row_height))}]
set site_count [expr {int(ceil($row_count * $row_height * $core_aspect / $site_width))}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $site_count * $site_width}]
set core_y1 [expr {$core_y0 + $row_count * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# buffer rows, north to south, mirrored rows face their read pins to the row below
set midline [expr {($core_y0 + $core_y1) / 2.0}]
set stack_body [expr {4 * $buffer_height + 2 * $pitched(read) + $pitched(middle)}]
set lowest_top [expr {$core_y0 + $channel(edge) + $buffer_height}]
set highest_top [expr {$core_y1 - $channel(edge) - $stack_body + $buffer_height}]
set row4_top [expr {ceil(($lowest_top - $macro_top_offset) / $macro_top_grid - 1e-6) * $macro_top_grid + $macro_top_offset}]
while {$row4_top + $macro_top_grid <= $highest_top && $row4_top + $macro_top_grid / 2.0 < ($lowest_top + $highest_top) / 2.0} {
  set row4_top [expr {$row4_top + $macro_top_grid}]
}
if {$row4_top > $highest_top} {
  error "no room for the macro stack with $channel(edge) um edge channels"
}
set row4_bottom [expr {$row4_top - $buffer_height}]
set row3_bottom [expr {$row4_top + $pitched(read)}]
set row3_top [expr {$row3_bottom + $buffer_height}]
set row2_bottom [expr {$row3_top + $pitched(middle)}]
set row1_bottom [expr {$row2_bottom + $buffer_height + $pitched(read)}]
set row1_top [expr {$row1_bottom + $buffer_height}]
set west_x [expr {$core_x0 + ceil($channel(west) / $site_width) * $site_width}]
set east_x [expr {$west_x + ceil(($buffer_width + $channel(column)) / $site_width) * $site_width}]
set columns_x1 [expr {$east_x + $buffer_width}]

set buffer_rows [list \
  u_main_buf_h  $row1_bottom MX \
  u_cross_buf_h $row2_bottom R0 \
  u_cross_buf_v $row3_bottom MX \
  u_main_buf_v  $row4_bottom R0]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} {
    continue
  }
  set name [$inst getName]
  foreach {buffer y orient} $buffer_rows {
    foreach {sample x} [list u_ram_s0 $west_x u_ram_s1 $east_x] {
      if {[string match "$buffer.$sample.*" $name]} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        incr placed
      }
    }
  }
}
if {$placed != 8} {
  error "placed $placed of 8 buffer macros"
}

# tap store flush with the east edge on the midline, so no short rows are left beside it
set store_inst NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_store_master && [string match u_tap_store.* [$inst getName]]} {
    set store_inst $inst
  }
}
if {$store_inst eq "NULL"} {
  error "tap store macro not found"
}
set store_width [expr {[[$store_inst getMaster] getWidth] / double($dbu)}]
set store_height [expr {[[$store_inst getMaster] getHeight] / double($dbu)}]
set store_top [expr {round(($midline + $store_height / 2.0 - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
set store_bottom [expr {$store_top - $store_height}]
place_macro -macro_name [$store_inst getName] -location [list [expr {$core_x1 - $store_width}] $store_bottom] -orientation R0 -exact
$store_inst setPlacementStatus FIRM

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set die_xmid [expr {$die_x1 / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer(vertical) -location [list $die_xmid 0] -force_to_die_boundary
set_io_pin_constraint -region bottom:[expr {$die_xmid - 200}]-[expr {$die_xmid + 200}] \
  -pin_names [port_names {core_rst_n scan_en scan_mode scan_in* scan_out*}]
set_io_pin_constraint -region left:[expr {$midline + 20}]-[expr {$row1_top}] \
  -pin_names [port_names {rxh_clk rxh_rst_n rxh_valid rxh_data*}]
set_io_pin_constraint -region left:[expr {$row4_bottom}]-[expr {$midline - 20}] \
  -pin_names [port_names {rxv_clk rxv_rst_n rxv_valid rxv_data*}]
set_io_pin_constraint -region right:[expr {$store_top + 20}]-[expr {$die_y1 - 60}] \
  -pin_names [port_names {dmh_valid dmh_data*}]
set_io_pin_constraint -region right:60-[expr {$store_bottom - 20}] \
  -pin_names [port_names {dmv_valid dmv_data*}]
set_io_pin_constraint -region top:[expr {$columns_x1 + 100}]-[expr {$die_x1 - 100}] \
  -pin_names [port_names {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)

# write channels outside the write register rows
# rows that a taller core adds beyond the edge channels are left open for logic
set band [expr {$write_register_rows * $row_height + $macro_halo}]
set write_channels [list \
  [expr {$row1_top + $band}] [expr {min($row1_top + $channel(edge), $core_y1)}] \
  [expr {$row3_top + $band}] [expr {$row2_bottom - $band}] \
  [expr {max($row4_bottom - $channel(edge), $core_y0)}] [expr {$row4_bottom - $band}]]
foreach {y0 y1} $write_channels {
  create_blockage -region [list $west_x $y0 $columns_x1 $y1] -soft
}

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization of cells, taps and macros
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_box_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_box_area}] $cell_area $tap_area $macro_area]

write_db $flow_dir/01_floorplan.odb
write_def $flow_dir/floorplan.def
