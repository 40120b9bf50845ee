namespace eval txp {
  # SRAM ROWS
  # Row, edge with the pins, side of the crossing gap, wrappers west to east.
  # Rows 4 and 5 start at the west edge and end at the mouth of the
  # classifier channel, which sets the west edge of the gap.
  variable macro_rows {
    {1 north west {u_window/u_candidate_0_even u_window/u_candidate_0_odd u_stats/u_partial_0}}
    {1 north east {u_window/u_candidate_1_even u_window/u_candidate_1_odd}}
    {2 north west {u_window/u_next_gather_even u_window/u_next_gather_odd}}
    {2 south east {u_stats/u_partial_1}}
    {3 south west {u_window/u_prev_gather_even u_window/u_prev_gather_odd}}
    {3 south east {u_scroll/u_histogram}}
    {4 north west {u_classify/u_history_2 u_classify/u_history_3}}
    {5 south west {u_classify/u_history_0 u_classify/u_history_1}}
  }
}

proc txp::um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc txp::dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc txp::snap { value pitch {direction nearest} } {
  set steps [expr { $value / $pitch }]
  switch $direction {
    up { set steps [expr { ceil($steps - 1e-6) }] }
    down { set steps [expr { floor($steps + 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { round($steps) * $pitch }]
}

proc txp::env_number { name } {
  return [expr { double($::env($name)) }]
}

# Macro instance of a wrapper, whatever the hierarchy divider and any
# generate block between the wrapper and its macro
proc txp::is_macro_of { inst wrapper } {
  set name [string map {. /} [$inst getName]]
  return [expr { [string first "$wrapper/" $name] == 0 && [string match */u_macro $name] }]
}

proc txp::find_macro { wrapper } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [is_macro_of $inst $wrapper] } {
      return $inst
    }
  }
  utl::error FLW 901 "No SRAM macro found under $wrapper."
}

# Site and row pitch of the core rows
proc txp::site_pitch { } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  return [list [um [$site getWidth]] [um [$site getHeight]]]
}

