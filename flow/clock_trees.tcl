set regional_gates {u_gate_canc_h u_gate_canc_v u_gate_cross_h u_gate_cross_v u_gate_tap}

# the regional gates and their copies
proc regional_gate_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_clock_ctrl\.u_gate_(canc|cross)_[hv]\.u_cell(_clone\d+)?$|^u_clock_ctrl\.u_gate_tap\.u_cell(_clone\d+)?$} [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  return [lsort $cells]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc clock_gate_inst {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [string match clk* $pin]
  }
  if {![regexp {__s?e?df} [$master getName]] || $pin ni {CLK CLK_N}} {
    return 0
  }
  # a spare flop's clock pin is tied, and no tree reaches it
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# a register or SRAM clock pin, or the buffer that an SRAM clock pin sits behind
proc register_load {iterm} {
  return [expr {[is_clock_sink $iterm] || [string match sram_clock* [[$iterm getInst] getName]]}]
}

# clock port and clock gates above a sink, nearest gate first
proc clock_source {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[clock_gate_inst $inst]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list "" $gates]
}

# points {item x y} in parts of at most size items, each reached from its centre with at most
# wire um of wire, halving the wider side at the median
proc split_by_place {points size {wire 1e9}} {
  set count [llength $points]
  if {$count <= 1} {
    return [list $points]
  }
  if {$count <= $size && [tree_wire [centre $points] [lmap point $points {lrange $point 1 2}]] <= $wire} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {max(2, int(ceil($count / double($size))))}]
  set first [expr {int(round($count * ($parts / 2) / double($parts)))}]
  set first [expr {min(max($first, 1), $count - 1)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size $wire] \
    [split_by_place [lrange $sorted $first end] $size $wire]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1] / [llength $points]}]
    set y [expr {$y + [lindex $point 2] / [llength $points]}]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# wire of a net from its source to places, as a spanning tree of rectilinear distances
proc tree_wire {source places} {
  set reached [list $source]
  set total 0.0
  while {[llength $places] > 0} {
    set best_index 0
    set best 1e12
    for {set index 0} {$index < [llength $places]} {incr index} {
      foreach from $reached {
        set length [distance $from [lindex $places $index]]
        if {$length < $best} {
          set best $length
          set best_index $index
        }
      }
    }
    set total [expr {$total + $best}]
    lappend reached [lindex $places $best_index]
    set places [lreplace $places $best_index $best_index]
  }
  return $total
}

# input pins on a net, each with its place
proc net_loads {net {skip NULL}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
      lappend loads [list $iterm {*}[location $iterm]]
    }
  }
  return $loads
}

