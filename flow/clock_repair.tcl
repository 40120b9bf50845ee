set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM port is clocked by a copy of the leaf buffer of a register that
# captures its read data (or, for a write port, launches its inputs), driven
# from the same net, so the macro and those registers see the same arrival.
# Where that net is full, the copy hangs one level higher.
proc txp::port_registers { macro port } {
  set captures {}
  set launches {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match ${port}_* $pin] || $pin eq "${port}_CLK" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lassign [fanout_tree $net] buffers sinks
      foreach sink $sinks {
        if { [[$sink getMTerm] getName] eq "D" } {
          lappend captures [$sink getInst]
        }
      }
    } else {
      # The placement repair can split a long input net with a pair of
      # inverters, so the walk back to the launching register passes
      # inverters as well as buffers.
      while { 1 } {
        set driver [net_driver $net]
        if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { $driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" } {
        lappend launches [$driver getInst]
      }
    }
  }
  return [expr { [llength $captures] > 0 ? $captures : $launches }]
}

# Clock gate that drives a net through buffers and inverters, or "" for a
# net of the free tree
proc txp::clock_gate_above { net } {
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      return [$inst getName]
    }
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc txp::load_count { net } {
  return [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
}

set copies 0
set used {}
foreach entry $::txp_sram_clocks {
  lassign $entry pin root
  set macro [$pin getInst]
  set port [string index [[$pin getMTerm] getName] 0]
  lassign [$pin getAvgXY] found pin_x pin_y

  # The SRAM keeps the clock it has in the netlist, gated or free. A register
  # behind a gate that the SRAM does not share lends the gate's own leaf
  # instead of its own, or the SRAM would stop with that gate.
  set source [txp::clock_gate_above $root]

  # Leaves of those registers, nearest the pin first, with room on the net
  # above them and not yet taken by another SRAM port
  set leaves {}
  foreach register [lsort -unique [txp::port_registers $macro $port]] {
    set sink [$register findITerm CLK]
    set gate [txp::clock_gate_above [$sink getNet]]
    if { $gate ne $source } {
      if { $source ne "" } {
        continue
      }
      set sink [[$block findInst $gate] findITerm CLK]
    }
    set leaf [txp::net_driver [$sink getNet]]
    if { $leaf eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$leaf getInst] getMaster] getName]] } {
      continue
    }
    set box [[$leaf getInst] getBBox]
    lappend leaves [list [$leaf getInst] [expr { abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) }]]
  }
  set best ""
  foreach entry [lsort -integer -index 1 -unique $leaves] {
    set leaf [lindex $entry 0]
    set parent [[$leaf findITerm A] getNet]
    if { $best eq "" } {
      set best $leaf
    }
    if { [txp::load_count $parent] < 8 && ![dict exists $used $parent] } {
      set best $leaf
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 940 "[$macro getName]/${port}_CLK finds no register leaf; on its old net it would take the clock port's slew."
  }
  set levels 0
  set inverted [regexp {^sg13g2_inv_} [[$best getMaster] getName]]
  while { [txp::load_count [[$best findITerm A] getNet]] >= 8 } {
    set driver [txp::net_driver [[$best findITerm A] getNet]]
    if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set best [$driver getInst]
    set inverted [expr { $inverted ^ [regexp {^sg13g2_inv_} [[$best getMaster] getName]] }]
    incr levels
  }
  set parent [[$best findITerm A] getNet]
  dict set used $parent 1

  # The copy stands beside the leaf, so the net above sees one more pin and
  # no more wire; a strong buffer drives the way to the macro.
  set name "sram_clock_$copies"
  # An inverter copy where the leaves below the net invert, so that the
  # macro sees the same edge as its registers
  set copy_master [expr { $inverted ? "sg13g2_inv_8" : "sg13g2_buf_8" }]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $copy_master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm [expr { $inverted ? "Y" : "X" }]] connect $net
  $pin connect $net
  set box [$best getBBox]
  $copy setLocation [$box xMin] [$box yMin]
  $copy setPlacementStatus PLACED
  incr copies
  puts [format "%-48s %s_CLK beside %s%s %s" [$macro getName] $port [$best getName] \
    [expr { $levels > 0 ? " ($levels level(s) up)" : "" }] $copy_master]
}

# SRAM CLOCK PINS
# In the base outline a copy far from its SRAM gets its pin-side buffer
# here, before any repair, so that hold is padded against the clock that the
# macro will have. Added only after routing, it came after the global-route
# repair had padded the gather read enables by 6 ns against a late clock on
# the long wire, which then missed setup by 1.5 ns.
if { $::env(TXP_SRAM_CLOCK_PINS_EARLY) } {
  source [file join [file dirname [info script]] sram_clock_pins.tcl]
}
detailed_placement

source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scene $scene -group_path_count 2 -format end
  report_checks -path_delay min -scene $scene -group_path_count 2 -format end
}
