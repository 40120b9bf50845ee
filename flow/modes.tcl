# TIMING MODES
# The functional constraints take over the flow's two corners as mode func,
# and the shift mode gets corners of its own, so that each repair sees setup
# and hold of both modes. Port budgets count from the mean arrival of the
# built tree. The flow no longer holds SDC_FILE here, so the constraints come
# by names of their own.
set ::clock_tree_built 1
read_sdc -mode func $::env(TXP_FUNC_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(TXP_SHIFT_SDC)
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# SRAM INPUT HOLD
# Sign-off extracts the fast corner with least RC, which left the SRAM
# address pins short of hold by 16 ps after a repair with 0.1 ns in hand, so
# their clock pins carry 0.1 ns more hold uncertainty in the flow alone.
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */B_CLK}]
}
set_mode func

# FROZEN LOGIC
# The reduced outline keeps the base's logic, so its repairs size, buffer,
# clone and swap pins, and rebuild no cone of logic.
if { [info exists ::env(TXP_KEEP_LOGIC)] && $::env(TXP_KEEP_LOGIC) } {
  set_opt_config -keep_logic 1
}