# a copy of a clock gate on the same clock and enables, with a new output net
proc copy_clock_gate {gate name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

# registers of a fine gate in clusters by place, each behind a copy of the gate and a leaf
# buffer at its centre
# A gate driving its registers directly left up to 0.23 ns of slew at their clock pins at the
# typical corner, where sign-off allows 0.15 ns.
proc split_fine_gate {gate} {
  global leaf_size leaf_wire branch_buffer
  set net [[$gate findITerm GCLK] getNet]
  set clusters [split_by_place [net_loads $net] $leaf_size $leaf_wire]
  set index 0
  foreach cluster $clusters {
    lassign [centre $cluster] x y
    if {$index == 0} {
      set owner $gate
    } else {
      set owner [copy_clock_gate $gate [$gate getName]_clone$index]
      set clone_net [[$owner findITerm GCLK] getNet]
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    place_inst -name [$owner getName] -location [list $x $y] -status PLACED
    insert_buffer -buffer_cell $branch_buffer -load_pins [lmap load $cluster {sta_pin [lindex $load 0]}] \
      -buffer_name clock_leaf -net_name clock_leaf -location [list $x $y]
    incr index
  }
  return [llength $clusters]
}

# registers on a net of the distribution in clusters by place, each behind a leaf buffer
proc leaf_buffers {net} {
  global leaf_size leaf_wire branch_buffer
  set registers {}
  foreach load [net_loads $net] {
    if {[is_clock_sink [lindex $load 0]]} {
      lappend registers $load
    }
  }
  if {[llength $registers] == 0} {
    return 0
  }
  set clusters [split_by_place $registers $leaf_size $leaf_wire]
  foreach cluster $clusters {
    set pins [lmap load $cluster {sta_pin [lindex $load 0]}]
    insert_buffer -buffer_cell $branch_buffer -load_pins $pins -buffer_name clock_leaf \
      -net_name clock_leaf -location [centre $cluster]
  }
  return [llength $clusters]
}

# a buffer driving pins from a place, returned as its input pin with that place
proc buffer_pins {pins place name} {
  global branch_buffer
  set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pins -buffer_name $name \
    -net_name $name -location $place]
  return [list [get_pins [get_full_name $buffer]/A] {*}$place]
}

# The loads of a clock net go in groups by place, each behind a buffer at its centre. A group
# beyond the spine limit gets its buffer at that reach if the group lies within group_reach of
# it, else feeds every spine_limit from the source. Drivers at the source then take the group
# entries by direction, as many as keep each driver's wire within driver_wire.
proc distribute {net source name {skip NULL}} {
  global group_size group_wire spine_limit group_reach driver_wire driver_fanout
  set entries {}
  set feeds 0
  foreach group [split_by_place [net_loads $net $skip] $group_size $group_wire] {
    set pins [lmap load $group {sta_pin [lindex $load 0]}]
    set place [centre $group]
    set reach [distance $source $place]
    set spread 0.0
    foreach load $group {
      set spread [expr {max($spread, [distance $place [lrange $load 1 2]])}]
    }
    if {$reach <= $spine_limit} {
      lappend entries [buffer_pins $pins $place ${name}_group]
    } elseif {$reach - $spine_limit + $spread <= $group_reach} {
      set share [expr {$spine_limit / $reach}]
      set near [list [expr {[lindex $source 0] + ([lindex $place 0] - [lindex $source 0]) * $share}] \
        [expr {[lindex $source 1] + ([lindex $place 1] - [lindex $source 1]) * $share}]]
      lappend entries [buffer_pins $pins $near ${name}_group]
    } else {
      set entry [buffer_pins $pins $place ${name}_group]
      set steps [expr {int(ceil($reach / $spine_limit))}]
      for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set feed [list [expr {[lindex $source 0] + ([lindex $place 0] - [lindex $source 0]) * $step / double($steps)}] \
          [expr {[lindex $source 1] + ([lindex $place 1] - [lindex $source 1]) * $step / double($steps)}]]
        set entry [buffer_pins [lindex $entry 0] $feed ${name}_feed]
        incr feeds
      }
      lappend entries $entry
    }
  }

  # drivers by direction
  set ordered [lsort -real -index 3 [lmap entry $entries {
    list {*}$entry [expr {atan2([lindex $entry 2] - [lindex $source 1], [lindex $entry 1] - [lindex $source 0])}]
  }]]
  set sectors {}
  set sector {}
  foreach entry $ordered {
    set places [lmap item [concat $sector [list $entry]] {lrange $item 1 2}]
    if {[llength $sector] > 0 && ([llength $sector] >= $driver_fanout || [tree_wire $source $places] > $driver_wire)} {
      lappend sectors $sector
      set sector {}
    }
    lappend sector $entry
  }
  if {[llength $sector] > 0} {
    lappend sectors $sector
  }
  foreach sector $sectors {
    insert_buffer -buffer_cell $::branch_buffer -load_pins [lmap item $sector {lindex $item 0}] \
      -buffer_name ${name}_driver -net_name ${name}_driver -location $source
  }
  return [list [llength $entries] [llength $sectors] $feeds]
}

