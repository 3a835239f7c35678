source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/04_global_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walk back through buffers, inverters and clock gates to the clock port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_pin {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  return $iterm
}

# a synchronizer's first stage takes its data from another clock, or a tie in a reset synchronizer
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *conb* $master]} {
      return 1
    }
    if {[regexp {__s?e?df} $master]} {
      return [expr {[clock_port [clock_pin $source]] ne [clock_port [clock_pin $inst]]}]
    }
    if {![regexp {__(clk)?buf} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc has_reset {inst} {
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# chains by clock: five for the core clock, one for each other clock
set chain_clocks {core_clk core_clk core_clk core_clk core_clk rxh_clk rxv_clk reg_clk}
foreach clock [lsort -unique $chain_clocks] {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [clock_pin $inst]]
  if {![info exists domain($clock)]} {
    error "scan flop [$inst getName] on no known clock ('$clock')"
  }
  lassign [$inst getLocation] x y
  set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
  lappend domain($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $falling]
}

# serpentine order by columns, falling-edge flops first
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y falling
    set column [expr {int($x / $column_width)}]
    lappend keyed [list [expr {1 - $falling}] $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 3]
  }
  return $order
}

foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set order [serpentine $domain($clock) $scan_column_width]
  set total [llength $order]
  if {$total < $count} {
    error "$clock has $total scan flops for $count chains"
  }
  for {set part 0} {$part < $count} {incr part} {
    lappend pieces($clock) [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
}

set chain 0
foreach clock $chain_clocks {
  set flops [lindex $pieces($clock) 0]
  set pieces($clock) [lrange $pieces($clock) 1 end]

  # scan_out must not see a synchronizer's first stage, and must be known after reset, so the
  # nearest flop with a reset that is no first stage is moved to the end
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && ([first_stage [lindex $flops $index]] || ![has_reset [lindex $flops $index]])} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain has no flop with a reset outside the synchronizers' first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    remove_dead_logic $tied
  }
  puts "scan chain $chain: $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}

# scan enable tree by location
# the port is held by case analysis in the functional mode, so repairs would leave its net unbuffered
proc split_group {sinks limit axis} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {3 - $axis}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $next] \
    [split_group [lrange $sorted $half end] $limit $next]]
}

unset_dont_touch [get_nets scan_en]
set scan_enable [$block findNet scan_en]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
  incr level
  set inputs {}
  set index 0
  foreach group [split_group $sinks $scan_enable_fanout 1] {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    place_inst -name $name -location [list $x $y] -status PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  set sinks $inputs
}
puts "scan enable tree: $level levels"

write_db $flow_dir/05_scan_stitch.odb
