ROOT := $(abspath $(CURDIR)/..)
BUILD = $(ROOT)/build/flow
NETLIST ?= $(ROOT)/build/synth/txp.v
SDC ?= $(ROOT)/constraints/txp_flow.sdc

include $(ROOT)/tools/flow_hooks.mk
include config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RESULTS = $(BUILD)/results/ihp-sg13g2/txp/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: place floorplan check-place check-floorplan picture ci clean
place: $(BUILD)/placed.def

# NETLIST AND CONSTRAINTS
# The flow starts from the synthesized netlist. A new netlist or SDC drops the
# loaded design, so every stage after it is rebuilt.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(SDC) $(wildcard $(dir $(SDC))*.sdc)
	mkdir -p $(@D)
	echo "source $(SDC)" > $@
	rm -f $(RESULTS)/1_synth.odb

# STAGE SCRIPTS
# A changed script drops the result of its own stage; ORFS then rebuilds that
# stage and all that follow it.
define stage_scripts
$(RESULTS)/.$(1).scripts: $(2)
	mkdir -p $$(@D)
	rm -f $(RESULTS)/$(1).odb
	touch $$@
STAGE_STAMPS += $(RESULTS)/.$(1).scripts
endef
$(eval $(call stage_scripts,2_1_floorplan,config.mk outline.tcl floorplan.tcl tracks.tcl scan_swap.tcl pins.tcl))
$(eval $(call stage_scripts,2_2_floorplan_macro,macros.tcl channels.tcl))
$(eval $(call stage_scripts,2_3_floorplan_tapcell,rows.tcl))
$(eval $(call stage_scripts,2_4_floorplan_pdn,pdn.tcl supply_pins.tcl))
$(eval $(call stage_scripts,3_3_place_gp,scan.tcl scan_stitch.tcl))
$(eval $(call stage_scripts,3_5_place_dp,placed.tcl))

.PHONY: stage-inputs
stage-inputs: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAGE_STAMPS)

# STAGES
floorplan: stage-inputs
	$(ORFS) floorplan

$(BUILD)/placed.def $(BUILD)/placed.v: stage-inputs
	$(ORFS) place

# CHECKS
# Both run on the placed database, so CI covers the flow through placement.
CHECK_SDC ?= $(SDC)
check-place: place
	CHECK_DESIGN=$(RESULTS)/3_place.odb CHECK_SDC=$(CHECK_SDC) $(LAYOUT_TOOL) check_place.tcl

CHECK_DESIGN ?= $(RESULTS)/3_place.odb
check-floorplan: place
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_NETLIST=$(RESULTS)/1_2_yosys.v $(LAYOUT_TOOL) check_floorplan.tcl

ci: check-place check-floorplan

# PICTURE
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def picture.tcl
	rm -f $@
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init picture.tcl < /dev/null
	test -s $@

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects \
	  $(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/placed.png
