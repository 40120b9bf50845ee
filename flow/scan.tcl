namespace eval txp {}

# CLOCK DOMAINS
# Each scan flop takes the clock port that its clock pin traces back to
# through buffers, inverters and clock gates.
proc txp::clock_domains { ports } {
  set block [ord::get_db_block]
  set domains {}
  foreach port $ports {
    set front [list [[$block findBTerm $port] getNet]]
    set seen {}
    while { [llength $front] > 0 } {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match sg13g2_sdfrbpq_* $master] && $pin eq "CLK" } {
          dict set domains $inst $port
        } elseif { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] && $pin in {A CLK} } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend front [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# Net driver, if any, and loads
proc txp::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc txp::loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# FIRST STAGES OF SYNCHRONIZERS
# A flop whose data comes, through buffers at most, from the other clock's
# flop, from an input port or from a tie cell (a reset synchronizer) is taken
# for a first stage. No chain may end on one.
proc txp::data_source { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver [driver $net]
    if { $driver eq "NULL" } {
      return none
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc txp::first_stages { flops domains } {
  set first_stages {}
  foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if { $source in {port none} } {
      dict set first_stages $inst 1
    } elseif { [string match sg13g2_tie* [[$source getMaster] getName]] } {
      dict set first_stages $inst 1
    } elseif { [dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst] } {
      dict set first_stages $inst 1
    }
  }
  return $first_stages
}

# DEFINED AFTER RESET
# Unknowns start at SRAM outputs and at flops without a reset, and spread
# forward through logic, clock gates and flops. A flop with a reset that none
# of them reaches holds a known value from reset on, so it may drive a scan
# output in functional mode. The scan data pin is left out, since scan_en is
# low there.
proc txp::has_reset { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set source [data_source $net]
  if { $source in {port none} } {
    return [expr { $source eq "port" }]
  }
  return [expr { ![string match sg13g2_tie* [[$source getMaster] getName]] }]
}

proc txp::defined_after_reset { flops } {
  set block [ord::get_db_block]
  set front {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend front [$iterm getNet]
        }
      }
    }
  }
  foreach inst $flops {
    if { ![has_reset $inst] && [[$inst findITerm Q] getNet] ne "NULL" } {
      lappend front [[$inst findITerm Q] getNet]
    }
  }

  set unknown {}
  while { [llength $front] > 0 } {
    set net [lindex $front end]
    set front [lreplace $front end end]
    if { [dict exists $unknown $net] } {
      continue
    }
    dict set unknown $net 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [[$iterm getMTerm] getName] in {SCD SCE} } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend front [$output getNet]
        }
      }
    }
  }

  set defined {}
  foreach inst $flops {
    set q [[$inst findITerm Q] getNet]
    if { [has_reset $inst] && ($q eq "NULL" || ![dict exists $unknown $q]) } {
      dict set defined $inst 1
    }
  }
  return $defined
}
