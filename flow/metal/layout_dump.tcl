read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set scale [expr { double([$block getDbUnitsPerMicron]) }]

# CELLS, PINS AND PORTS
# One line per cell, signal pin and port, for the binding step to read
set file [open $::env(METAL_DUMP) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]
  puts $file [format "inst %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $file "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [[$iterm getMTerm] getIoType]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    puts $file "port [$bterm getName] [$net getName] [$bterm getIoType]"
  }
}
close $file
