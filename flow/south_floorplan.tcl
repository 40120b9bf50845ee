source [file join [file dirname [info script]] outline.tcl]

# BASE OUTLINE
# The reduced outline starts from the base layout's die, read from its placed
# DEF. The netlist is the base's scan-stitched one, so no flop is swapped here.
set base_def $::env(TXP_BASE_DEF)
if { ![file readable $base_def] } {
  utl::error FLW 940 "The base layout $base_def is missing."
}
set units 0
set points {}
set row_y0 {}
set stream [open $base_def]
while { [gets $stream line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } {
    continue
  }
  if { [string match "DIEAREA *" $line] } {
    foreach {all x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
      lappend points [list $x $y]
    }
    continue
  }
  if { [regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) } $line -> x y] } {
    if { $row_y0 eq "" || $y < $row_y0 } {
      set row_y0 $y
    }
  }
  if { [string match "COMPONENTS *" $line] } {
    break
  }
}
close $stream
if { $units == 0 || [llength $points] != 6 || $row_y0 eq "" } {
  utl::error FLW 941 "No L-shaped DIEAREA and rows in $base_def."
}

set points [lmap point $points { lmap value $point { expr { $value / double($units) } } }]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set die_x0 [tcl::mathfunc::min {*}$xs]
set die_y0 [tcl::mathfunc::min {*}$ys]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
foreach point $points {
  lassign $point x y
  if { $x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1 } {
    set notch_x $x
    set notch_y $y
  }
}

# MARGINS AND ROWS
# The core margins are the base's, on the cells' grid.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [txp::um [$site getWidth]]
set row_height [txp::um [$site getHeight]]
set margin [txp::env_number TXP_CORE_MARGIN]
set margin_x [txp::snap $margin $site_width up]
set margin_y [txp::snap $margin $row_height up]
if { abs($row_y0 / double($units) - $die_y0 - $margin_y) > 1e-6 } {
  utl::error FLW 942 "The base's lowest row does not lie $margin_y um above its die."
}

# SOUTH CUT
# The south edge moves north by the band's share of the base height, in
# whole rows, so rows, tracks and the grid keep their places.
set base_height [expr { $die_y1 - $die_y0 }]
if { abs($base_height - [txp::env_number TXP_BASE_DIE_HEIGHT]) > 1e-6 } {
  utl::error FLW 943 "TXP_BASE_DIE_HEIGHT does not match $base_def."
}
set cut [txp::snap [expr { [txp::env_number TXP_SOUTH_BAND] * $base_height }] $row_height up]
set south [expr { $die_y0 + $cut }]

set ::env(DIE_AREA) [lmap value [list $die_x0 $south $die_x1 $south $die_x1 $notch_y \
  $notch_x $notch_y $notch_x $die_y1 $die_x0 $die_y1] { format %.3f $value }]
set ::env(CORE_AREA) [lmap value [list \
  [expr { $die_x0 + $margin_x }] [expr { $south + $margin_y }] \
  [expr { $die_x1 - $margin_x }] [expr { $south + $margin_y }] \
  [expr { $die_x1 - $margin_x }] [expr { $notch_y - $margin_y }] \
  [expr { $notch_x - $margin_x }] [expr { $notch_y - $margin_y }] \
  [expr { $notch_x - $margin_x }] [expr { $die_y1 - $margin_y }] \
  [expr { $die_x0 + $margin_x }] [expr { $die_y1 - $margin_y }]] { format %.3f $value }]

set height [expr { $die_y1 - $south }]
puts [format "Reduced die %.2f x %.2f um from y = %.2f, cut %.2f um (%d rows)" \
  [expr { $die_x1 - $die_x0 }] $height $south $cut [expr { round($cut / $row_height) }]]
puts [format "Aspect %.3f, notch %.2f x %.2f um, %.1f%% of the height" \
  [expr { ($die_x1 - $die_x0) / $height }] [expr { $die_x1 - $notch_x }] [expr { $die_y1 - $notch_y }] \
  [expr { 100.0 * ($die_y1 - $notch_y) / $height }]]
