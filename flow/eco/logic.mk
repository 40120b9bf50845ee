ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build
OUTLINE ?= base
START ?= $(BUILD)/flow/final.odb
OLD_NETLIST ?= $(BUILD)/synth/txp.v
NEW_NETLIST ?= $(BUILD)/eco/synth/txp.v
DIR = $(BUILD)/eco/$(OUTLINE)

.DEFAULT_GOAL := logic
.PHONY: registers logic equiv

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/flow_hooks.mk
include $(ROOT)/flow/config.mk

LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
session_log = > $(DIR)/$(1).log 2>&1 || { tail -20 $(DIR)/$(1).log; exit 1; }

registers: $(BUILD)/eco/registers.pass
logic: $(DIR)/1_patched.odb $(DIR)/1_patched.v
equiv: $(DIR)/equiv/pass

# REGISTER MAP
# Every register of release 1.1 keeps its name, reset value and clock in the
# new netlist, and the new registers are bits of new signals only.
$(BUILD)/eco/registers.pass: $(OLD_NETLIST) $(NEW_NETLIST) registers.py netlist.py
	mkdir -p $(@D)
	rm -f $@
	python3 registers.py $(OLD_NETLIST) $(NEW_NETLIST) $(addprefix --liberty ,$(SLOW_LIB_FILES)) \
	  --report $(BUILD)/eco/registers.txt
	touch $@

# START NETLIST
# The routed database of release 1.1, logic cells only
$(DIR)/0_start.v: $(START) layout_netlist.tcl
	mkdir -p $(DIR)
	ECO_DESIGN=$(START) ECO_NETLIST=$@ $(LAYOUT_TOOL) layout_netlist.tcl $(call session_log,0_start)

# CONE COPY
# Endpoints whose cone changed between the two syntheses, the cells and nets
# that bring the database's netlist to the new function, and the gates left
# without a load
$(DIR)/plan.txt: $(DIR)/0_start.v $(OLD_NETLIST) $(NEW_NETLIST) $(BUILD)/eco/registers.pass cones.py netlist.py \
  $(EQUIV_PAIRS)
	rm -f $@
	python3 cones.py --old $(OLD_NETLIST) --new $(NEW_NETLIST) --layout $< \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) --skip-port 'scan_out\[\d+\]' --prover $(EQUIV_PAIRS) --out $(DIR)

$(DIR)/1_patched.odb: $(DIR)/plan.txt $(START) cones.tcl
	rm -f $@
	ECO_DESIGN=$(START) ECO_PLAN=$< ECO_DIR=$(DIR) $(LAYOUT_TOOL) cones.tcl $(call session_log,1_patched)
	grep -E '^(Plan|Cells)' $(DIR)/1_patched.log

$(DIR)/1_patched.v: $(DIR)/1_patched.odb layout_netlist.tcl
	ECO_DESIGN=$< ECO_NETLIST=$@ $(LAYOUT_TOOL) layout_netlist.tcl $(call session_log,1_patched_netlist)

# EQUIVALENCE
# The patched netlist, before any placement or routing, against the new
# netlist from synthesis
$(DIR)/equiv/pass: $(DIR)/1_patched.v $(NEW_NETLIST)
	rm -f $@
	$(EQUIV_NETLISTS) $(NEW_NETLIST) $(DIR)/1_patched.v $(DIR)/equiv
	touch $@
