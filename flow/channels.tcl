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
