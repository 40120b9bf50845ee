source [file join [file dirname [info script]] outline.tcl]

# SUPPLY PINS
# The TopMetal1 straps become pins between the pin floor and one row below
# the core's top edge, so that both outlines give the same pins. Below the
# floor the straps stay plain special wiring, and their ends near the core's
# edges, which follow the last rail that each strap meets, are left out.
set outline [txp::outline]
set row_height [dict get $outline row_height]
set notch_ceiling [txp::dbu [expr { [dict get $outline core_notch_y] - $row_height }]]
set ceiling [txp::dbu [expr { [dict get $outline core_y1] - $row_height }]]
set notch_x [txp::dbu [dict get $outline core_notch_x]]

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
  set extended 0
  set channel_straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox yMax] <= $floor } {
        continue
      }
      # A strap that the grid ends above the floor is carried down to it.
      if { [$sbox yMin] > $floor } {
        odb::dbSBox_create $swire $layer [$sbox xMin] $floor [$sbox xMax] [$sbox yMin] STRIPE
        incr extended
      }

      # The grid also lays short straps in a channel between an SRAM row
      # and the core's edge, such as the reduced outline's west passage.
      # Carried down to the floor above, each column of them joins into one
      # strap; without that the passage's rows dropped 3.65% at sign-off.
      # They end below the notch and stay wiring, so that the pins stay
      # those of the full straps.
      if { [$sbox yMax] < $notch_ceiling } {
        incr channel_straps
        continue
      }
      set top [expr { [$sbox xMax] <= $notch_x ? $ceiling : $notch_ceiling }]
      set top [expr { min([$sbox yMax], $top) }]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$sbox xMin] $floor [$sbox xMax] $top
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "Supply pins of $net_name on TopMetal1: $pins, straps carried down to the floor: $extended, channel straps left as wiring: $channel_straps"
}
