source [file join [file dirname [info script]] .. scan.tcl]
namespace eval eco {}

proc eco::is_filler { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}

proc eco::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# FREE ROW SPACE
# The rows less every cell that stays, fillers aside. On the routed layout of
# release 1.1 this equals the fillers' area, so any of it is legal.
proc eco::free_space { movable } {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if { [dict exists $movable $inst] || [is_filler $inst] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    if { [[$inst getMaster] isBlock] } {
      dict lappend taken macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cells [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    if { [dict exists $taken macros] } {
      foreach macro [dict get $taken macros] {
        lassign $macro low high bottom top
        if { $bottom < [$box yMax] && $top > $y } {
          lappend cells [list $low $high $top]
        }
      }
    }
    set segments {}
    set start [$box xMin]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell low high
      if { $high <= $start || $low >= [$box xMax] } {
        continue
      }
      if { $low > $start } {
        lappend segments [list $start $low]
      }
      set start [expr { max($start, $high) }]
    }
    if { $start < [$box xMax] } {
      lappend segments [list $start [$box xMax]]
    }
    lappend rows [list $y [$box getDY] [$box xMin] [[$row getSite] getWidth] [$row getOrient] $segments]
  }
  return $rows
}

# LEGALIZATION
# Each movable cell, largest first, takes the free sites nearest its present
# centre, and the fillers there are removed. The placer then checks the
# result with every other cell locked, and must move nothing.
proc eco::legalize { cells } {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set movable {}
  foreach inst $cells {
    dict set movable $inst 1
  }
  set rows [free_space $movable]
  set sized [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]
  set moves {}
  foreach entry [lsort -integer -decreasing -index 1 $sized] {
    lassign $entry inst width
    lassign [centre $inst] target_x target_y
    set order {}
    set index 0
    foreach row $rows {
      lappend order [list [expr { abs([lindex $row 0] + [lindex $row 1] / 2 - $target_y) }] $index]
      incr index
    }
    set best ""
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry vertical index
      if { $best ne "" && $vertical >= [lindex $best 0] } {
        break
      }
      lassign [lindex $rows $index] y height origin site orient segments
      set part 0
      foreach segment $segments {
        lassign $segment low high
        if { $high - $low >= $width } {
          set x [expr { min(max($target_x - $width / 2, $low), $high - $width) }]
          set x [expr { $origin + round(($x - $origin) / double($site)) * $site }]
          if { $x < $low } {
            incr x $site
          }
          if { $x + $width > $high } {
            incr x -$site
          }
          set cost [expr { $vertical + abs($x + $width / 2 - $target_x) }]
          if { $x >= $low && $x + $width <= $high && ($best eq "" || $cost < [lindex $best 0]) } {
            set best [list $cost $index $part $x]
          }
        }
        incr part
      }
    }
    if { $best eq "" } {
      utl::error FLW 1020 "No free row space is left for [$inst getName]."
    }
    lassign $best cost index part x
    set row [lindex $rows $index]
    lassign $row y height origin site orient segments
    lassign [lindex $segments $part] low high
    set pieces {}
    if { $x > $low } {
      lappend pieces [list $low $x]
    }
    if { $x + $width < $high } {
      lappend pieces [list [expr { $x + $width }] $high]
    }
    lset rows $index 5 [lreplace $segments $part $part {*}$pieces]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moves [expr { $cost / double($micron) }]
  }

  # Fillers under the placed cells
  set removed 0
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if { ![is_filler $inst] } {
      continue
    }
    set box [$inst getBBox]
    if { ![dict exists $boxes [$box yMin]] } {
      continue
    }
    foreach span [dict get $boxes [$box yMin]] {
      if { [$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1] } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }

  # Check by the placer
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set places [lmap inst $cells { $inst getLocation }]
  set failed [catch { detailed_placement } message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    utl::error FLW 1021 "The placer rejects the legalized cells: $message"
  }
  set shifted 0
  foreach inst $cells place $places {
    if { [$inst getLocation] ne $place } {
      incr shifted
    }
  }
  if { $shifted > 0 } {
    utl::error FLW 1022 "The placer moved $shifted legalized cells."
  }
  puts [format "Legalized %d cells: mean move %.1f um, largest %.1f um; fillers removed: %d" [llength $cells] \
    [expr { [tcl::mathop::+ 0 {*}$moves] / max(1, [llength $moves]) }] [tcl::mathfunc::max 0 {*}$moves] $removed]
}

# CLOCK TREES
# Root of a clock net: the clock port or a clock gate's output, through
# buffers and inverters, and the net's polarity below it
proc eco::clock_root { net } {
  set parity 0
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list $net $parity]
    }
    set driver [txp::driver $net]
    if { $driver eq "NULL" } {
      utl::error FLW 1007 "Clock net [$net getName] has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_inv_} $master] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![regexp {^sg13g2_buf_} $master] } {
      return [list $net $parity]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf buffers under a root, down to the next clock gate: {inst parity}
proc eco::clock_leaves { root } {
  set leaves {}
  set front [list [list $root 0]]
  while { [llength $front] > 0 } {
    lassign [lindex $front end] net parity
    set front [lreplace $front end end]
    foreach iterm [txp::loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
        continue
      }
      set output [lindex [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
      set output_parity [expr { [string match sg13g2_inv_* $master] ? 1 - $parity : $parity }]
      set registers 0
      foreach load [txp::loads [$output getNet]] {
        if { [[$load getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?dfrbpq_} [[[$load getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers > 0 } {
        lappend leaves [list $inst $output_parity]
      }
      lappend front [list [$output getNet] $output_parity]
    }
  }
  return $leaves
}
