source [file join [file dirname [info script]] outline.tcl]

# SUPPLY PINS
# Only the TopMetal1 straps above the pin floor become pins, so that the pins
# keep their shapes when the south strip is cut away. Below it the straps stay
# plain special wiring.
set outline [txp::outline]

# The floor is rounded up to the manufacturing grid, because a pin edge at
# exactly 8% of the height lies off the 5 nm grid and breaks the kit's rules.
set grid [[ord::get_db_tech] getManufacturingGrid]
set floor [expr { ([txp::dbu [dict get $outline pin_floor]] + $grid - 1) / $grid * $grid }]
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach {net_name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox yMax] <= $floor } {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$sbox xMin] [expr { max([$sbox yMin], $floor) }] \
        [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "Supply pins of $net_name on TopMetal1: $pins"
}
