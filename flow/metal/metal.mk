ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build
OUTLINE ?= base
DIR = $(BUILD)/metal/$(OUTLINE)
START_DIR = $(BUILD)/spares/$(OUTLINE)
OLD_NETLIST ?= $(BUILD)/eco/synth/txp.v
NEW_NETLIST ?= $(BUILD)/metal/synth/txp.v
ECO_SCRIPTS = $(ROOT)/flow/eco

.DEFAULT_GOAL := layout
.PHONY: registers logic equiv layout checks

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/flow_hooks.mk

# SETTINGS
SDC ?= $(ROOT)/constraints/txp_flow.sdc
include $(ROOT)/flow/$(if $(filter south,$(OUTLINE)),south,config).mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The spare masters that new logic may be mapped onto; flops, the buffer,
# the delay cell and the diode are bound as they are.
SPARE_LOGIC = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_buf_4

LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
session_log = > $(DIR)/$(1).log 2>&1 || { tail -20 $(DIR)/$(1).log; exit 1; }
LIBERTY = $(addprefix --liberty ,$(SLOW_LIB_FILES))

registers: $(BUILD)/metal/registers.pass
logic: $(DIR)/1_patched.odb
equiv: $(DIR)/equiv/pass
layout: $(DIR)/final.gds $(DIR)/timing.txt

# REGISTER MAP
# Every register of release 1.2 keeps its name, reset value and clock.
$(BUILD)/metal/registers.pass: $(OLD_NETLIST) $(NEW_NETLIST) $(ECO_SCRIPTS)/registers.py $(ECO_SCRIPTS)/netlist.py
	mkdir -p $(@D)
	rm -f $@
	python3 $(ECO_SCRIPTS)/registers.py $(OLD_NETLIST) $(NEW_NETLIST) $(LIBERTY) --report $(BUILD)/metal/registers.txt
	touch $@

# START NETLIST
# The layout with spares, logic cells only
$(DIR)/0_start.v: $(START_DIR)/final.odb $(ECO_SCRIPTS)/layout_netlist.tcl
	mkdir -p $(DIR)
	ECO_DESIGN=$< ECO_NETLIST=$@ $(LAYOUT_TOOL) $(ECO_SCRIPTS)/layout_netlist.tcl $(call session_log,0_start)

# CONE COPY
# The changed endpoints and their new logic, reading the layout's nets where
# they compute the same function. The dead gates of the plan stay in place.
$(DIR)/cones/plan.txt: $(DIR)/0_start.v $(OLD_NETLIST) $(NEW_NETLIST) $(BUILD)/metal/registers.pass \
  $(ECO_SCRIPTS)/cones.py $(ECO_SCRIPTS)/netlist.py $(EQUIV_PAIRS)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 $(ECO_SCRIPTS)/cones.py --old $(OLD_NETLIST) --new $(NEW_NETLIST) --layout $< $(LIBERTY) \
	  --skip-port 'scan_out\[\d+\]' --prover $(EQUIV_PAIRS) --prefix cone_ --out $(@D) > $(@D)/cones.log
	tail -20 $(@D)/cones.log

# SPARE MASTERS
$(DIR)/remap/plan.txt: $(DIR)/cones/plan.txt remap.py $(ROOT)/tools/synth_spares.sh
	rm -rf $(@D)
	python3 remap.py $< $(LIBERTY) --synth $(ROOT)/tools/synth_spares.sh $(addprefix --master ,$(SPARE_LOGIC)) \
	  --prefix metal_ --out $(@D)

# BINDING
$(DIR)/layout.txt: $(START_DIR)/final.odb layout_dump.tcl
	mkdir -p $(DIR)
	METAL_START_DB=$< METAL_DUMP=$@ $(LAYOUT_TOOL) layout_dump.tcl $(call session_log,layout_dump)

$(DIR)/bind/bound_plan.txt $(DIR)/bind/changed_nets.txt &: $(DIR)/remap/plan.txt $(DIR)/layout.txt \
  $(START_DIR)/final.def bind.py
	rm -rf $(DIR)/bind
	python3 bind.py $< --layout $(DIR)/layout.txt --def $(START_DIR)/final.def --out $(DIR)/bind

$(DIR)/1_patched.odb $(DIR)/1_patched.def &: $(DIR)/bind/bound_plan.txt $(START_DIR)/final.odb apply.tcl
	rm -f $(DIR)/1_patched.odb $(DIR)/1_patched.def
	METAL_START_DB=$(START_DIR)/final.odb METAL_PLAN=$< METAL_DIR=$(DIR) $(LAYOUT_TOOL) apply.tcl $(call session_log,1_patched)
	grep -E '^(Plan|Spares)' $(DIR)/1_patched.log

