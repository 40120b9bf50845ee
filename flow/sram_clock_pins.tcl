# A clock copy that stands far from its SRAM drives a long wire to the pin,
# which in the reduced outline detoured round an SRAM row to 0.88 ns of slew.
# Such a copy gets a second strong buffer at the pin.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver_box [$driver getBBox]
    if { abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y) <= 600 * $micron } {
      continue
    }
    set name "[$driver getName]_pin"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $pin_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    set box [$inst getBBox]
    set below [expr { abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) }]
    set y [expr { $below ? [$box yMin] - 15 * $micron : [$box yMax] + 15 * $micron }]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts "$name buffers [$inst getName]/$pin_name at its pin"
  }
}
