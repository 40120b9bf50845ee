source [file join [file dirname [info script]] outline.tcl]

# AREAS
# Cells are counted as synthesized and again after the scan swap, which runs
# here ahead of the outline.
proc txp::areas { } {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  return [list $cell_area $macro_area]
}
set synthesized_area [lindex [txp::areas] 0]
source [file join [file dirname [info script]] scan_swap.tcl]
lassign [txp::areas] cell_area macro_area

# SITE GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [txp::um [$site getWidth]]
set row_height [txp::um [$site getHeight]]

# CORE OF THE L
# The core keeps release 1.0's size whatever the netlist's area, because a
# top level places the block by its pins, and the rows, SRAMs and pins are
# all measured from the outline. The utilization over the L is only reported.
set width [txp::env_number TXP_CORE_WIDTH]
set height [txp::env_number TXP_CORE_HEIGHT]
if { abs($width - [txp::snap $width $site_width]) > 1e-6
     || abs($height - [txp::snap $height $row_height]) > 1e-6 } {
  utl::error FLW 904 "The core of $width x $height um is not whole sites of $site_width um\
    and rows of $row_height um."
}
set notch_width [txp::env_number TXP_NOTCH_WIDTH]
set notch_height [txp::env_number TXP_NOTCH_HEIGHT]

# DIE AND CORE POLYGONS
# The die is a rectilinear L, which the tools take: they keep cells out of
# the notch and obstruct it on every layer themselves, so no blockage of our
# own is needed. The core is inset by whole sites and rows, so that rows,
# tracks and the notch all land on the cells' grid.
set margin [txp::env_number TXP_CORE_MARGIN]
set margin_x [txp::snap $margin $site_width up]
set margin_y [txp::snap $margin $row_height up]

set core_width [txp::snap $width $site_width]
set core_height [txp::snap $height $row_height]
set core_x1 [expr { $margin_x + $core_width }]
set core_y1 [expr { $margin_y + $core_height }]
set die_width [expr { $core_x1 + $margin_x }]
set die_height [expr { $core_y1 + $margin_y }]
set notch_x [expr { $margin_x + [txp::snap [expr { (1.0 - $notch_width) * $die_width - 2 * $margin_x }] $site_width] }]
set notch_y [expr { $margin_y + [txp::snap [expr { (1.0 - $notch_height) * $die_height - 2 * $margin_y }] $row_height] }]
set die_notch_x [expr { $notch_x + $margin_x }]
set die_notch_y [expr { $notch_y + $margin_y }]

set ::env(DIE_AREA) [lmap value [list 0 0 $die_width 0 $die_width $die_notch_y \
  $die_notch_x $die_notch_y $die_notch_x $die_height 0 $die_height] { format %.3f $value }]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y $core_x1 $margin_y $core_x1 $notch_y \
  $notch_x $notch_y $notch_x $core_y1 $margin_x $core_y1] { format %.3f $value }]

set core_l_area [expr { $core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y) }]
puts [format "Cells %.0f um2 synthesized, %.0f um2 with scan flops, macros %.0f um2" \
  $synthesized_area $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, notch from %.2f, %.2f in the core, L %.0f um2" \
  $core_width $core_height [expr { $notch_x - $margin_x }] [expr { $notch_y - $margin_y }] $core_l_area]
puts [format "Utilization over the L %.1f%% (target %s%%)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_l_area }] $::env(TXP_UTILIZATION)]