# EQUIVALENCE
# The patched netlist, before routing, against the new netlist
$(DIR)/1_patched.v: $(DIR)/1_patched.odb $(ECO_SCRIPTS)/layout_netlist.tcl
	ECO_DESIGN=$< ECO_NETLIST=$@ $(LAYOUT_TOOL) $(ECO_SCRIPTS)/layout_netlist.tcl $(call session_log,1_patched_netlist)

$(DIR)/equiv/pass: $(DIR)/1_patched.v $(NEW_NETLIST)
	rm -f $@
	$(EQUIV_NETLISTS) $(NEW_NETLIST) $(DIR)/1_patched.v $(DIR)/equiv
	touch $@

# ROUTING
# Only the changed nets, on Metal2 to Metal4, with every other wire held
# (route.mk), then the spliced DEF as the result
METAL_DIR = $(DIR)
METAL_PATCHED_DEF = $(DIR)/1_patched.def
METAL_CHANGED_NETS = $(DIR)/bind/changed_nets.txt
METAL_START_DEF = $(START_DIR)/final.def
include $(ROOT)/flow/metal/route.mk

$(DIR)/final.def: $(DIR)/routed.pass $(DIR)/equiv/pass
	cp $(DIR)/routed.def $@

# GDS
$(DIR)/final.gds: $(DIR)/final.def $(ECO_SCRIPTS)/eco_gds.py
	python3 $(ECO_SCRIPTS)/eco_gds.py $(DIR) $(call session_log,final_gds)

# TIMING AND VIEWS
# Setup and hold in both modes before and after the change, with the new
# flops' clock arrival and hold; the database and netlist of the result
NEW_FLOPS = $(shell grep -oE '^u_\S+ on \S+' $(DIR)/bind/bind.txt 2>/dev/null | awk '{print $$3}')
NEW_LEAVES = $(shell awk '$$1 == "CLK" {print $$2}' $(DIR)/bind/bind.txt 2>/dev/null)

$(DIR)/start_timing.txt: $(START_DIR)/final.def $(DIR)/bind/bound_plan.txt timing.tcl $(ECO_SCRIPTS)/eco_route_common.tcl $(ROOT)/flow/modes.tcl
	mkdir -p $(DIR)
	METAL_TIMING_DEF=$< METAL_TIMING_LABEL="with spares" METAL_TIMING_OUT=$(DIR)/start METAL_NEW_FLOPS= METAL_LEAVES="$(NEW_LEAVES)" \
	  METAL_DIR=$(DIR) $(LAYOUT_TOOL) timing.tcl $(call session_log,start_timing)
	grep -E '^(TIMING|  (slow|fast|shift_slow|shift_fast) |LEAF)' $(DIR)/start_timing.log > $@

$(DIR)/timing.txt $(DIR)/final.odb $(DIR)/final.v &: $(DIR)/final.def $(DIR)/start_timing.txt timing.tcl \
  $(ECO_SCRIPTS)/eco_route_common.tcl $(ROOT)/flow/modes.tcl
	METAL_TIMING_DEF=$< METAL_TIMING_LABEL="hard key" METAL_TIMING_OUT=$(DIR)/final METAL_NEW_FLOPS="$(NEW_FLOPS)" METAL_LEAVES="$(NEW_LEAVES)" \
	  METAL_DIR=$(DIR) METAL_WRITE_VIEWS=1 $(LAYOUT_TOOL) timing.tcl $(call session_log,timing)
	{ cat $(DIR)/start_timing.txt; grep -E '^(TIMING|  (slow|fast|shift_slow|shift_fast) |FLOP|LEAF)' $(DIR)/timing.log; } > $(DIR)/timing.txt
	cat $(DIR)/timing.txt

# CHECKS
# The chain report and shift through every chain, and the four-state reset
# run, on the result's netlist
checks: $(DIR)/final.v
	$(MAKE) -C $(ROOT) -f tools/sim.mk scan-check SCAN_NETLIST=$(DIR)/final.v SCAN_DIR=$(BUILD)/scan_check/metal_$(OUTLINE)
	$(MAKE) -C $(ROOT) -f tools/sim.mk reset-x RESET_X_NETLIST=$(DIR)/final.v RESET_X_DIR=$(BUILD)/reset_x/metal_$(OUTLINE)
