source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan.tcl]

# TARGETS
# The floorplan and scan targets of the plan, which the flow's settings and
# the placed design must both meet.
set target_utilization 46.0
set target_aspect_ratio 1.6
set target_notch_width 0.35
set target_notch_height 0.40
set south_band_share 0.07
set pin_floor_share 0.08
set least_channel 100.0
set least_gap 100.0
set least_east_strip 60.0
set row_3_ceiling 850.0
set chain_count 8
set chain_balance 0.05
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal5 TopMetal1}

# DESIGN
# A database from the flow, or a DEF written from one
set design $::env(CHECK_DESIGN)
if { [file extension $design] eq ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
proc fail { message } {
  lappend ::failures $message
}

# SETTINGS
foreach {name wanted} [list TXP_UTILIZATION $target_utilization \
    TXP_NOTCH_WIDTH $target_notch_width TXP_NOTCH_HEIGHT $target_notch_height \
    TXP_SOUTH_BAND $south_band_share TXP_PIN_FLOOR $pin_floor_share TXP_SCAN_CHAINS $chain_count] {
  if { abs($::env($name) - $wanted) > 1e-6 } {
    fail "setting $name is $::env($name), the target is $wanted"
  }
}
foreach {name least} [list TXP_CHANNEL $least_channel TXP_GAP $least_gap TXP_EAST_STRIP $least_east_strip] {
  if { $::env($name) < $least } {
    fail "setting $name is $::env($name), under $least um"
  }
}
if { $::env(TXP_ROW_3_CEILING) > $row_3_ceiling } {
  fail "setting TXP_ROW_3_CEILING is above $row_3_ceiling um"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { $::env($name) ni $signal_layers } {
    fail "setting $name is $::env($name), outside Metal1 to Metal5"
  }
}

# OUTLINE
set outline [txp::outline]
dict with outline {}
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
set aspect [expr { $die_width / $die_height }]
set notch_share_x [expr { ($die_x1 - $notch_x) / $die_width }]
set notch_share_y [expr { ($die_y1 - $notch_y) / $die_height }]
puts [format "Outline %.2f x %.2f um, %.3f:1, notch %.1f%% of the width and %.1f%% of the height" \
  $die_width $die_height $aspect [expr { 100 * $notch_share_x }] [expr { 100 * $notch_share_y }]]
if { abs($aspect - $target_aspect_ratio) > 0.02 } {
  fail [format "outline is %.3f:1" $aspect]
}
if { abs($notch_share_x - $target_notch_width) > 0.01 || abs($notch_share_y - $target_notch_height) > 0.01 } {
  fail "the notch misses 35% of the width or 40% of the height"
}
lassign [txp::site_pitch] site_width row_height
set rows [expr { ($core_y1 - $core_y0) / $row_height }]
if { abs($rows - round($rows)) > 1e-6 } {
  fail "the core is not a whole number of rows"
}

# UTILIZATION OVER THE L
# At the floorplan it counts the synthesized netlist with every flop as its
# scan twin, as the floorplan did after the swap; the placed figure adds
# repair, tie and port cells.
set core_l_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y) }]
proc txp::master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}
set netlist_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] } {
    regsub {^sg13g2_dfrbpq_} $cell sg13g2_sdfrbpq_ cell
    set master [[ord::get_db] findMaster $cell]
    if { $master ne "NULL" } {
      set netlist_area [expr { $netlist_area + [txp::master_area $master] }]
    }
  }
}
close $netlist
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr { $placed_area + [txp::master_area [$inst getMaster]] }]
}
set floorplan_utilization [expr { 100.0 * $netlist_area / $core_l_area }]
puts [format "Utilization over the L: %.1f%% at the floorplan (target %.0f%%), %.1f%% placed" \
  $floorplan_utilization $target_utilization [expr { 100.0 * $placed_area / $core_l_area }]]
if { abs($floorplan_utilization - $target_utilization) > 1.0 } {
  fail [format "utilization over the L at the floorplan is %.1f%%" $floorplan_utilization]
}

