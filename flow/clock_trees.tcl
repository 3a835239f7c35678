set regional_gates {u_gate_canc_h u_gate_canc_v u_gate_cross_h u_gate_cross_v u_gate_tap}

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
  return [expr {[regexp {__s?e?df} [$master getName]] && $pin in {CLK CLK_N}}]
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

# roots of the core clock trees: the branch buffers at the hub and every fine gate
proc core_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_gate_inst $inst] && ![regexp {^u_clock_ctrl\.u_(root_gate|gate_(canc|cross)_[hv]|gate_tap)\.} [$inst getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[string match core_clk_ungated* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# nets of the regional gates' groups, buffered by hand and padded like the trees
proc group_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_gate_*_group* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# loads below a tree root, down through the tree buffers and up to the next clock gates
proc tree_loads {root} {
  set loads {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[register_load $iterm] || [clock_gate_inst $inst]} {
        lappend loads $iterm
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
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

# places for padding, each with the sinks behind it: ahead of a tree that clocks registers
# alone, or ahead of each register of a tree that also feeds gates
proc pad_points {tree_nets} {
  set points {}
  foreach net $tree_nets {
    set driver [net_driver $net]
    set registers {}
    set gates 0
    foreach iterm [tree_loads $net] {
      if {[register_load $iterm]} {
        lappend registers $iterm
      } else {
        incr gates
      }
    }
    if {$gates == 0} {
      set inst [$driver getInst]
      set entry [expr {[clock_gate_inst $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set sinks {}
      foreach iterm $registers {
        lappend sinks {*}[load_sinks $iterm]
      }
      lappend points [list $entry $sinks]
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

# delay cells ahead of every place that the clock reaches more than the window before the
# latest one, chosen by their nominal delay so that none passes the latest
proc pad_early {points arrivals latest} {
  global pad_cells insertion_window
  set inserted 0
  foreach point $points arrival $arrivals {
    set entry [lindex $point 0]
    set inst [$entry getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    while {$arrival < $latest - $insertion_window} {
      set chosen [lindex $pad_cells end-1]
      set added [lindex $pad_cells end]
      foreach {cell delay} $pad_cells {
        if {$arrival + $delay <= $latest - $insertion_window / 2.0} {
          set chosen $cell
          set added $delay
          break
        }
      }
      insert_buffer -buffer_cell $chosen -load_pins [list [sta_pin $entry]] -buffer_name clock_pad \
        -net_name clock_pad -location [location $entry]
      set arrival [expr {$arrival + $added}]
      incr inserted
    }
    $inst setDoNotTouch $kept
  }
  return $inserted
}
