source [file join [file dirname [info script]] outline.tcl]

# ROW ORIENTATION
# Rows alternate upward from the base's lowest row, which is upright, in the
# die frame that both outlines share. The reduced outline cuts an odd number
# of rows, so its rows are laid again with the orientation that the base has
# at the same height. Each supply rail, and so each strap end above it, then
# lies where the base has it.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest [txp::dbu [txp::snap [txp::env_number TXP_CORE_MARGIN] [txp::um $row_height] up]]
set flipped 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set steps [expr { ($y - $lowest) / $row_height }]
  if { $steps * $row_height != $y - $lowest } {
    utl::error FLW 950 "Row [$row getName] is off the base's row grid."
  }
  set orient [expr { $steps % 2 == 0 ? "R0" : "MX" }]
  if { [$row getOrient] eq $orient } {
    continue
  }
  lassign [$row getOrigin] x
  set name [$row getName]
  set site [$row getSite]
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  incr flipped
}
puts "Rows laid again with the base's orientation: $flipped"

# Rows are cut back by the halo round every SRAM, which keeps cells off the
# pin edge that the macro's own wiring needs.
set halo $::env(TXP_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
