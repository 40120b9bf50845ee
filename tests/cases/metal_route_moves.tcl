# Moves one load pin from each of a few routed nets to a net whose driver
# stands close by, one of them to a net with wiring on Metal5, splits two
# loads of one more net off into a new net, and puts two spare cells to use
# where the layout has them, as a metal-only ECO would. Writes the patched
# DEF and the list of changed nets. The old wiring stays on every net.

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

# Layers of a net's wires, and of its vias by their top layer
proc wiring_layers { net } {
  set layers {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" || $via eq "" } {
        set via [$shape getVia]
      }
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc lower_wiring { net } {
  return [expr { [llength [lsearch -all -inline -not -regexp [wiring_layers $net] {^Metal[234]$}]] == 0 }]
}

proc upper_wiring { net } {
  set layers [wiring_layers $net]
  return [expr { "Metal5" in $layers && "Metal1" ni $layers }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc last_load { net } {
  return [lindex [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] end]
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
set names [lsort [lmap net [concat {*}[dict values $bins]] { $net getName }]]

# The nearest unused net that passes the test, with its driver within the
# reach of the load and on another cell, not a spare or its tie
proc nearest { load test } {
  global bins reach used
  lassign [centre $load] x y
  set best ""
  set best_distance $reach
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr { $x / $reach + $dx }] [expr { $y / $reach + $dy }]]
      if { ![dict exists $bins $bin] } {
        continue
      }
      foreach net [dict get $bins $bin] {
        if { $net eq [$load getNet] || [dict exists $used $net] || [[driver $net] getInst] eq [$load getInst]
             || [string match spare_* [[[driver $net] getInst] getName]] } {
          continue
        }
        lassign [centre [driver $net]] net_x net_y
        set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
        if { $distance < $best_distance && [$test $net] } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return [list $best $best_distance]
}

# MOVES
# Nets are taken in name order at a step that spans the whole list three
# times over the moves, so that they spread over the die.
set used {}
set moves {}
set step [expr { max(1, [llength $names] / (3 * $pairs)) }]
foreach {test count} [list lower_wiring $pairs upper_wiring 1] {
  set found 0
  for { set index 0 } { $index < [llength $names] && $found < $count } { incr index [expr { $test eq "lower_wiring" ? $step : 1 }] } {
    set from [$block findNet [lindex $names $index]]
    if { [dict exists $used $from] || ![lower_wiring $from] } {
      continue
    }
    set load [last_load $from]
    lassign [nearest $load $test] to distance
    if { $to ne "" } {
      dict set used $from 1
      dict set used $to 1
      lappend moves [list $load $from $to $distance]
      incr found
    }
  }
  if { $found < $count } {
    utl::error FLW 1310 "Only $found of $count moves to nets with $test were found."
  }
}

foreach move $moves {
  lassign $move load from to distance
  $load disconnect
  $load connect $to
  puts [format "MOVE %s/%s from %s to %s, driver %.1f um away" [[$load getInst] getName] \
    [[$load getMTerm] getName] [$from getName] [$to getName] [expr { $distance / 1000.0 }]]
}

# SPLIT
set split [odb::dbNet_create $block metal_test_split]
for { set index [expr { $step / 2 }] } { $index < [llength $names] } { incr index } {
  set from [$block findNet [lindex $names $index]]
  set loads [lmap iterm [$from getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { ![dict exists $used $from] && [llength $loads] >= 3 && [lower_wiring $from] } {
    break
  }
}
foreach load [lrange $loads end-1 end] {
  $load disconnect
  $load connect $split
  puts [format "SPLIT %s/%s from %s to %s" [[$load getInst] getName] [[$load getMTerm] getName] [$from getName] \
    [$split getName]]
}
dict set used $from 1
dict set used $split 1

# SPARES
# Where the layout has spare cells, a spare NAND2 and a spare inverter each
# take over a load of a nearby net: their inputs leave their tie nets for
# nearby nets, and each output drives a new net. The spares are tried from
# the middle of the name order on, until one has nets within the reach.
foreach master {sg13g2_nand2_1 sg13g2_inv_1} {
  set spares [lsort [lmap inst [$block getInsts] {
    expr { [string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master ? [$inst getName] : [continue] }
  }]]
  set spares [concat [lrange $spares [expr { [llength $spares] / 2 }] end] [lrange $spares 0 [expr { [llength $spares] / 2 - 1 }]]]
  foreach name $spares {
    set spare [$block findInst $name]
    set inputs [lmap iterm [$spare getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    set output [lindex [lmap iterm [$spare getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    set targets {}
    set saved $used
    foreach iterm [concat $inputs [list $output]] {
      lassign [nearest $iterm lower_wiring] net
      if { $net eq "" } {
        break
      }
      lappend targets $net
      dict set used $net 1
    }
    set used $saved
    if { [llength $targets] == [llength $inputs] + 1 } {
      break
    }
  }
  if { [llength $spares] == 0 || [llength $targets] < [llength $inputs] + 1 } {
    continue
  }
  foreach iterm $inputs to [lrange $targets 0 end-1] {
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect $to
    dict set used $tie 1
    dict set used $to 1
    puts "SPARE [$spare getName]/[[$iterm getMTerm] getName] from [$tie getName] to [$to getName]"
  }
  set from [lindex $targets end]
  set load [last_load $from]
  set net [odb::dbNet_create $block metal_test_[$spare getName]]
  $load disconnect
  $load connect $net
  $output connect $net
  dict set used $from 1
  dict set used $net 1
  puts "SPARE [$spare getName]/[[$output getMTerm] getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]\
 from [$from getName]"
}

# PATCHED DEF AND CHANGED NETS
write_def $::env(MOVE_PATCHED_DEF)
set file [open $::env(MOVE_CHANGED_NETS) w]
foreach name [lsort [lmap net [dict keys $used] { $net getName }]] {
  puts $file $name
}
close $file
