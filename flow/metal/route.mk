METAL_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
METAL_ROOT := $(abspath $(METAL_FLOW)/../..)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include $(METAL_ROOT)/tools/flow_hooks.mk
ifndef SRAMS_1P
include $(METAL_ROOT)/flow/config.mk
endif

.PHONY: metal-route selftest selftest-base selftest-south selftest-bad

# INPUTS
# METAL_CHANGED_NETS names exactly the nets whose pins changed, one a line.
# METAL_RELEASED_NETS, where given, names nets whose pins stay but whose
# wiring the router may move, such as those that shut in a spare's pin.
METAL_DIR ?=
METAL_PATCHED_DEF ?= $(METAL_DIR)/patched.def
METAL_CHANGED_NETS ?= $(METAL_DIR)/changed_nets.txt
METAL_RELEASED_NETS ?=
METAL_START_DEF ?=
metal_released = $(if $(METAL_RELEASED_NETS),--released $(METAL_RELEASED_NETS))

# LAYERS
METAL_BOTTOM_LAYER ?= Metal2
METAL_TOP_LAYER ?= Metal4
METAL_KEPT_LAYERS ?= Metal1 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

METAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
METAL_TECH_LEF = $(METAL_PLATFORM)/lef/sg13g2_tech.lef
METAL_SESSION = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
metal_log = > $(METAL_DIR)/$(1).log 2>&1 || { tail -20 $(METAL_DIR)/$(1).log; exit 1; }

metal-route: $(METAL_DIR)/routed.pass

