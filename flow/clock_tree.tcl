source [file join [file dirname [info script]] reset_tree.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, balanced apart
# from the registers that capture their data. Their clock pins leave the net
# here and join the register tree after it is built.
set ::txp_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL" } {
      lappend ::txp_sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held back from the tree: [llength $::txp_sram_clocks]"

detailed_placement