# Outline of the L in microns, read back from the die polygon and core box
proc txp::outline { } {
  set block [ord::get_db_block]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend points [list [um [lindex $point 0]] [um [lindex $point 1]]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set die_x0 [tcl::mathfunc::min {*}$xs]
  set die_y0 [tcl::mathfunc::min {*}$ys]
  set die_x1 [tcl::mathfunc::max {*}$xs]
  set die_y1 [tcl::mathfunc::max {*}$ys]

  # The inner corner is the one vertex on neither outer edge
  set notch_x $die_x1
  set notch_y $die_y1
  foreach point $points {
    lassign $point x y
    if { $x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1 } {
      set notch_x $x
      set notch_y $y
    }
  }

  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set margin_x [expr { $die_x1 - $core_x1 }]
  set margin_y [expr { $die_y1 - $core_y1 }]

  # Late change: the south strip is cut in whole rows. The reduced outline
  # keeps the base's frame, so its cut, south band and pin floor are measured
  # from the base's south edge, which TXP_BASE_DIE_HEIGHT gives there.
  lassign [site_pitch] site_width row_height
  set die_height [expr { $die_y1 - $die_y0 }]
  set base_height $die_height
  if { [info exists ::env(TXP_BASE_DIE_HEIGHT)] && $::env(TXP_BASE_DIE_HEIGHT) ne "" } {
    set base_height [env_number TXP_BASE_DIE_HEIGHT]
  }
  set base_y0 [expr { $die_y1 - $base_height }]
  set cut [snap [expr { [env_number TXP_SOUTH_BAND] * $base_height }] $row_height up]

  return [dict create \
    die_x0 $die_x0 die_y0 $die_y0 die_x1 $die_x1 die_y1 $die_y1 \
    notch_x $notch_x notch_y $notch_y \
    core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
    core_notch_x [expr { $notch_x - $margin_x }] core_notch_y [expr { $notch_y - $margin_y }] \
    margin_x $margin_x margin_y $margin_y \
    site_width $site_width row_height $row_height \
    base_y0 $base_y0 south_cut $cut south_band [expr { $base_y0 + $cut }] \
    pin_floor [expr { $base_y0 + [env_number TXP_PIN_FLOOR] * $base_height }]]
}

# Lower left corner, size and orientation of every SRAM, from the row rules
proc txp::macro_plan { } {
  variable macro_rows
  set outline [outline]
  dict with outline {}
  set halo [env_number TXP_MACRO_HALO]
  set spacing [env_number TXP_MACRO_SPACING]
  set channel [env_number TXP_CHANNEL]

  # ROW HEIGHTS
  foreach group $macro_rows {
    lassign $group row facing side wrappers
    foreach wrapper $wrappers {
      set master [[find_macro $wrapper] getMaster]
      set height [um [$master getHeight]]
      if { ![info exists row_tall($row)] || $height > $row_tall($row) } {
        set row_tall($row) $height
      }
    }
  }

  # Rows 1 to 3 stack north from the south band, with a channel between rows
  set bottom(1) [snap [expr { $south_band + $margin_y + $halo }] $row_height up]
  set bottom(2) [snap [expr { $bottom(1) + $row_tall(1) + $channel }] $row_height up]
  set bottom(3) [snap [expr { $bottom(2) + $row_tall(2) + $channel }] $row_height up]

  # Rows 4 and 5 hang from the north edge around the classifier channel
  set bottom(5) [snap [expr { $core_y1 - $row_tall(5) }] $row_height down]
  set bottom(4) [snap [expr { $bottom(5) - $channel - $row_tall(4) }] $row_height down]

  # WEST GROUPS
  set plan {}
  set gap_x0 $core_x0
  foreach group $macro_rows {
    lassign $group row facing side wrappers
    if { $side ne "west" } {
      continue
    }
    # Rows 2 and 3 stand beside the west pins of the source streams, whose
    # wires leave past the rows' west ends; TXP_WEST_PASSAGE keeps that much
    # room there.
    set x $core_x0
    if { $row == 2 || $row == 3 } {
      set x [snap [expr { $core_x0 + [env_number TXP_WEST_PASSAGE] }] $site_width up]
    }
    foreach wrapper $wrappers {
      set x [place_in_plan plan $wrapper $x $bottom($row) $row_tall($row) $facing $site_width]
      set x [expr { $x + $spacing }]
    }
    set end($row,west) [expr { $x - $spacing }]
    if { $row >= 4 } {
      set gap_x0 [expr { max($gap_x0, $end($row,west)) }]
    }
  }

  # EAST GROUPS
  set gap_x1 [snap [expr { $gap_x0 + [env_number TXP_GAP] }] $site_width up]
  foreach group $macro_rows {
    lassign $group row facing side wrappers
    if { $side ne "east" } {
      continue
    }
    set x $gap_x1
    foreach wrapper $wrappers {
      set x [place_in_plan plan $wrapper $x $bottom($row) $row_tall($row) $facing $site_width]
      set x [expr { $x + $spacing }]
    }
    set end($row,east) [expr { $x - $spacing }]
  }

  # RULES
  set limits {}
  foreach row {1 2 3} {
    if { $end($row,west) > $gap_x0 } {
      lappend limits "row $row runs into the crossing gap"
    }
    if { [info exists end($row,east)] && $end($row,east) > $core_x1 - [env_number TXP_EAST_STRIP] } {
      lappend limits "row $row leaves less than $::env(TXP_EAST_STRIP) um of the east strip"
    }
  }
  set top(3) [expr { $bottom(3) + $row_tall(3) }]
  if { $top(3) - $core_y0 > [env_number TXP_ROW_3_CEILING] } {
    lappend limits "row 3 ends [format %.1f [expr { $top(3) - $core_y0 }]] um above the core edge"
  }
  if { $top(3) + $halo > $core_notch_y } {
    lappend limits "row 3 reaches the notch"
  }
  if { $bottom(4) - $halo < $core_notch_y } {
    lappend limits "row 4 reaches below the notch"
  }
  if { $gap_x0 + $halo > $core_notch_x } {
    lappend limits "rows 4 and 5 reach the notch"
  }
  if { [llength $limits] > 0 } {
    utl::error FLW 902 "SRAM rows do not fit the outline: [join $limits {, }]."
  }

  return [dict create macros $plan gap_x0 $gap_x0 gap_x1 $gap_x1 \
    bottom [array get bottom] tall [array get row_tall]]
}

proc txp::place_in_plan { plan_name wrapper x row_bottom row_tall facing site_width } {
  upvar 1 $plan_name plan
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [snap $x $site_width up]

  # Pins on the bottom edge in R0, so north-facing macros are flipped (MX)
  # and hang from the top of their row.
  if { $facing eq "north" } {
    set orient MX
    set y [expr { $row_bottom + $row_tall - $height }]
  } else {
    set orient R0
    set y $row_bottom
  }
  set y [snap $y 0.005 down]
  dict set plan [$inst getName] [list $x $y $width $height $orient $facing]
  return [expr { $x + $width }]
}

# Nets with pins both north and south of each SRAM row, against the vertical
# tracks of the crossing gap on Metal2 and Metal4
proc txp::report_row_crossings { } {
  variable macro_rows
  set plan [macro_plan]
  set bottom [dict get $plan bottom]
  set tall [dict get $plan tall]
  set gap [expr { [dict get $plan gap_x1] - [dict get $plan gap_x0] }]
  set tracks [expr { 2 * int($gap / 0.48) }]
  set block [ord::get_db_block]

  foreach row {1 2 3} {
    set south [dict get $bottom $row]
    set north [expr { $south + [dict get $tall $row] }]
    set count 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set below 0
      set above 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$inst isPlaced] } {
          continue
        }
        set y [um [lindex [$iterm getAvgXY] 2]]
        if { $y < $south } { set below 1 }
        if { $y > $north } { set above 1 }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        if { $y < $south } { set below 1 }
        if { $y > $north } { set above 1 }
      }
      if { $below && $above } {
        incr count
      }
    }
    puts [format "Row %d crossing nets %5d, gap tracks on Metal2 and Metal4 %4d (%.0f%%)" \
      $row $count $tracks [expr { 100.0 * $count / $tracks }]]
  }
}