# KEEP-OUTS
# No macro in the south band (7% of the height in whole rows plus the core
# margin and halo of the later outline), in the blend zone (above the row 3
# ceiling and below the notch, or in the east strip beside rows 1 to 3), or
# in the notch.
set halo $::env(TXP_MACRO_HALO)
set south_line [expr { $die_y0 + [txp::snap [expr { $south_band_share * $die_height }] $row_height up] \
  + $margin_y + $halo }]
set keep_outs [list \
  "south band" [list $die_x0 $die_y0 $die_x1 $south_line] \
  "blend zone" [list $die_x0 [expr { $core_y0 + $row_3_ceiling }] $die_x1 $core_notch_y] \
  "east strip" [list [expr { $core_x1 - $least_east_strip }] $die_y0 $die_x1 $core_notch_y] \
  "notch" [list $core_notch_x $core_notch_y $die_x1 $die_y1]]
proc txp::overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}
proc txp::box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 15 } {
  fail "the design holds [llength $macros] macros, not 15"
}
foreach inst $macros {
  set box [txp::box_um [$inst getBBox]]
  foreach {zone area} $keep_outs {
    if { [txp::overlap $box $area] } {
      fail "macro [$inst getName] lies in the $zone"
    }
  }
}

# MACRO ORIENTATION
# The signal pins give the edge that a macro turns to its channel, whatever
# the orientation says; the channel runs clear of macros for at least 100 um.
foreach inst $macros {
  set box [txp::box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin [txp::box_um [$iterm getBBox]]
      lappend pin_y [expr { ([lindex $pin 1] + [lindex $pin 3]) / 2 }]
    }
  }
  set middle [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2 }]
  if { abs($middle - $y1) < 1.0 } {
    set channel [list $x0 $y1 $x1 [expr { $y1 + $least_channel }]]
    set facing north
  } elseif { abs($middle - $y0) < 1.0 } {
    set channel [list $x0 [expr { $y0 - $least_channel }] $x1 $y0]
    set facing south
  } else {
    fail "macro [$inst getName] turns its pins east or west"
    continue
  }
  set wanted ""
  foreach group $txp::macro_rows {
    lassign $group row group_facing side wrappers
    foreach wrapper $wrappers {
      if { [txp::is_macro_of $inst $wrapper] } {
        set wanted $group_facing
      }
    }
  }
  if { $wanted ne $facing } {
    fail "macro [$inst getName] faces $facing, its channel lies $wanted"
  }
  foreach other $macros {
    if { $other ne $inst && [txp::overlap $channel [txp::box_um [$other getBBox]]] } {
      fail "macro [$inst getName] has [$other getName] within $least_channel um of its pins"
    }
  }
}

# CROSSING GAP
# Rows 1 to 3 leave one corridor of at least 100 um, free of macros from the
# south band to the row 3 ceiling, under the mouth of the classifier channel
# (between the east end of rows 4 and 5 and the notch).
set mouth $core_x0
foreach inst $macros {
  lassign [txp::box_um [$inst getBBox]] x0 y0 x1 y1
  if { $y0 > $core_notch_y } {
    set mouth [expr { max($mouth, $x1) }]
  }
}
set edges [list $core_x0 $core_x1]
foreach inst $macros {
  lassign [txp::box_um [$inst getBBox]] x0 y0 x1 y1
  if { $y1 < $core_notch_y } {
    lappend edges $x0 $x1
  }
}
set best 0.0
foreach start [lsort -real -unique $edges] {
  set end $core_x1
  foreach inst $macros {
    lassign [txp::box_um [$inst getBBox]] x0 y0 x1 y1
    if { $y1 < $core_notch_y && $x1 > $start + 1e-3 && $x0 < $end } {
      if { $x0 <= $start + 1e-3 } {
        set end $start
      } else {
        set end [expr { min($end, $x0) }]
      }
    }
  }
  if { $end - $start > $least_gap && $start < $core_notch_x && $end > $mouth } {
    set best [expr { max($best, $end - $start) }]
    set gap [list $start $end]
  }
}
if { $best == 0.0 } {
  fail "rows 1 to 3 leave no gap of $least_gap um under the classifier channel's mouth"
} else {
  puts [format "Crossing gap %.1f to %.1f um, %.1f um wide" {*}$gap $best]
}

