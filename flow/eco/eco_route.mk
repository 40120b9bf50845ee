ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build
OUTLINE ?= base
DIR = $(BUILD)/eco/$(OUTLINE)

.DEFAULT_GOAL := layout
.PHONY: place layout checks

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include $(ROOT)/tools/flow_hooks.mk

# SETTINGS
# Each outline's own settings, as its flow had them: the reduced outline
# keeps the logic of its cells through every repair.
SDC ?= $(ROOT)/constraints/txp_flow.sdc
include $(ROOT)/flow/$(if $(filter south,$(OUTLINE)),south,config).mk
START = $(BUILD)/$(if $(filter south,$(OUTLINE)),south,flow)

# The platform's cells that the flow never places, so that the ECO's repairs
# keep to the same set
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ECO_DIR = $(DIR)
export ECO_START_DB = $(START)/final.odb
export ECO_START_DEF = $(START)/final.def
export ECO_START_NETLIST = $(START)/final.v

PLACE_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
ROUTE_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 8
session_log = > $(DIR)/$(1).log 2>&1 || { tail -20 $(DIR)/$(1).log; exit 1; }

place: $(DIR)/2_placed.odb
layout: $(DIR)/final.gds

# PLACEMENT, SCAN AND CLOCK LEAVES
$(DIR)/2_placed.odb: $(DIR)/1_patched.odb eco_place.tcl eco_place_common.tcl $(ROOT)/flow/scan.tcl
	rm -f $@
	$(PLACE_TOOL) eco_place.tcl $(call session_log,2_placed)
	grep -E '^(Cells|New|Fanout|Legalized|Scan|eco_clock)' $(DIR)/2_placed.log

# TIMING OF RELEASE 1.1
$(DIR)/start_slacks.txt: $(ECO_START_DB) eco_route_start.tcl eco_route_common.tcl $(ROOT)/flow/route_layers.tcl \
  $(ROOT)/flow/modes.tcl
	mkdir -p $(DIR)
	$(ROUTE_TOOL) eco_route_start.tcl $(call session_log,start_slacks)

# ROUTING, REPAIR, ANTENNAS AND FILL
$(DIR)/final.odb $(DIR)/final.def $(DIR)/final.v &: $(DIR)/2_placed.odb $(DIR)/start_slacks.txt $(ECO_START_DEF) \
  $(ECO_START_NETLIST) eco_route.tcl eco_route_common.tcl eco_place_common.tcl eco_changes.py \
  $(ROOT)/flow/route_layers.tcl $(ROOT)/flow/modes.tcl
	rm -f $(DIR)/final.odb $(DIR)/final.def $(DIR)/final.v
	$(ROUTE_TOOL) eco_route.tcl $(call session_log,final)
	grep -E '^(TIME|TIMING|  (slow|fast|shift_slow|shift_fast) |Endpoints|  (setup|hold) |Against)' $(DIR)/final.log

# GDS
$(DIR)/final.gds: $(DIR)/final.def eco_gds.py
	python3 eco_gds.py $(DIR) $(call session_log,final_gds)

# CHECKS
# The chain report and shift through every chain, and the four-state reset
# run, on the ECO's netlist
checks: $(DIR)/final.v
	$(MAKE) -C $(ROOT) -f tools/sim.mk scan-check SCAN_NETLIST=$(DIR)/final.v SCAN_DIR=$(BUILD)/scan_check/eco_$(OUTLINE)
	$(MAKE) -C $(ROOT) -f tools/sim.mk reset-x RESET_X_NETLIST=$(DIR)/final.v RESET_X_DIR=$(BUILD)/reset_x/eco_$(OUTLINE)
