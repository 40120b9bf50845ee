source [file join [file dirname [info script]] outline.tcl]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The flow's SDC is read afresh, so that a name that matches nothing in the
# placed design shows as a warning here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend failures "constraint: $line"
  }
}

# TIMING ENDPOINTS
# check_setup counts a pin as unconstrained where only a set_max_delay times
# it, as on the asynchronous reset inputs and their first registers. Such a
# pin or port passes if a timed path reaches it; every other warning fails.
proc txp::timed { option object } {
  if { [llength $object] != 1 } {
    return 0
  }
  sta::redirect_string_begin
  report_checks $option $object -format end
  set report [sta::redirect_string_end]
  return [regexp {\((MET|VIOLATED)\)} $report]
}
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set kind ""
set bounded 0
foreach line [split $log "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> message] } {
    if { [regexp {input ports missing set_input_delay} $message] } {
      set kind port
    } elseif { [regexp {unconstrained endpoints} $message] } {
      set kind endpoint
    } else {
      set kind ""
      lappend failures "timing setup: $message"
    }
  } elseif { $kind ne "" && [regexp {^\s+(\S+)$} $line -> item] } {
    if { $kind eq "port" && [txp::timed -from [get_ports -quiet $item]] } {
      incr bounded
    } elseif { $kind eq "endpoint" && [txp::timed -to [get_pins -quiet $item]] } {
      incr bounded
    } else {
      lappend failures "timing setup: $kind $item is not constrained"
    }
  }
}
puts "Ports and pins timed by set_max_delay alone: $bounded"

# PLACEMENT
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

# MACROS
# Each macro is fixed, inside the core of the L, clear of the notch, of hard
# placement blockages and of every other macro.
set outline [txp::outline]
dict with outline {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc txp::overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}
proc txp::box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set notch [list $core_notch_x $core_notch_y $core_x1 $core_y1]
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend hard_blockages [txp::box_um [$blockage getBBox]]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [txp::box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [txp::overlap $box $notch] } {
    lappend failures "macro $name lies outside the core of the L"
  }
  foreach blockage $hard_blockages {
    if { [txp::overlap $box $blockage] } {
      lappend failures "macro $name overlaps a placement blockage"
    }
  }
  foreach other $macros {
    if { $other ne $inst && [string compare $name [$other getName]] < 0
         && [txp::overlap $box [txp::box_um [$other getBBox]]] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend failures "supply $net_name: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $wanted } {
      incr loose
      if { $loose <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if { $loose > 10 } {
  lappend failures "[expr { $loose - 10 }] more supply pins are not on their net"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 960 "[llength $failures] placement checks failed."
}
puts "Placement checks passed: constraints, endpoints, placement, macros, supplies."
