export DESIGN_NAME = txp
export DESIGN_NICKNAME = txp
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# INPUTS
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(SDC)

# SRAM MACROS
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS_1P = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAMS_2P = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
sram_views = $(foreach m,$(SRAMS_1P),$(SRAM_PLATFORM)/$(1)/$(m)$(2)) $(foreach m,$(SRAMS_2P),$(SRAM_KIT)/$(1)/$(m)$(2))

export ADDITIONAL_LEFS = $(call sram_views,lef,.lef)
export ADDITIONAL_GDS = $(call sram_views,gds,.gds)
export LOAD_ADDITIONAL_FILES = 0

# CORNERS
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)_slow_1p08V_125C.lib $(call sram_views,lib,_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIBS)_fast_1p32V_m40C.lib $(call sram_views,lib,_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIBS)_typ_1p20V_25C.lib $(call sram_views,lib,_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core keeps release 1.0's size, 5,463 sites by 434 rows, since a top
# level places the block by its pins. Release 1.0 sized it for 46% over the L
# at 1.6:1 from 1,699,945 um2 of cells with scan flops and macros. Later
# netlists are reported against the 46% but do not move the outline.
export TXP_CORE_WIDTH = 2622.24
export TXP_CORE_HEIGHT = 1640.52
export TXP_UTILIZATION = 46
export TXP_NOTCH_WIDTH = 0.35
export TXP_NOTCH_HEIGHT = 0.40
export TXP_CORE_MARGIN = 10.08
export TXP_SOUTH_BAND = 0.07
export TXP_PIN_FLOOR = 0.08
export TXP_CHANNEL = 120
export TXP_GAP = 100
export TXP_EAST_STRIP = 70
export TXP_MACRO_SPACING = 5
export TXP_MACRO_HALO = 10
export TXP_ROW_3_CEILING = 850
export TXP_WEST_PASSAGE = 0

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(TXP_MACRO_HALO) $(TXP_MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# SCAN
export TXP_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# Extracted wires load the drivers more than the estimates, so slew and
# capacitance are repaired with a fifth in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# CLOCK TREE AND REPAIR
# The tree is built by the flow's step between the hooks; repair follows in
# the second hook, once the port budgets count from the mean arrival.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TXP_FUNC_SDC = $(abspath $(FLOW_DIR)/../constraints/txp_func.sdc)
export TXP_SHIFT_SDC = $(abspath $(FLOW_DIR)/../constraints/txp_shift.sdc)
# The estimates before routing read the long nets across SRAM rows better
# than their routes turn out, so the repairs after the tree and on the global
# routes keep 0.4 ns of setup in hand; with none, the base's read of the
# delay line into the slot registers left the repair on the routed wires
# with more than it could mend. Far SRAM clock copies get their pin-side
# buffer before the tree's repair (flow/sram_clock_pins.tcl).
export SETUP_SLACK_MARGIN = 0.4
export TXP_SRAM_CLOCK_PINS_EARLY = 1
export HOLD_SLACK_MARGIN = 0.1
# Setup margin of the repairs on the routed wires, which are timed as
# sign-off times them
export TXP_ROUTED_SETUP_MARGIN = 0.05
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export TXP_ROUTE_ADJUSTMENTS = 0.65 0.5 0.15 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_routed.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_repair.tcl

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
