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
