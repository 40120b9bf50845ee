# REDUCED OUTLINE
# The late change: the base's scan-stitched netlist, in the base outline less
# a strip along the south edge. The die keeps the base's frame. SRAM rows and
# pins are placed by the base's scripts, which measure the rows from the
# base's south edge, so only the south pins move, with the edge.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export TXP_BASE_DEF = $(abspath $(FLOW_DIR)/../build/flow/placed.def)
export TXP_BASE_DIE_HEIGHT := $(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
  /^DIEAREA/ { low = $$4; high = $$4; for (i = 8; i < NF; i += 4) { \
  if ($$i < low) low = $$i; if ($$i > high) high = $$i } print (high - low) / units; exit }' \
  $(TXP_BASE_DEF) 2>/dev/null)

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/south_floorplan.tcl

# The reduced outline is laid out beside the base, which takes 8 of the
# machine's 15 cores.
export NUM_CORES = 7

# The chains are stitched already.
export POST_GLOBAL_PLACE_TCL =

# The reduced outline's own targets.
MEASURE_TARGETS = --aspect 1.73 --notch-width 0.35 --notch-height 0.43 --utilization 55

# Sign-off holds the reduced outline's logic to the base's.
export TXP_KEEP_LOGIC = 1

# The first reduced layout met setup in the flow and missed it by 10 ps once
# extracted at sign-off, so repair after the tree keeps 50 ps in hand.
export SETUP_SLACK_MARGIN = 0.05

# Far SRAM clock copies get their pin-side buffer on the routed wires, as in
# the layouts of release 1.3; the reduced layout of the repaired RTL closed
# so (R34).
export TXP_SRAM_CLOCK_PINS_EARLY = 0

# The channel between the rows of gather SRAMs is narrower than the base's
# share of the logic needs: at the stock adjustments the global router found
# up to 202% of the free tracks used there. The detailed router takes under a
# minute here, so the global router may plan on more of Metal2 and Metal3.
export TXP_ROUTE_ADJUSTMENTS = 0.5 0.25 0.15 0.1

# The reduced outline's wires between the window's channel and the logic
# north of row 3 cross the row past its west end, beside the west pins of
# the source streams, where the core margin alone left 10 um: the detailed
# router ended with up to 92 shorts and spacing faults there. Rows 2 and 3
# start 40 um further east.
export TXP_WEST_PASSAGE = 40
