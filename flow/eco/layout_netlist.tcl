read_db $::env(ECO_DESIGN)

# Cells without a signal output (fill, decap, antenna diodes) carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
        incr outputs
      }
    }
    if { $outputs == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