# PIN SHAPES
$(METAL_DIR)/pin_shapes.txt: $(METAL_PATCHED_DEF) $(METAL_CHANGED_NETS) $(METAL_RELEASED_NETS) $(METAL_FLOW)/pin_shapes.tcl
	test -n "$(METAL_DIR)" && test -n "$(METAL_START_DEF)"
	mkdir -p $(METAL_DIR)
	METAL_PATCHED_DEF=$(METAL_PATCHED_DEF) METAL_PIN_SHAPES=$@ \
	  METAL_NET_LISTS="$(METAL_CHANGED_NETS) $(METAL_RELEASED_NETS)" \
	  TECH_LEF=$(METAL_TECH_LEF) SC_LEF=$(METAL_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(METAL_SESSION) $(METAL_FLOW)/pin_shapes.tcl $(call metal_log,pin_shapes)

# PIN CHANGES AND ROUTING INPUT
$(METAL_DIR)/pin_changes.txt $(METAL_DIR)/route_input.def &: $(METAL_START_DEF) $(METAL_PATCHED_DEF) \
  $(METAL_CHANGED_NETS) $(METAL_RELEASED_NETS) $(METAL_DIR)/pin_shapes.txt $(METAL_FLOW)/route_input.py \
  $(METAL_FLOW)/layer_changes.py
	python3 $(METAL_FLOW)/route_input.py $(METAL_START_DEF) $(METAL_PATCHED_DEF) $(METAL_CHANGED_NETS) $(metal_released) \
	  --lef $(METAL_TECH_LEF) --pin-shapes $(METAL_DIR)/pin_shapes.txt --kept "$(METAL_KEPT_LAYERS)" \
	  --changes $(METAL_DIR)/pin_changes.txt --route-input $(METAL_DIR)/route_input.def

# HELD-WIRE ROUTE
$(METAL_DIR)/route_held.def $(METAL_DIR)/route_held.txt &: $(METAL_DIR)/pin_changes.txt $(METAL_DIR)/route_input.def \
  $(METAL_FLOW)/route_held.tcl
	rm -f $(METAL_DIR)/route_held.def $(METAL_DIR)/route_held.txt
	METAL_DIR=$(METAL_DIR) METAL_ROUTE_INPUT=$(METAL_DIR)/route_input.def METAL_PIN_CHANGES=$(METAL_DIR)/pin_changes.txt \
	  METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_SIGNAL_TOP_LAYER=$(MAX_ROUTING_LAYER) \
	  TECH_LEF=$(METAL_TECH_LEF) SC_LEF=$(METAL_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(METAL_SESSION) $(METAL_FLOW)/route_held.tcl $(call metal_log,route_held)
	grep -E '^(TIME|ROUTED|Changed|Held)' $(METAL_DIR)/route_held.log

# SPLICE
$(METAL_DIR)/routed.def: $(METAL_DIR)/route_held.def $(METAL_PATCHED_DEF) $(METAL_DIR)/pin_changes.txt \
  $(METAL_FLOW)/splice_def.py
	python3 $(METAL_FLOW)/splice_def.py $(METAL_PATCHED_DEF) $(METAL_DIR)/route_held.def $(METAL_DIR)/pin_changes.txt $@

# CHECKS OF THE SPLICED LAYOUT
$(METAL_DIR)/routed_check.txt: $(METAL_DIR)/routed.def $(METAL_FLOW)/route_check.tcl
	rm -f $@
	METAL_DIR=$(METAL_DIR) TECH_LEF=$(METAL_TECH_LEF) SC_LEF=$(METAL_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(METAL_SESSION) $(METAL_FLOW)/route_check.tcl $(call metal_log,routed_check)
	grep '^LAYOUT' $(METAL_DIR)/routed_check.log

# REPORT
# The report stays for reading when it fails; only a pass leaves the mark.
$(METAL_DIR)/routed.pass: $(METAL_DIR)/routed.def $(METAL_DIR)/route_held.txt $(METAL_DIR)/routed_check.txt \
  $(METAL_START_DEF) $(METAL_FLOW)/layer_changes.py
	rm -f $@
	python3 $(METAL_FLOW)/layer_changes.py --lef $(METAL_TECH_LEF) --start $(METAL_START_DEF) \
	  --routed $(METAL_DIR)/routed.def --changed $(METAL_CHANGED_NETS) $(metal_released) \
	  --checks $(METAL_DIR)/route_held.txt $(METAL_DIR)/routed_check.txt \
	  --kept "$(METAL_KEPT_LAYERS)" --out $(METAL_DIR)/routed_report.txt
	touch $@

# SELF TEST
# A few load pins of release 1.2's routed layouts move to nearby nets, and
# the changed nets are routed by the targets above. The checks then meet
# bad inputs. It is a development test of this stage, outside CI. With
# METAL_TEST_STAGE=spares it runs on the layouts with spares and puts two
# spares to use.
METAL_TEST_BUILD ?= $(METAL_ROOT)/build
METAL_TEST_STAGE ?= eco
METAL_TEST_RELEASED ?=
METAL_TEST_PAIRS ?= 8
METAL_TEST_REACH ?= 25

selftest: selftest-base selftest-south selftest-bad

selftest-base selftest-south: selftest-%:
	rm -rf $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*
	mkdir -p $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*
	MOVE_START_DEF=$(METAL_TEST_BUILD)/$(METAL_TEST_STAGE)/$*/final.def MOVE_PAIRS=$(METAL_TEST_PAIRS) MOVE_REACH=$(METAL_TEST_REACH) \
	  MOVE_PATCHED_DEF=$(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*/patched.def \
	  MOVE_CHANGED_NETS=$(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*/changed_nets.txt \
	  TECH_LEF=$(METAL_TECH_LEF) SC_LEF=$(METAL_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(METAL_SESSION) $(METAL_ROOT)/tests/cases/metal_route_moves.tcl \
	  > $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*/moves.log 2>&1 || { tail -20 $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*/moves.log; exit 1; }
	grep -E '^(MOVE|SPLIT|SPARE)' $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$*/moves.log
	started=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -f $(METAL_FLOW)/route.mk metal-route METAL_DIR=$(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_$* \
	  METAL_START_DEF=$(METAL_TEST_BUILD)/$(METAL_TEST_STAGE)/$*/final.def \
	  $(if $(METAL_TEST_RELEASED),METAL_RELEASED_NETS=$(METAL_TEST_RELEASED)) || exit 1; \
	echo "TIME held-wire step $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$started }") s"

selftest-bad: selftest-base
	sh $(METAL_ROOT)/tests/cases/metal_route_bad.sh $(METAL_TEST_BUILD)/metal_test/$(METAL_TEST_STAGE)_base \
	  $(METAL_TEST_BUILD)/$(METAL_TEST_STAGE)/base/final.def
