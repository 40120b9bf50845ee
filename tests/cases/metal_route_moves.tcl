# Moves one load pin from each of a few routed nets to a net whose driver
# stands close by, as a metal-only ECO would, and writes the patched DEF and
# the list of changed nets. The old wiring stays on both nets.

set pairs $::env(MOVE_PAIRS)
set reach [expr { round($::env(MOVE_REACH) * 1000) }]

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MOVE_START_DEF)
set block [ord::get_db_block]

# PLAIN NETS
# Signal nets of standard cells alone, with one driver and two to six loads,
# routed without a non-default rule
proc plain_net { net } {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  if { [$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne "" } {
    return 0
  }
  if { [$net getWire] eq "NULL" || [$net getWire] eq "" } {
    return 0
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ne "CORE" } {
      return 0
    }
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $drivers == 1 && $loads >= 2 && $loads <= 6 }]
}

# Wiring only on Metal2 to Metal4 and Via1 to Via3
proc lower_wiring { net } {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" || $via eq "" } {
        set via [$shape getVia]
      }
      if { [[$via getTopLayer] getName] ni {Metal2 Metal3 Metal4} } {
        return 0
      }
    } elseif { [[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4} } {
      return 0
    }
  }
  return 1
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# DRIVERS BY BIN
set bins {}
foreach net [$block getNets] {
  if { [plain_net $net] } {
    lassign [centre [driver $net]] x y
    dict lappend bins [list [expr { $x / $reach }] [expr { $y / $reach }]] $net
  }
}

# MOVES
# Nets are taken in name order at a step that spans the whole list three
# times over the moves, so that they spread over the die. A load moves to the nearest plain net whose driver lies within
# the reach and is not the load's own cell.
set used {}
set moves {}
set names [lsort [lmap net [concat {*}[dict values $bins]] { $net getName }]]
set step [expr { max(1, [llength $names] / (3 * $pairs)) }]
for { set index 0 } { $index < [llength $names] && [llength $moves] < $pairs } { incr index $step } {
  set from [$block findNet [lindex $names $index]]
  if { [dict exists $used $from] || ![lower_wiring $from] } {
    continue
  }
  set load [lindex [lmap iterm [$from getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] end]
  lassign [centre $load] x y
  set best ""
  set best_distance $reach
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr { $x / $reach + $dx }] [expr { $y / $reach + $dy }]]
      if { ![dict exists $bins $bin] } {
        continue
      }
      foreach to [dict get $bins $bin] {
        if { $to eq $from || [dict exists $used $to] || [[driver $to] getInst] eq [$load getInst] } {
          continue
        }
        lassign [centre [driver $to]] tx ty
        set distance [expr { abs($tx - $x) + abs($ty - $y) }]
        if { $distance < $best_distance && [lower_wiring $to] } {
          set best $to
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    continue
  }
  dict set used $from 1
  dict set used $best 1
  lappend moves [list $load $from $best $best_distance]
}
if { [llength $moves] < $pairs } {
  utl::error FLW 1310 "Only [llength $moves] of $pairs moves were found."
}

foreach move $moves {
  lassign $move load from to distance
  $load disconnect
  $load connect $to
  puts [format "MOVE %s/%s from %s to %s, driver %.1f um away" [[$load getInst] getName] \
    [[$load getMTerm] getName] [$from getName] [$to getName] [expr { $distance / 1000.0 }]]
}

# PATCHED DEF AND CHANGED NETS
write_def $::env(MOVE_PATCHED_DEF)
set file [open $::env(MOVE_CHANGED_NETS) w]
foreach name [lsort [lmap net [dict keys $used] { $net getName }]] {
  puts $file $name
}
close $file