# PINS BY INTERFACE
# Edge and span of every interface, and bus bits in order along the edge
set gap_middle [expr { $best > 0 ? ([lindex $gap 0] + [lindex $gap 1]) / 2 : 0 }]
set interfaces [list \
  west {src_prev_* src_next_* pix_clk pix_rst_n scan_en test_mode scan_in* scan_out*} {} \
  notch {interp_*} [list $notch_x [expr { $notch_x + 0.2 * ($die_x1 - $notch_x) }]] \
  east {out_*} [list [expr { $notch_y - 200.0 }] $notch_y] \
  south {vec_* me_clk me_rst_n} [list [expr { $gap_middle - 150.0 }] [expr { $gap_middle + 150.0 }]]]
# Pins of the notch may stand one Metal2 spacing back from its edge, clear of
# the notch's obstructions.
set notch_setback [expr { [txp::um [[$tech findLayer Metal2] getSpacing]] + 1e-3 }]
set placed_ports {}
foreach {edge patterns span} $interfaces {
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { ![string match $pattern $name] } {
        continue
      }
      dict set placed_ports $name 1
      set pins [$bterm getBPins]
      if { [llength $pins] != 1 } {
        fail "port $name has [llength $pins] pins"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      lassign [txp::box_um $box] x0 y0 x1 y1
      set x [expr { ($x0 + $x1) / 2 }]
      set y [expr { ($y0 + $y1) / 2 }]
      switch $edge {
        west { set on_edge [expr { abs($x0 - $die_x0) < 1e-3 }]; set along $y }
        east { set on_edge [expr { abs($x1 - $die_x1) < 1e-3 && $y < $notch_y }]; set along $y }
        notch { set on_edge [expr { $notch_y - $y1 < $notch_setback && $y1 <= $notch_y && $x > $notch_x }]; set along $x }
        south { set on_edge [expr { abs($y0 - $die_y0) < 1e-3 }]; set along $x }
      }
      if { !$on_edge } {
        fail "port $name is not on the $edge edge"
      }
      if { $layer ni {Metal2 Metal3} } {
        fail "port $name is on $layer"
      }
      if { $edge in {west east} && $y < $die_y0 + $pin_floor_share * $die_height } {
        fail "port $name lies in the southern 8% of the height"
      }
      if { [llength $span] == 2 && ($along < [lindex $span 0] || $along > [lindex $span 1]) } {
        fail [format "port %s at %.1f um lies outside %.1f to %.1f um of its edge" $name $along {*}$span]
      }
      if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
        dict set bits $bus $bit $along
      }
    }
    dict for {bus positions} $bits {
      set previous ""
      foreach bit [lsort -integer [dict keys $positions]] {
        set along [dict get $positions $bit]
        if { $previous ne "" && $along <= $previous } {
          fail "bits of $bus are out of order at bit $bit"
          break
        }
        set previous $along
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && ![dict exists $placed_ports [$bterm getName]] } {
    fail "port [$bterm getName] belongs to no interface"
  }
}

