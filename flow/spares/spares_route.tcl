source [file join [file dirname [info script]] .. eco eco_route_common.tcl]

# DESIGN
set spare_dir $::env(SPARE_DIR)
set started [clock seconds]
eco::load_design [file join $spare_dir 1_placed.odb]
set block [ord::get_db_block]

proc elapsed { step } {
  global started
  puts [format "TIME %-28s %4d s" $step [expr { [clock seconds] - $started }]]
}

# TIE NETS AND OUTPUT JOINS
# Only the new nets are routed, on Metal2 to Metal4, so that a later fix can
# cut a spare's pin from its net without touching Metal1's wiring, Via4 or
# Metal5. The outputs of each cluster are joined in pairs by nets that live
# only for this route: the router gives every output a legal Via1 and Metal2
# path, from which its stub is cut below. Each new net is touched inside an
# incremental session of the global router, which routes it at the
# session's end. Every other wire stays, though the detailed router may
# shift a neighbour to make way.
set tie_nets [lmap net [$block getNets] { expr { [string match spare_*_low_* [$net getName]] ? $net : [continue] } }]
if { [llength $tie_nets] == 0 } {
  utl::error FLW 1111 "The placed database holds no tie net of a spare."
}

set outputs {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [$iterm getNet] ne "NULL" } {
        utl::error FLW 1114 "Spare output [$inst getName]/[[$iterm getMTerm] getName] is connected already."
      }
      set cluster [join [lrange [split [$inst getName] _] 0 1] _]
      dict lappend outputs $cluster [list $iterm {*}[eco::centre $inst]]
    }
  }
}

