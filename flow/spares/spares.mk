ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build
OUTLINE ?= base
DIR = $(BUILD)/spares/$(OUTLINE)

.DEFAULT_GOAL := layout
.PHONY: place layout report checks picture

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include $(ROOT)/tools/flow_hooks.mk

# SETTINGS
# Each outline's own settings, as its flow had them
SDC ?= $(ROOT)/constraints/txp_flow.sdc
include $(ROOT)/flow/$(if $(filter south,$(OUTLINE)),south,config).mk
START = $(BUILD)/$(if $(filter south,$(OUTLINE)),south,flow)

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SPARE_DIR = $(DIR)
export SPARE_START_DB = $(START)/final.odb

# SPARE CLUSTERS
# One cluster of 24 spares at each point of an 8 x 5 grid over the base
# outline's die. Every input is tied low by a tie cell of its own cluster
# with at most 7 loads, one below the kit's fanout limit of 8.
BASE_DEF = $(BUILD)/flow/final.def
export SPARE_FRAME := $(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
  /^DIEAREA/ { left = right = $$3; bottom = top = $$4; \
  for (i = 3; i < NF; i += 4) { if ($$i < left) left = $$i; if ($$i > right) right = $$i; \
  if ($$(i + 1) < bottom) bottom = $$(i + 1); if ($$(i + 1) > top) top = $$(i + 1) } \
  print left / units, bottom / units, right / units, top / units; exit }' $(BASE_DEF) 2>/dev/null)
export SPARE_GRID = 8 5
export SPARE_CLUSTER = sg13g2_sdfrbpq_1:2 sg13g2_nand2_1:4 sg13g2_nor2_1:4 sg13g2_inv_1:4 sg13g2_a21oi_1:2 \
  sg13g2_o21ai_1:2 sg13g2_mux2_1:2 sg13g2_xor2_1:1 sg13g2_buf_4:1 sg13g2_dlygate4sd3_1:1 sg13g2_antennanp:1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_LOADS = 7
export SPARE_LAYERS = Metal2-Metal4

PLACE_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
ROUTE_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
session_log = > $(DIR)/$(1).log 2>&1 || { tail -20 $(DIR)/$(1).log; exit 1; }

place: $(DIR)/1_placed.odb
layout: $(DIR)/final.gds

# PLACEMENT AND TIES
$(DIR)/1_placed.odb: $(SPARE_START_DB) $(BASE_DEF) spares_place.tcl $(ROOT)/flow/eco/eco_place_common.tcl
	mkdir -p $(DIR)
	rm -f $@
	test -n "$(SPARE_FRAME)" || { echo "no die in $(BASE_DEF)"; exit 1; }
	$(PLACE_TOOL) spares_place.tcl $(call session_log,1_placed)
	grep -E '^(Cells|Grid|Legalized|Spare|Placement)' $(DIR)/1_placed.log

# TIMING BEFORE THE SPARES
$(DIR)/start_slacks.txt: $(SPARE_START_DB) spares_start.tcl $(ROOT)/flow/eco/eco_route_common.tcl $(ROOT)/flow/extraction.tcl \
  $(ROOT)/flow/route_layers.tcl $(ROOT)/flow/modes.tcl
	mkdir -p $(DIR)
	$(ROUTE_TOOL) spares_start.tcl $(call session_log,start_slacks)

# ROUTING AND FILL
$(DIR)/final.odb $(DIR)/final.def $(DIR)/final.v &: $(DIR)/1_placed.odb $(DIR)/start_slacks.txt spares_route.tcl \
  $(ROOT)/flow/eco/eco_route_common.tcl $(ROOT)/flow/eco/eco_place_common.tcl $(ROOT)/flow/extraction.tcl $(ROOT)/flow/route_layers.tcl \
  $(ROOT)/flow/modes.tcl
	rm -f $(DIR)/final.odb $(DIR)/final.def $(DIR)/final.v
	$(ROUTE_TOOL) spares_route.tcl $(call session_log,final)
	grep -E '^(TIME|TIMING|  (slow|fast|shift_slow|shift_fast) |Tie|Output|Endpoints|  (setup|hold) |Antenna|Fillers)' $(DIR)/final.log

# ROUTER CHECKS
# The router's DRC, antenna and wiring checks of the whole layout, output
# stubs included, as the metal-only ECO runs them on its result. The wiring
# check may count only the stubs' dead ends that the route stage wrote.
$(DIR)/stub_check/routed_check.txt: $(DIR)/final.def $(ROOT)/flow/metal/route_check.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	ln -s ../final.def $(@D)/routed.def
	METAL_DIR=$(@D) $(ROUTE_TOOL) $(ROOT)/flow/metal/route_check.tcl $(call session_log,stub_check)
	cat $@
	ends=$$(awk '$$1 == "dead_ends" { print $$2 }' $(DIR)/stubs.txt); \
	  awk -v ends=$${ends:-none} '$$1 == "layout_wiring" ? $$2 != ends : $$2 != 0 { faults++ } END { exit faults > 0 }' $@ \
	  || { mv $@ $(@D)/routed_check.failed; exit 1; }

# GDS
$(DIR)/final.gds: $(DIR)/final.def $(DIR)/stub_check/routed_check.txt $(ROOT)/flow/eco/eco_gds.py
	python3 $(ROOT)/flow/eco/eco_gds.py $(DIR) $(call session_log,final_gds)

# SPARE REPORT
REPORT_DEF ?= $(DIR)/final.def
REPORT_OUT ?= $(DIR)/spare_report.txt
report: $(REPORT_DEF)
	python3 spare_report.py $(REPORT_DEF) --start $(START)/final.def $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	  --cluster "$(SPARE_CLUSTER)" --tie $(SPARE_TIE) --tie-loads $(SPARE_TIE_LOADS) --layers $(SPARE_LAYERS) \
	  --out $(REPORT_OUT)

# CHECKS
# The chain report and shift through every chain, and the four-state reset
# run with its spare monitor, on the netlist with spares
checks: $(DIR)/final.v
	$(MAKE) -C $(ROOT) -f tools/sim.mk scan-check SCAN_NETLIST=$(DIR)/final.v SCAN_DIR=$(BUILD)/scan_check/spares_$(OUTLINE)
	$(MAKE) -C $(ROOT) -f tools/sim.mk reset-x RESET_X_NETLIST=$(DIR)/final.v RESET_X_DIR=$(BUILD)/reset_x/spares_$(OUTLINE)

# PICTURE
# Both outlines side by side, with the spares drawn by kind
PICTURE_PNG ?= $(BUILD)/spares/spares.png
picture: $(BUILD)/spares/base/final.def $(BUILD)/spares/south/final.def spare_picture.py
	rm -f $(PICTURE_PNG)
	SPARE_PICTURE_DEFS="$(BUILD)/spares/base/final.def $(BUILD)/spares/south/final.def" \
	  SPARE_PICTURE_TITLES="base outline,reduced outline" SPARE_PICTURE_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  SPARE_PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen timeout 600 klayout -zz -r spare_picture.py
	test -s $(PICTURE_PNG)