# every net of the core clock from its port to the clock pins
proc core_clock_nets {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_gate_inst $inst]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {![is_clock_sink $iterm] && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# nets of the core clock below the hub that drive register or SRAM clock pins
proc final_nets {hub_net} {
  set nets {}
  set pending [list $hub_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[register_load $iterm]} {
        incr registers
      } elseif {[clock_gate_inst $inst]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    if {$registers > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# sinks that a register load clocks: the pin itself, or the SRAM pin behind its buffer
proc load_sinks {iterm} {
  if {[is_clock_sink $iterm]} {
    return [list $iterm]
  }
  set sinks {}
  foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# places for padding on the nets that drive registers, each with the sinks behind it: ahead
# of a net that clocks flops alone, or ahead of each flop and SRAM buffer of any other net
proc pad_points {nets} {
  set points {}
  foreach net $nets {
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[register_load $iterm]} {
        lappend registers $iterm
      }
      if {![is_clock_sink $iterm]} {
        incr others
      }
    }
    if {$others == 0 && [llength $registers] > 0} {
      set inst [[net_driver $net] getInst]
      set entry [expr {[clock_gate_inst $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      lappend points [list $entry $registers]
    } else {
      foreach iterm $registers {
        lappend points [list $iterm [load_sinks $iterm]]
      }
    }
  }
  return $points
}

proc point_arrivals {points} {
  set arrivals {}
  foreach point $points {
    set arrival 0.0
    foreach sink [lindex $point 1] {
      set arrival [expr {max($arrival, [late_arrival $sink])}]
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# one delay cell ahead of every place that the clock reaches more than the window before the
# latest sink, the largest whose delay fits below the middle of the window
# A delay cell takes the slew of the net that it joins, and took up to 1.6 times its nominal
# delay, so each round adds one cell on that reckoning and the next round measures again.
proc pad_early {points arrivals latest} {
  global pad_cells insertion_window
  set inserted 0
  foreach point $points arrival $arrivals {
    if {$arrival >= $latest - $insertion_window} {
      continue
    }
    set chosen [lindex $pad_cells end-1]
    foreach {cell delay} $pad_cells {
      if {$arrival + 1.6 * $delay <= $latest - $insertion_window / 2.0} {
        set chosen $cell
        break
      }
    }
    set entry [lindex $point 0]
    set inst [$entry getInst]
    set net [$entry getNet]
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $chosen -load_pins [list [sta_pin $entry]] -buffer_name clock_pad \
      -net_name clock_pad -location [location $entry]
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
    [$entry getNet] setDoNotTouch [lindex $kept 1]
    incr inserted
  }
  return $inserted
}

# the delay cell that drives a pin directly, or NULL
proc pad_at {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match clock_pad* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

# whether a delay cell stands anywhere between a pin and the clock port
proc padded {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match clock_pad* [$inst getName]]} {
      return 1
    }
    set input [expr {[clock_gate_inst $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# a smaller delay cell in place of the one ahead of each place that the clock reaches after the
# latest unpadded sink, taking each cell's delay at 1.3 times its nominal, or none where the
# smallest is still too late and its removal keeps the place within the skew limit
proc trim_late {points arrivals latest} {
  global pad_cells
  set db [ord::get_db]
  set trimmed 0
  foreach point $points arrival $arrivals {
    set pad [pad_at [lindex $point 0]]
    if {$arrival <= $latest || $pad eq "NULL"} {
      continue
    }
    set current [[$pad getMaster] getName]
    set current_delay [dict get $pad_cells $current]
    set chosen ""
    foreach {cell delay} $pad_cells {
      if {$delay < $current_delay} {
        set chosen $cell
        if {$arrival - 1.3 * ($current_delay - $delay) <= $latest} {
          break
        }
      }
    }
    if {$chosen ne "" && $arrival - 1.3 * ($current_delay - [dict get $pad_cells $chosen]) <= $latest} {
      $pad swapMaster [$db findMaster $chosen]
    } elseif {$arrival - 1.6 * $current_delay >= $latest - 0.45} {
      remove_pad $pad
    } elseif {$chosen ne ""} {
      $pad swapMaster [$db findMaster $chosen]
    } else {
      continue
    }
    incr trimmed
  }
  return $trimmed
}

# a delay cell taken out, its loads joined to its input net, which is kept for rerouting
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set kept [$input isDoNotTouch]
  $pad setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [[$iterm getInst] isDoNotTouch]]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $pad
  foreach load $loads {
    lassign $load iterm load_kept
    $iterm connect $input
    [$iterm getInst] setDoNotTouch $load_kept
  }
  $input setDoNotTouch $kept
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  odb::dbNet_destroy $output
  lappend ::rerouted_nets $input
}