# ROUTING LAYERS
# Signal pins below TopMetal1, the grid on Metal5 and TopMetal1, supply pins
# on TopMetal1 above the pin floor, and nothing on TopMetal2. Signals are not
# routed yet: the layer settings above bound them.
set top_metal_2 [$tech findLayer TopMetal2]
set grid_found {}
foreach net [$block getNets] {
  set special [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          if { $layer eq $top_metal_2 } {
            fail "net [$net getName] has a via on TopMetal2"
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer eq "TopMetal2" || (!$special && $layer ni $signal_layers) } {
        fail "net [$net getName] has wiring on $layer"
      }
      dict set grid_found $layer 1
    }
  }
}
foreach layer $grid_layers {
  if { ![dict exists $grid_found $layer] } {
    fail "the grid has no straps on $layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { $layer ne "TopMetal1" || [txp::um [$box yMin]] < $die_y0 + $pin_floor_share * $die_height - 1e-3 } {
          fail "supply pin of [$bterm getName] on $layer reaches below the pin floor"
        }
      } elseif { $layer ni $signal_layers } {
        fail "port [$bterm getName] has a pin on $layer"
      } else {
        # A pin that touches an obstruction of its layer is a short to the
        # router's checker.
        foreach obstruction [$block getObstructions] {
          set blocked [$obstruction getBBox]
          if { [$blocked getTechLayer] eq [$box getTechLayer]
               && [$box xMin] <= [$blocked xMax] && [$blocked xMin] <= [$box xMax]
               && [$box yMin] <= [$blocked yMax] && [$blocked yMin] <= [$box yMax] } {
            fail "port [$bterm getName] touches an obstruction on $layer"
          }
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan data pins and Q outputs to
# scan_out[i]. Buffers may stand on the way; a lockup latch may stand
# between the clocks.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dfrbpq_* $master] } {
    fail "flop [$inst getName] has no scan twin"
  }
  if { [string match sg13g2_sdfrbpq_* $master] } {
    lappend flops $inst
  }
}
set domains [txp::clock_domains {pix_clk me_clk}]
set first_stages [txp::first_stages $flops $domains]
set defined [txp::defined_after_reset $flops]
proc txp::next_stop { net } {
  set front [list $net]
  while { [llength $front] > 0 } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD" } {
        return [list flop $inst]
      }
      if { $master eq "sg13g2_dllrq_1" && $pin eq "D" } {
        return [list latch $inst]
      }
      if { [string match sg13g2_buf_* $master] } {
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  return [list end ""]
}
set lengths {}
set chained {}
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set latched 0
  set domain_changes 0
  while { 1 } {
    lassign [txp::next_stop $net] kind item
    if { $kind eq "flop" } {
      if { [dict exists $chained $item] } {
        fail "flop [$item getName] stands in two chains"
        break
      }
      dict set chained $item 1
      if { $last ne "" && [dict get $domains $last] ne [dict get $domains $item] } {
        incr domain_changes
        if { !$latched } {
          fail "chain $chain changes clocks without a lockup latch at [$item getName]"
        }
      }
      set latched 0
      set last $item
      incr length
      set net [[$item findITerm Q] getNet]
    } elseif { $kind eq "latch" } {
      set reset [[$item findITerm RESET_B] getNet]
      set tie [expr { $reset eq "NULL" ? "NULL" : [txp::driver $reset] }]
      if { $tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi" } {
        fail "lockup latch [$item getName] has no reset tied high"
      }
      set latched 1
      incr lockups
      set net [[$item findITerm Q] getNet]
    } elseif { $kind eq "port" } {
      if { $item ne "scan_out\[$chain\]" } {
        fail "chain $chain ends on $item"
      }
      break
    } else {
      fail "chain $chain breaks after $length flops"
      break
    }
  }
  # The synchronizer wrappers name their first stage stage_1.
  if { $last ne "" && ([dict exists $first_stages $last] || [string match {*.stage_1*} [$last getName]]) } {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  if { $last ne "" && ![dict exists $defined $last] } {
    fail "chain $chain ends on [$last getName], which is unknown after reset"
  }
  if { $domain_changes > 0 && [dict get $domains $last] ne "me_clk" } {
    fail "chain $chain does not end on its me_clk flops"
  }
  lappend lengths $length
}
if { [llength $lengths] == $chain_count } {
  set mean [expr { double([tcl::mathop::+ {*}$lengths]) / $chain_count }]
  puts "Scan chains: [join $lengths { }] flops, $lockups lockup latch(es)"
  foreach length $lengths {
    if { abs($length - $mean) > $chain_balance * $mean } {
      fail "a chain of $length flops is more than 5% from the mean of [format %.1f $mean]"
    }
  }
}
if { [dict size $chained] != [llength $flops] } {
  fail "[expr { [llength $flops] - [dict size $chained] }] scan flops are in no chain"
}
foreach inst $flops {
  if { [dict get $domains $inst] eq "me_clk" && ![dict exists $chained $inst] } {
    fail "me_clk flop [$inst getName] is in no chain"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 970 "[llength $failures] floorplan and scan checks failed."
}
puts "Floorplan and scan checks passed."
