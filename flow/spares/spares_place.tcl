source [file join [file dirname [info script]] .. eco eco_place_common.tcl]

# DESIGN
# The outline's routed and filled layout
set spare_dir $::env(SPARE_DIR)
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set started [clock seconds]

set start_cells {}
set fillers 0
foreach inst [$block getInsts] {
  if { [eco::is_filler $inst] } {
    incr fillers
  } else {
    dict set start_cells $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 1101 "The start layout holds spare cells already: [$inst getName]"
  }
}
puts "Cells of the start layout: [dict size $start_cells] and $fillers fillers"

# GRID
# The points are the centres of an even grid over the base outline's die,
# so that the reduced outline, whose die keeps the base's frame less a strip
# in the south, gets the same points. Points outside the die (the notch) and
# below the reduced outline's cut are left out.
lassign $::env(SPARE_FRAME) frame_left frame_bottom frame_right frame_top
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr { ($frame_right - $frame_left) / double($columns) }]
set pitch_y [expr { ($frame_top - $frame_bottom) / double($rows) }]
set outline [$block getDieAreaPolygon]

proc inside { points x y } {
  set crossings 0
  set count [llength $points]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr { ($index + 1) % $count }]] x2 y2
    if { ($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1) } {
      incr crossings
    }
  }
  return [expr { $crossings % 2 }]
}

set points {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { round(($frame_left + ($column + 0.5) * $pitch_x) * $micron) }]
    set y [expr { round(($frame_bottom + ($row + 0.5) * $pitch_y) * $micron) }]
    if { [inside [$outline getPoints] $x $y] } {
      lappend points [list $x $y]
    }
  }
}
puts [format "Grid %d x %d, pitch %.2f x %.2f um: %d points in the die" $columns $rows $pitch_x $pitch_y [llength $points]]

# SPARES
# Each cluster's cells start at its point, and the legalizer moves them, largest
# first, into the nearest free sites, where fillers give way. Every other cell
# is locked through it.
proc role { master } {
  return [regsub {_\d+$} [regsub {^sg13g2_} $master ""] ""]
}

proc add_cell { master name x y } {
  global block db
  set size [$db findMaster $master]
  if { $size eq "NULL" } {
    utl::error FLW 1102 "The kit has no cell $master."
  }
  set inst [odb::dbInst_create $block $size $name]
  $inst setLocation [expr { $x - [$size getWidth] / 2 }] [expr { $y - [$size getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

set clusters {}
set spares {}
set index 0
foreach point $points {
  set cluster [format spare_%02d $index]
  set members {}
  foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] master count
    for { set copy 0 } { $copy < $count } { incr copy } {
      lappend members [add_cell $master ${cluster}_[role $master]_$copy {*}$point]
    }
  }
  dict set clusters $cluster [list $point $members]
  lappend spares {*}$members
  incr index
}
dict for {inst place} $start_cells {
  $inst setPlacementStatus LOCKED
}
eco::legalize $spares

# TIES
# The inputs of a cluster, in order of their place along the row, are split
# into groups of at most SPARE_TIE_LOADS, and each group gets a tie cell of
# its own at its centre and a net of its own.
set tie_nets {}
set ties {}
dict for {cluster entry} $clusters {
  lassign $entry point members
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs [list $iterm {*}[eco::centre $inst]]
      }
    }
  }
  set inputs [lsort -integer -index 1 [lsort -integer -index 2 $inputs]]
  set groups [expr { int(ceil([llength $inputs] / double($::env(SPARE_TIE_LOADS)))) }]
  set size [expr { int(ceil([llength $inputs] / double($groups))) }]
  for { set group 0 } { $group < $groups } { incr group } {
    set loads [lrange $inputs [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set tie [add_cell $::env(SPARE_TIE) ${cluster}_tie_$group [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
    set net [odb::dbNet_create $block ${cluster}_low_$group]
    foreach pin [$tie getITerms] {
      if { [$pin isOutputSignal] } {
        $pin connect $net
      }
    }
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
  }
}
eco::legalize $ties
dict for {inst place} $start_cells {
  $inst setPlacementStatus [lindex $place 2]
}
global_connect

# CHECKS
# Every cell of the start layout keeps its place, orientation and status, and
# every spare input is on a tie net of its own cluster.
set changed 0
dict for {inst place} $start_cells {
  if { [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place } {
    puts "Moved: [$inst getName] from $place"
    incr changed
  }
}
if { $changed > 0 } {
  utl::error FLW 1103 "$changed cells of the start layout moved."
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" \
           || ![string match [join [lrange [split [$inst getName] _] 0 1] _]_low_* [[$iterm getNet] getName]]) } {
      utl::error FLW 1104 "Input [[$iterm getMTerm] getName] of [$inst getName] is not tied in its cluster."
    }
  }
}

# Distance of each spare from its point
proc um { value } {
  global micron
  return [expr { $value / double($micron) }]
}

puts [format "%-8s %9s %9s %9s %9s %8s" cluster "point x" "point y" "mean x" "mean y" farthest]
set spread 0
dict for {cluster entry} $clusters {
  lassign $entry point members
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [eco::centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    set farthest [expr { max($farthest, [eco::distance [list $x $y] $point]) }]
  }
  set spread [expr { max($spread, $farthest) }]
  puts [format "%-8s %9.2f %9.2f %9.2f %9.2f %8.1f" $cluster [um [lindex $point 0]] [um [lindex $point 1]] \
    [um [expr { $sum_x / [llength $members] }]] [um [expr { $sum_y / [llength $members] }]] [um $farthest]]
}
puts [format "Spare clusters: %d, spares %d, tie cells %d, tie nets %d; farthest spare %.1f um from its point" \
  [dict size $clusters] [llength $spares] [llength $ties] [llength $tie_nets] [expr { $spread / double($micron) }]]
check_placement
puts "Placement took [expr { [clock seconds] - $started }] s"

write_db [file join $spare_dir 1_placed.odb]