# Pairs of nearest outputs, an odd one out joining the last pair
set join_nets {}
dict for {cluster members} $outputs {
  set left [lsort -integer -index 1 $members]
  set groups {}
  while { [llength $left] > 1 } {
    lassign [lindex $left 0] first x y
    set best 1
    set best_distance -1
    for { set index 1 } { $index < [llength $left] } { incr index } {
      lassign [lindex $left $index] other other_x other_y
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    lappend groups [list $first [lindex $left $best 0]]
    set left [lreplace [lreplace $left $best $best] 0 0]
  }
  if { [llength $left] == 1 } {
    lset groups end [list {*}[lindex $groups end] [lindex $left 0 0]]
  }
  set index 0
  foreach group $groups {
    set net [odb::dbNet_create $block ${cluster}_join_$index]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend join_nets $net
    incr index
  }
}

set_net_routing -layers $::env(SPARE_LAYERS) [get_nets {spare_*_low_* spare_*_join_*}]
global_route -start_incremental
foreach net [concat $tie_nets $join_nets] {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "Tie nets routed: [llength $tie_nets], output joins: [llength $join_nets]"
elapsed "global route"

detailed_route -output_drc [file join $spare_dir final.drc.rpt] -verbose 1
elapsed "detailed route"

# OUTPUT STUBS
# Each output keeps the Via1 that the router put on its pin and gets a Metal2
# wire of 0.49 um from it, which with the via's pad meets the Metal2 minimum
# area of 0.144 um2. The wire goes first where the router's Metal2 left the
# via, else along the other directions or across the via, and is taken only
# where it keeps 0.21 um (0.24 um from wide metal) from every other net's
# Metal2, the other stubs included, and where it can, only where other nets'
# Metal3 leaves part of it free. The rest of the join goes, and the output takes a net of
# its own named after its cell, so that a later connection lands on that
# Metal2 and draws no new Via1.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set landing [expr { round(0.49 * $micron) }]
set span [expr { round(0.54 * $micron) }]
set spacing [expr { round(0.21 * $micron) }]
set wide_spacing [expr { round(0.24 * $micron) }]
set wide [expr { round(0.39 * $micron) }]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set half_width [expr { [$metal2 getWidth] / 2 }]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set bucket [expr { 10 * $micron }]

proc via_boxes { via x y layer } {
  set boxes {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if { $box_layer ne "NULL" && $box_layer ne "" && [$box_layer getName] eq $layer } {
      lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                       [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

proc shape_via { shape } {
  set via [$shape getTechVia]
  if { $via eq "NULL" || $via eq "" } {
    set via [$shape getVia]
  }
  return $via
}

# Metal2 of every other net in the buckets around the clusters
set near {}
dict for {cluster members} $outputs {
  foreach member $members {
    lassign $member iterm x y
    for { set i -1 } { $i <= 1 } { incr i } {
      for { set j -1 } { $j <= 1 } { incr j } {
        dict set near [expr { $x / $bucket + $i }],[expr { $y / $bucket + $j }] 1
      }
    }
  }
}
set metal2_boxes {}
set metal3_boxes {}
proc add_box { owner box { layer metal2_boxes } } {
  global near bucket
  upvar #0 $layer boxes
  lassign $box x1 y1 x2 y2
  for { set i [expr { $x1 / $bucket }] } { $i <= $x2 / $bucket } { incr i } {
    for { set j [expr { $y1 / $bucket }] } { $j <= $y2 / $bucket } { incr j } {
      if { [dict exists $near $i,$j] } {
        dict lappend boxes $i,$j [list $owner {*}$box]
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [string match spare_*_join_* $name] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" || $via eq "" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [via_boxes $via $x $y Metal2] {
          add_box $name $box
        }
      } elseif { [[$sbox getTechLayer] getName] eq "Metal2" } {
        add_box $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      foreach box [via_boxes [shape_via $shape] {*}[$shape getViaXY] Metal2] {
        add_box $name $box
      }
    } elseif { [[$shape getTechLayer] getName] eq "Metal2" } {
      add_box $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } elseif { [[$shape getTechLayer] getName] eq "Metal3" } {
      add_box $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] metal3_boxes
    }
  }
}
elapsed "metal2 index"

# A landing is shut in where other nets' Metal3 wires lie over the whole of
# it, since a later route can then reach it only along Metal2.
proc shut_in { box } {
  global metal3_boxes bucket
  lassign $box x1 y1 x2 y2
  set upright [expr { $y2 - $y1 > $x2 - $x1 }]
  set spans {}
  for { set i [expr { $x1 / $bucket }] } { $i <= $x2 / $bucket } { incr i } {
    for { set j [expr { $y1 / $bucket }] } { $j <= $y2 / $bucket } { incr j } {
      if { ![dict exists $metal3_boxes $i,$j] } {
        continue
      }
      foreach other [dict get $metal3_boxes $i,$j] {
        lassign $other name ox1 oy1 ox2 oy2
        if { $ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1 } {
          lappend spans [expr { $upright ? [list [expr { max($oy1, $y1) }] [expr { min($oy2, $y2) }]] \
                                  : [list [expr { max($ox1, $x1) }] [expr { min($ox2, $x2) }]] }]
        }
      }
    }
  }
  set reach [expr { $upright ? $y1 : $x1 }]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { $low > $reach } {
      break
    }
    set reach [expr { max($reach, $high) }]
  }
  return [expr { $reach >= ($upright ? $y2 : $x2) }]
}

proc clear { owner boxes } {
  global metal2_boxes bucket spacing wide_spacing wide
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for { set i [expr { ($x1 - $wide_spacing) / $bucket }] } { $i <= ($x2 + $wide_spacing) / $bucket } { incr i } {
      for { set j [expr { ($y1 - $wide_spacing) / $bucket }] } { $j <= ($y2 + $wide_spacing) / $bucket } { incr j } {
        if { ![dict exists $metal2_boxes $i,$j] } {
          continue
        }
        foreach other [dict get $metal2_boxes $i,$j] {
          lassign $other name ox1 oy1 ox2 oy2
          if { $name eq $owner } {
            continue
          }
          set gap_x [expr { max($ox1 - $x2, $x1 - $ox2, 0) }]
          set gap_y [expr { max($oy1 - $y2, $y1 - $oy2, 0) }]
          set need [expr { min($ox2 - $ox1, $oy2 - $oy1) >= $wide ? $wide_spacing : $spacing }]
          if { $gap_x * $gap_x + $gap_y * $gap_y < $need * $need } {
            return 0
          }
        }
      }
    }
  }
  return 1
}

set stubs 0
set dead_ends 0
set turned 0
set shut 0
set directions {{0 1} {0 -1} {1 0} {-1 0}}
foreach net $join_nets {
  set vias {}
  set router_metal2 {}
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [shape_via $shape]
      if { [[$via getBottomLayer] getName] eq "Metal1" } {
        lappend vias [list {*}[$shape getViaXY] $via]
      }
    } elseif { [[$shape getTechLayer] getName] eq "Metal2" } {
      lappend router_metal2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  set plans {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set found {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if { [$layer getName] ne "Metal1" } {
        continue
      }
      foreach via $vias {
        lassign $via x y
        if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
          set found $via
        }
      }
    }
    if { $found eq "" } {
      utl::error FLW 1115 "The router left no Via1 on the pin of $name."
    }
    lassign $found x y via

    # Farthest reach of the router's Metal2 (wires and patches) from the via
    set best {}
    set reach 0
    foreach direction $directions {
      lassign $direction dx dy
      foreach box $router_metal2 {
        lassign $box x1 y1 x2 y2
        if { $dx == 0 && $x1 <= $x && $x <= $x2 && ($dy > 0 ? $y2 > $y && $y1 <= $y + 145 : $y1 < $y && $y2 >= $y - 145) } {
          set far [expr { $dy > 0 ? $y2 - $y : $y - $y1 }]
        } elseif { $dy == 0 && $y1 <= $y && $y <= $y2 && ($dx > 0 ? $x2 > $x && $x1 <= $x : $x1 < $x && $x2 >= $x) } {
          set far [expr { $dx > 0 ? $x2 - $x : $x - $x1 }]
        } else {
          continue
        }
        if { $far > $reach } {
          set reach $far
          set best $direction
        }
      }
    }

    # First landing that stays clear: from the via the way the router left
    # it, then each way from the via, then 0.54 um spans across the via
    set candidates {}
    foreach direction [concat [list $best] $directions] {
      if { $direction ne "" } {
        lappend candidates [list {*}$direction 0 $landing]
      }
    }
    foreach direction {{0 1} {1 0}} {
      foreach low {270 135 405} {
        lappend candidates [list {*}$direction -$low [expr { $span - $low }]]
      }
    }
    set chosen {}
    foreach pass {open any} {
      foreach candidate $candidates {
        lassign $candidate dx dy low high
        set x1 [expr { $x + $dx * $low }]
        set y1 [expr { $y + $dy * $low }]
        set x2 [expr { $x + $dx * $high }]
        set y2 [expr { $y + $dy * $high }]
        set wire_box [list [expr { min($x1, $x2) - $half_width }] [expr { min($y1, $y2) - $half_width }] \
                        [expr { max($x1, $x2) + $half_width }] [expr { max($y1, $y2) + $half_width }]]
        set boxes [concat [via_boxes $via $x $y Metal2] [list $wire_box]]
        if { [clear ${name}_out $boxes] && ($pass eq "any" || ![shut_in $wire_box]) } {
          set chosen [list $x1 $y1 $x2 $y2]
          break
        }
      }
      if { $chosen ne "" } {
        break
      }
    }
    if { $chosen eq "" } {
      utl::error FLW 1116 "No Metal2 landing clears the other nets' Metal2 at the Via1 of $name."
    }
    if { $candidate ne [list {*}$best 0 $landing] } {
      incr turned
    }
    if { $pass eq "any" } {
      incr shut
    }
    foreach box $boxes {
      add_box ${name}_out $box
    }
    lappend plans [list $iterm $x $y $via {*}$chosen]
  }

  odb::dbWire_destroy [$net getWire]
  foreach plan $plans {
    lassign $plan iterm x y via x1 y1 x2 y2
    $iterm disconnect
    set stub [odb::dbNet_create $block [[$iterm getInst] getName]_out]
    $stub setSigType SIGNAL
    $iterm connect $stub
    set wire [odb::dbWire_create $stub]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $metal2 ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder newPath $metal1 ROUTED
    $encoder addPoint $x $y
    if { [string match *dbTechVia* $via] } {
      $encoder addTechVia $via
    } else {
      $encoder addVia $via
    }
    $encoder end
    incr stubs
    incr dead_ends [expr { 1 + ($x1 != $x || $y1 != $y) + ($x2 != $x || $y2 != $y) }]
  }
  odb::dbNet_destroy $net
}
puts "Output stubs: $stubs, $turned of them turned away from the router's Metal2,\
 $shut under other nets' Metal3 along their whole length"

# The wiring check counts a dead end at each stub's Via1 and at each end of
# its Metal2 wire away from the via.
set file [open [file join $spare_dir stubs.txt] w]
puts $file "stubs $stubs"
puts $file "dead_ends $dead_ends"
close $file
elapsed "output stubs"

# ANTENNAS
# Nothing repairs them here: a tie net joins one output and a few gates of
# its own cluster, so a violation is a fault of the stage.
set antennas [check_antennas -report_file [file join $spare_dir antennas.rpt]]
puts "Antenna violations: $antennas"
if { $antennas > 0 } {
  utl::error FLW 1112 "The routed layout has $antennas antenna violations."
}

# FILL
# The gaps that the spares left in the rows take fillers again.
set fillers_before [llength [lmap inst [$block getInsts] { expr { [eco::is_filler $inst] ? $inst : [continue] } }]]
filler_placement -prefix REFILL_ $::env(FILL_CELLS)
set fillers_after [llength [lmap inst [$block getInsts] { expr { [eco::is_filler $inst] ? $inst : [continue] } }]]
puts "Fillers added in the gaps: [expr { $fillers_after - $fillers_before }]"
global_connect
check_placement

# TIMING AGAINST THE START
# An endpoint fails where its slack lies below both its start slack
# and the ECO's repair margin (setup 0.5 ns, hold 0.05 ns), by more than 5 ps.
eco::extract [file join $spare_dir final.spef]
eco::report_timing "with spares"
set start_slacks {}
set file [open [file join $spare_dir start_slacks.txt]]
foreach line [split [read $file] "\n"] {
  if { $line ne "" } {
    dict set start_slacks [lrange $line 0 2] [lindex $line 3]
  }
}
close $file
set below {}
set worse {}
dict for {key slack} [eco::endpoint_slacks] {
  lassign $key check scene endpoint
  set margin [expr { $check eq "max" ? 0.5 : 0.05 }]
  set start [expr { [dict exists $start_slacks $key] ? [dict get $start_slacks $key] : ($check eq "max" ? 1.0 : 0.3) }]
  if { $slack < $start - 0.005 } {
    lappend worse [list [expr { $slack - $start }] $slack $start $check $scene $endpoint]
  }
  if { $slack < min($start, $margin) - 0.005 } {
    lappend below [list $slack $start $check $scene $endpoint]
  }
}
puts "Endpoints more than 5 ps below their start slack: [llength $worse]"
foreach entry [lrange [lsort -real -index 0 $worse] 0 9] {
  lassign $entry loss slack start check scene endpoint
  puts [format "  %-4s %-10s %+.3f (start %+.3f) %s" [expr { $check eq "max" ? "setup" : "hold" }] $scene $slack $start $endpoint]
}
puts "Endpoints below their start slack and the margin: [llength $below]"
foreach entry [lrange [lsort -real -index 0 $below] 0 19] {
  lassign $entry slack start check scene endpoint
  puts [format "  %-4s %-10s %+.3f (start %+.3f) %s" [expr { $check eq "max" ? "setup" : "hold" }] $scene $slack $start $endpoint]
}
if { [llength $below] > 0 } {
  utl::error FLW 1113 "[llength $below] endpoints fell below their start slack and the margin."
}
elapsed "timing"

# VIEWS
# The database keeps the routing obstructions; the DEF, as the flow's final
# DEF, leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_db [file join $spare_dir final.odb]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file join $spare_dir final.def]
write_verilog -remove_cells $physical_only [file join $spare_dir final.v]
elapsed "views"
