# placement regions of the gated clock domains, read by global placement only

# registers and fine gates behind each regional gate, by the clock wiring
proc clock_members {gate} {
  set members {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend members $inst
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend pending [$gated getNet]
      }
    }
  }
  return $members
}

# logic that feeds only one region's registers joins that region
proc logic_members {registers} {
  set seen [dict create]
  set pending {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set members {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isBlock] || [$master isSequential] || [$inst isFixed]} {
        continue
      }
      dict set seen $inst 1
      lappend members $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $members
}

proc cell_area {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
