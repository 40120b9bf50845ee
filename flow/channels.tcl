# OPEN CHANNELS
# The macro placer soft-blocks a halo round every SRAM and the west ends of
# the channels, where the source streams come in and their first registers
# must sit. Both go: the rows are cut round the macros by their own halo.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Soft blockages of the macro placer removed: $removed"

# SLITS BETWEEN SRAMS
# Neighbours in a row stand a few microns apart. The global router counts the
# tracks in such a slit, but the detailed router cannot use them past the
# macros' pins and obstructions and sends those nets round the row, far too
# long for their drivers. Metal1 to Metal4 are closed over every slit, so
# crossings go through the crossing gap from the start.
set tech [ord::get_db_tech]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set slits 0
foreach left $macros {
  foreach right $macros {
    set gap [expr { [$right xMin] - [$left xMax] }]
    set y0 [expr { max([$left yMin], [$right yMin]) }]
    set y1 [expr { min([$left yMax], [$right yMax]) }]
    if { $gap <= 0 || $gap > [ord::microns_to_dbu 20.0] || $y1 <= $y0 } {
      continue
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$left xMax] $y0 [$right xMin] $y1
    }
    incr slits
  }
}
puts "Slits between SRAMs closed to routing: $slits"
