ROOT := $(abspath $(CURDIR)/..)
BUILD = $(ROOT)/build/flow
NETLIST ?= $(ROOT)/build/synth/txp.v
SDC ?= $(ROOT)/constraints/txp_flow.sdc

include $(ROOT)/tools/flow_hooks.mk

# VARIANT
# The reduced outline of the late change (VARIANT=south) takes the base's
# settings and replaces some of them.
DESIGN_SETTINGS = $(if $(VARIANT),$(VARIANT).mk,config.mk)
include $(DESIGN_SETTINGS)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RESULTS = $(BUILD)/results/ihp-sg13g2/txp/base
LOGS = $(BUILD)/logs/ihp-sg13g2/txp/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/txp/base

# The flow's own make runs one step at a time (-j1), whatever job count the
# calling make passes down, since some steps write files that others read
# without a rule that says so. The stamps below stand in for the dates of the
# netlist, the constraints and the scripts, so that the flow's own rules never
# remake a stage on account of a file that was only laid out again. The flow's KLayout check is a phony
# prerequisite of the GDS merge, which would otherwise run on every call.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(DESIGN_SETTINGS) WORK_HOME=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc -o check-klayout \
  $(foreach script,$(wildcard $(CURDIR)/*.tcl) $(FASTROUTE_TCL),-o $(script))
LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: place floorplan cts grt route final clock-report layout-picture measure lu-windows power-sources check-place check-floorplan picture ci clean FORCE
place: $(BUILD)/placed.def

# CONTENT STAMPS
# Each stamp holds a hash of what its stage reads: scripts, settings, netlist
# or constraints. A changed hash drops the stage's result, and the flow then
# rebuilds that stage and every later one. Dates play no part, so a fresh
# checkout reruns nothing.
hash = $(shell cd $(CURDIR) && { cat /dev/null $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } | sha256sum | cut -c1-16)

define stamp
$(3): FORCE
	@mkdir -p $$(@D)
	@if [ "$$$$(cat $$@ 2>/dev/null)" != "$(2)" ]; then \
	  echo "$(notdir $(3)) changed: dropping $(notdir $(1))"; rm -f $(1); echo "$(2)" > $$@; fi
STAMPS += $(3)
endef

# NETLIST AND CONSTRAINTS
# A new netlist or SDC drops the loaded design, so every stage is rebuilt.
$(RESULTS)/1_2_yosys.v: $(RESULTS)/.netlist
	cp $(NETLIST) $@
$(eval $(call stamp,$(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v,$(call hash,$(NETLIST)),$(RESULTS)/.netlist))

$(RESULTS)/1_2_yosys.sdc: $(RESULTS)/.constraints
	echo "source $(SDC)" > $@
$(eval $(call stamp,$(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.sdc,$(call hash,$(SDC) $(sort $(wildcard $(dir $(SDC))*.sdc))),$(RESULTS)/.constraints))

# STAGE SCRIPTS AND SETTINGS
# stage, scripts it reads, settings it reads
define stage
$(eval $(call stamp,$(RESULTS)/$(1).odb,$(call hash,$(2),$(3)),$(RESULTS)/.$(1).scripts))
endef
$(eval $(call stage,2_1_floorplan,outline.tcl $(notdir $(PRE_FLOORPLAN_TCL)) tracks.tcl scan_swap.tcl pins.tcl $(TXP_BASE_DEF),\
  TXP_BASE_DIE_HEIGHT REMOVE_ABC_BUFFERS TXP_CORE_WIDTH TXP_CORE_HEIGHT TXP_UTILIZATION TXP_NOTCH_WIDTH TXP_NOTCH_HEIGHT TXP_CORE_MARGIN TXP_SOUTH_BAND \
  TXP_PIN_FLOOR TXP_CHANNEL TXP_GAP TXP_EAST_STRIP TXP_MACRO_SPACING TXP_MACRO_HALO TXP_ROW_3_CEILING TXP_WEST_PASSAGE \
  ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES FASTROUTE_TCL))
$(eval $(call stage,2_2_floorplan_macro,outline.tcl macros.tcl channels.tcl,MACRO_PLACE_HALO TXP_WEST_PASSAGE))
$(eval $(call stage,2_3_floorplan_tapcell,outline.tcl rows.tcl,))
$(eval $(call stage,2_4_floorplan_pdn,outline.tcl pdn.tcl supply_pins.tcl,))
$(eval $(call stage,3_1_place_gp_skip_io,,PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN))
$(eval $(call stage,3_3_place_gp,outline.tcl scan.tcl $(notdir $(POST_GLOBAL_PLACE_TCL)),TXP_SCAN_CHAINS))
$(eval $(call stage,3_4_place_resized,,CAP_MARGIN SLEW_MARGIN))
$(eval $(call stage,3_5_place_dp,placed.tcl,))
$(eval $(call stage,4_1_cts,reset_tree.tcl clock_tree.tcl clock_repair.tcl sram_clock_pins.tcl modes.tcl,\
  CTS_CLUSTER_SIZE CTS_BUF_DISTANCE SKIP_CTS_REPAIR_TIMING SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  TNS_END_PERCENT MATCH_CELL_FOOTPRINT TXP_KEEP_LOGIC TXP_SRAM_CLOCK_PINS_EARLY))
$(eval $(call stage,5_1_grt,route_layers.tcl global_routed.tcl modes.tcl $(filter-out global_routed.tcl,$(notdir $(POST_GLOBAL_ROUTE_TCL))),\
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT \
  CAP_MARGIN SLEW_MARGIN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TXP_KEEP_LOGIC TXP_ROUTE_ADJUSTMENTS))
$(eval $(call stage,5_2_route,$(notdir $(POST_DETAIL_ROUTE_TCL)) sram_clock_pins.tcl modes.tcl extraction.tcl,\
  DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED TXP_ROUTED_SETUP_MARGIN))
$(eval $(call stage,5_3_fillcell,,FILL_CELLS))

.PHONY: stage-inputs
stage-inputs: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)

# STAGES
floorplan: stage-inputs
	$(ORFS) floorplan

$(BUILD)/placed.def $(BUILD)/placed.v: stage-inputs
	$(ORFS) place

cts grt route: stage-inputs
	$(ORFS) $@

# FINAL VIEWS
# The database and DEF are written before any extraction, the GDS by the
# flow's KLayout merge. A view is copied only when it has changed, so that a
# sign-off run that reads it is never disturbed by a call that rebuilt nothing.
# The flow's make reads the dates of some files before the steps that
# rewrite them as a side product: the SDC that global routing writes, of
# which the routed SDC is a copy, and the final DEF, from which the GDS is
# merged. In one call an older copy or GDS can then stay in place, so
# routing, the final views and the GDS are made in calls of their own.
final: stage-inputs
	$(ORFS) route
	$(ORFS) finish
	$(ORFS) gds
	for view in def odb v gds; do \
	  cmp -s $(RESULTS)/6_final.$$view $(BUILD)/final.$$view || cp $(RESULTS)/6_final.$$view $(BUILD)/final.$$view || exit 1; \
	done

# CLOCK REPORT
# Skew and insertion delay of the port registers and SRAM clock pins on the
# routed design with extracted parasitics, at each corner and mode.
CLOCK_DEF ?= $(BUILD)/final.def
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_FUNC_SDC ?= $(ROOT)/constraints/txp_func.sdc
CLOCK_SHIFT_SDC ?= $(ROOT)/constraints/txp_shift.sdc
clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  CLOCK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  TXP_FUNC_SDC=$(CLOCK_FUNC_SDC) TXP_SHIFT_SDC=$(CLOCK_SHIFT_SDC) \
	  $(LAYOUT_TOOL) clock_report.tcl

# LAYOUT PICTURE
# The routed GDS with its metal layers, drawn by KLayout.
layout-picture: $(BUILD)/final.gds layout_picture.py
	PICTURE_GDS=$(BUILD)/final.gds PICTURE_PNG=$(BUILD)/layout.png PICTURE_LYP=$(PLATFORM_DIR)/sg13g2.lyp \
	  QT_QPA_PLATFORM=offscreen timeout 600 klayout -zz -r layout_picture.py
	test -s $(BUILD)/layout.png

# LAYOUT MEASUREMENTS
# Outline, notch, utilization over the L and cell count of the routed layout.
MEASURE_DEF ?= $(BUILD)/final.def
MEASURE_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
MEASURE_TARGETS ?= --aspect 1.6 --notch-width 0.35 --notch-height 0.40
measure:
	python3 measure_layout.py $(MEASURE_DEF) $(MEASURE_LEFS) $(MEASURE_TARGETS)

# LAYOUT REPORTS
# Each reads the routed layout named by its variables and writes into a
# folder of its own. A report session runs on 4 threads. Where REPORT_SPEF_DIR
# names sign-off's parasitics folder of the same layout, its SPEF of each
# corner is read, else the session extracts the wires with the kit's rules.
.PHONY: test-nets gated-registers worst-paths reset-delay unit-picture power-groups
REPORT_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
REPORT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
REPORT_SPEF_DIR ?=
spef_of = $(if $(REPORT_SPEF_DIR),$(REPORT_SPEF_DIR)/$(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(1)))).spef)

# Slew, capacitance and fanout of the scan_en and test_mode trees at the
# slow corner, with their case constants lifted
TEST_NETS_DEF ?= $(BUILD)/final.def
TEST_NETS_DIR ?= $(BUILD)/test_nets
TEST_NETS_SDC ?= $(ROOT)/constraints/txp_func.sdc
test-nets:
	mkdir -p $(TEST_NETS_DIR)
	TEST_NETS_DEF=$(TEST_NETS_DEF) TEST_NETS_DIR=$(TEST_NETS_DIR) \
	  TEST_NETS_SDC=$(TEST_NETS_SDC) TEST_NETS_SPEF=$(call spef_of,$(SLOW_LIB_FILES)) \
	  TEST_NETS_RCX_RULES=$(REPORT_RCX_RULES) \
	  $(REPORT_TOOL) test_nets.tcl > $(TEST_NETS_DIR)/test_nets.log 2>&1 || { tail -30 $(TEST_NETS_DIR)/test_nets.log; exit 1; }
	cat $(TEST_NETS_DIR)/test_nets.txt

# Top RTL of design.json, for the names of the unit instances
TOP_RTL = $(ROOT)/$(filter %/txp.sv,$(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Registers of each unit, and how many take their clock through a clock gate
GATED_NETLIST ?= $(BUILD)/final.v
GATED_DIR ?= $(BUILD)/gated_registers
gated-registers:
	python3 gated_registers.py $(GATED_NETLIST) --rtl $(TOP_RTL) --out $(GATED_DIR) \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES))

# Worst setup paths of each clock at slow and worst hold paths at fast, and
# the clock latency of every mode and corner, a session each
WORST_DEF ?= $(BUILD)/final.def
WORST_DIR ?= $(BUILD)/worst_paths
WORST_RUNS = func:slow func:typ func:fast shift:slow shift:typ shift:fast
worst_run = WORST_MODE=$(word 1,$(subst :, ,$(1))) WORST_CORNER=$(word 2,$(subst :, ,$(1))) \
  $(REPORT_TOOL) worst_paths.tcl > $(WORST_DIR)/$(subst :,_,$(1)).log 2>&1 || { tail -30 $(WORST_DIR)/$(subst :,_,$(1)).log; exit 1; }
worst-paths:
	mkdir -p $(WORST_DIR)
	rm -f $(WORST_DIR)/worst_paths.txt
	export WORST_DEF=$(WORST_DEF) WORST_DIR=$(WORST_DIR) WORST_SPEF_DIR=$(REPORT_SPEF_DIR) \
	  WORST_FUNC_SDC=$(ROOT)/constraints/txp_func.sdc WORST_SHIFT_SDC=$(ROOT)/constraints/txp_shift.sdc \
	  WORST_RCX_RULES=$(REPORT_RCX_RULES); \
	$(foreach run,$(WORST_RUNS),$(call worst_run,$(run));)
	cat $(foreach run,$(WORST_RUNS),$(WORST_DIR)/$(subst :,_,$(run)).txt) > $(WORST_DIR)/worst_paths.txt
	cat $(WORST_DIR)/worst_paths.txt

# Delay t_R from each reset pin to vec_in_ready and from me_rst_n to
# vec_out_valid at slow, through the registers' clears, and the me_clk edges
# after a fall that can still take a word. The output budget is the link's
# output delay in txp_me_ports.sdc; the integration notes (Clocks, resets and
# test) state that one edge can.
RESET_DELAY_DEF ?= $(BUILD)/final.def
RESET_DELAY_DIR ?= $(BUILD)/reset_delay
RESET_DELAY_BUDGET ?= 3.6
RESET_DELAY_EDGES ?= 1
reset-delay:
	mkdir -p $(RESET_DELAY_DIR)
	rm -f $(RESET_DELAY_DIR)/reset_delay.txt
	RESET_DELAY_DEF=$(RESET_DELAY_DEF) RESET_DELAY_DIR=$(RESET_DELAY_DIR) RESET_DELAY_SPEF_DIR=$(REPORT_SPEF_DIR) \
	  RESET_DELAY_SDC=$(ROOT)/constraints/txp_func.sdc RESET_DELAY_RCX_RULES=$(REPORT_RCX_RULES) \
	  RESET_DELAY_BUDGET=$(RESET_DELAY_BUDGET) RESET_DELAY_EDGES=$(RESET_DELAY_EDGES) \
	  $(REPORT_TOOL) reset_delay.tcl > $(RESET_DELAY_DIR)/reset_delay.log 2>&1 || { tail -30 $(RESET_DELAY_DIR)/reset_delay.log; exit 1; }
	cat $(RESET_DELAY_DIR)/reset_delay.txt

# Sign-off's per-instance power of the workload, by kind, unit and register
# group, with the share of clock edges that reach each group and the enable
# of every clock gate
POWER_SIGNOFF_DIR ?= $(ROOT)/build/signoff
POWER_GROUPS_DIR ?= $(BUILD)/power_groups
power-groups:
	python3 power_groups.py $(POWER_SIGNOFF_DIR) --out $(POWER_GROUPS_DIR)

# Placement picture with each unit's cells in a colour of their own
UNIT_DEF ?= $(BUILD)/final.def
UNIT_PNG ?= $(BUILD)/unit_picture.png
unit-picture:
	mkdir -p $(dir $(UNIT_PNG))
	rm -f $(UNIT_PNG)
	UNIT_DEF=$(UNIT_DEF) UNIT_PNG=$(UNIT_PNG) UNIT_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" UNIT_RTL=$(TOP_RTL) \
	  QT_QPA_PLATFORM=offscreen timeout 600 klayout -zz -r unit_picture.py
	test -s $(UNIT_PNG)

# LATCH-UP RULES ON WINDOWS
# The kit's rules LU.c and LU.c1 on windows of the routed GDS. Sign-off
# leaves the kit's extra rules out on this block of over 10,000 cells
# (decks.extra_rules = false), since its whole-die run of the LU deck does
# not end in a session (R13); these windows run the two latch-up rules.
LU_JOBS ?= 6
lu-windows: $(BUILD)/final.gds lu_windows.py
	python3 lu_windows.py $(BUILD)/final.gds --work $(BUILD)/lu_windows --jobs $(LU_JOBS)

# FEED POINTS
# Sign-off feeds the supply nets where an assumed TopMetal2 grid of the top
# level crosses the block's TopMetal1 straps. Both outlines share the base's
# points, all above the pin floor.
power-sources: power_sources.py
	python3 power_sources.py $(ROOT)/build/flow/final.def $(ROOT)/signoff/power_sources.toml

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
	  $(BUILD)/placed.def $(BUILD)/placed.v $(BUILD)/placed.png \
	  $(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/clock_report

# HAND-OFF VIEWS
# GDS, netlist, abstract, pin order, parasitics, timing models and mode
# constraints of the routed layout. The parasitics are extracted once, in the
# layout session. Each timing model is written in a session that loads its own
# corner alone, because with several corners loaded the fast model takes the
# slow corner's clock-to-output.
HANDOFF_DIR ?= $(ROOT)/build/handoff$(addprefix _,$(VARIANT))
HANDOFF_WORK ?= $(ROOT)/build/handoff$(addprefix _,$(VARIANT))_work
HANDOFF_TOOL = $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4
view_name = $(patsubst sg13g2_stdcell_%.lib,txp_%,$(notdir $(firstword $(1))))
SLOW_VIEW = $(call view_name,$(SLOW_LIB_FILES))
TYP_VIEW = $(call view_name,$(TYP_LIB_FILES))
FAST_VIEW = $(call view_name,$(FAST_LIB_FILES))
HANDOFF_SPEFS = $(foreach view,$(SLOW_VIEW) $(TYP_VIEW) $(FAST_VIEW),$(HANDOFF_DIR)/$(view).spef)
HANDOFF_MODELS = $(HANDOFF_SPEFS:.spef=.lib)
SHIFT_MODELS = $(foreach view,$(SLOW_VIEW) $(FAST_VIEW),$(HANDOFF_DIR)/$(view:txp_%=txp_shift_%).lib)
HANDOFF_PINS = $(HANDOFF_DIR)/txp.pins.csv $(HANDOFF_DIR)/txp.pins.tcl
HANDOFF_SDCS = $(HANDOFF_DIR)/txp_func.sdc $(HANDOFF_DIR)/txp_shift.sdc
HANDOFF_CONSTRAINTS = $(wildcard $(ROOT)/constraints/*.sdc)
HANDOFF_ARCS = pix_clk:src_prev_data[0] pix_clk:src_next_data[0] pix_clk:interp_data[0] pix_clk:out_data[0] \
  me_clk:vec_in_data[0] me_clk:vec_out_data[0]
SHIFT_ARCS = pix_clk:scan_in[0] pix_clk:scan_out[1] me_clk:scan_out[0] pix_clk:out_data[0] me_clk:vec_out_data[0]
handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
  grep -E '^(Wrote|Die|Abstract|txp_|Timing session|Layout views|Pin )' $(HANDOFF_WORK)/$(1).log

# The reduced outline's pins are held to the base's, so its check reads the
# base's abstract and pin order, which are made first where they are missing
# or older than the base's layout. A lock on each hand-off folder keeps two
# calls, such as the sign-off of both outlines side by side, from writing one
# folder at once. The pin order of each outline must also equal release 1.0's,
# since the top level already places the block.
HANDOFF_REFERENCE ?= $(if $(VARIANT),$(ROOT)/build/handoff)
HANDOFF_REFERENCE_BUILD ?= $(ROOT)/build/flow
HANDOFF_RELEASE ?= $(CURDIR)/release-1.0/txp$(addprefix _,$(VARIANT)).pins.csv

.PHONY: handoff handoff-views
handoff:
	@mkdir -p $(dir $(HANDOFF_DIR)) $(dir $(HANDOFF_REFERENCE))
	@start=$$(date +%s); \
	flock $(HANDOFF_DIR).lock $(MAKE) --no-print-directory -j3 handoff-views || exit 1; \
	echo "Hand-off views built in $$(( $$(date +%s) - start )) s"
	$(if $(HANDOFF_REFERENCE),flock $(HANDOFF_REFERENCE).lock $(MAKE) --no-print-directory VARIANT= \
	  BUILD=$(HANDOFF_REFERENCE_BUILD) HANDOFF_DIR=$(HANDOFF_REFERENCE) HANDOFF_WORK=$(HANDOFF_REFERENCE)_work \
	  $(HANDOFF_REFERENCE)/txp.lef $(HANDOFF_REFERENCE)/txp.pins.csv)
	python3 handoff_check.py --netlist $(HANDOFF_DIR)/txp.v --lef $(HANDOFF_DIR)/txp.lef \
	  $(addprefix --liberty ,$(HANDOFF_MODELS)) $(addprefix --shift-liberty ,$(SHIFT_MODELS)) \
	  --pins $(HANDOFF_DIR)/txp.pins.csv $(addprefix --reference ,$(HANDOFF_REFERENCE)) \
	  --release $(HANDOFF_RELEASE)
	@ls -l $(HANDOFF_DIR)

handoff-views: $(HANDOFF_DIR)/txp.gds $(HANDOFF_DIR)/txp.v $(HANDOFF_DIR)/txp.lef $(HANDOFF_PINS) \
  $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(SHIFT_MODELS) $(HANDOFF_SDCS)

$(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v:
	@echo "$@ is missing: the hand-off views need the routed layout (make final)"
	@exit 1

$(HANDOFF_DIR)/txp.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@
	test -s $@

$(HANDOFF_DIR)/txp.v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@
	test -s $@

# Abstract and parasitics
$(HANDOFF_DIR)/txp.lef $(HANDOFF_SPEFS) &: $(BUILD)/final.odb handoff.tcl extraction.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DESIGN=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_CORNERS="slow:$(SLOW_VIEW) typ:$(TYP_VIEW) fast:$(FAST_VIEW)" \
	  $(HANDOFF_TOOL) handoff.tcl $(call handoff_log,layout)

# Pin order
$(HANDOFF_PINS) &: $(BUILD)/final.odb pin_order.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DESIGN=$< HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_TOOL) pin_order.tcl $(call handoff_log,pins)

# Timing model of one corner, named after its cell library's corner
$(HANDOFF_DIR)/%.lib: $(HANDOFF_DIR)/%.spef $(BUILD)/final.odb handoff_timing.tcl $(HANDOFF_CONSTRAINTS)
	HANDOFF_DESIGN=$(BUILD)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNERS=$(word 2,$(subst _, ,$*)):$* HANDOFF_SDC=$(ROOT)/constraints/txp_func.sdc \
	  HANDOFF_LIBERTY=$@ HANDOFF_ARCS="$(HANDOFF_ARCS)" \
	  $(HANDOFF_TOOL) handoff_timing.tcl $(call handoff_log,$*)

# Timing model of scan shift at one corner, on that corner's parasitics
$(HANDOFF_DIR)/txp_shift_%.lib: $(HANDOFF_DIR)/txp_%.spef $(BUILD)/final.odb handoff_timing.tcl \
  $(HANDOFF_CONSTRAINTS)
	HANDOFF_DESIGN=$(BUILD)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNERS=$(firstword $(subst _, ,$*)):txp_$* HANDOFF_SDC=$(ROOT)/constraints/txp_shift.sdc \
	  HANDOFF_LIBERTY=$@ HANDOFF_ARCS="$(SHIFT_ARCS)" \
	  $(HANDOFF_TOOL) handoff_timing.tcl $(call handoff_log,txp_shift_$*)

# Mode constraints, with the port budgets taken from the mean clock arrival
# at both sign-off corners
$(HANDOFF_DIR)/txp_%.sdc: $(ROOT)/constraints/txp_%.sdc $(HANDOFF_DIR)/$(SLOW_VIEW).spef \
  $(HANDOFF_DIR)/$(FAST_VIEW).spef $(BUILD)/final.odb handoff_timing.tcl $(HANDOFF_CONSTRAINTS)
	HANDOFF_DESIGN=$(BUILD)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNERS="slow:$(SLOW_VIEW) fast:$(FAST_VIEW)" HANDOFF_SDC=$< HANDOFF_CONSTRAINTS=$@ \
	  $(HANDOFF_TOOL) handoff_timing.tcl $(call handoff_log,txp_$*)

# RELEASE PIN ORDER
# The pin order of both outlines at release 1.0, written by pin_order.tcl
# from that release's routed databases into release-1.0/, where the hand-off
# check reads it. RELEASE_BUILD names a build folder of release 1.0 (run R22,
# commit 05fbe76). Each table must equal the one handed off with the release.
RELEASE_BUILD ?= $(ROOT)/build
RELEASE_WORK = $(BUILD)/release_pins
define release_pins
	mkdir -p $(RELEASE_WORK)/$(2)
	HANDOFF_DESIGN=$(RELEASE_BUILD)/$(1)/final.odb HANDOFF_DIR=$(RELEASE_WORK)/$(2) \
	  $(HANDOFF_TOOL) pin_order.tcl > $(RELEASE_WORK)/$(2).log 2>&1 || { tail -20 $(RELEASE_WORK)/$(2).log; exit 1; }
	cmp $(RELEASE_WORK)/$(2)/txp.pins.csv $(RELEASE_BUILD)/$(3)/txp.pins.csv
	{ echo "# Generated by flow/pin_order.tcl (make -C flow release-pins) from the routed database of release 1.0, run R22 at commit 05fbe76"; \
	  cat $(RELEASE_WORK)/$(2)/txp.pins.csv; } > release-1.0/$(2).pins.csv
endef

.PHONY: release-pins
release-pins:
	mkdir -p release-1.0
	$(call release_pins,flow,txp,handoff)
	$(call release_pins,south,txp_south,handoff_south)
