export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SIGNOFF ?= signoff
# Cores of each sign-off run, so that the base and the reduced outline can
# run side by side on the machine's 15 cores. CI sets its own.
SIGNOFF_JOBS ?= 7
CONFIG = signoff/txp.toml
BUILD = build
PLACED_DEF = $(BUILD)/flow/placed.def
PLACED_NETLIST = $(BUILD)/flow/placed.v

.PHONY: ci bench candidates lockstep signoff-ci synth place checks equiv early picture final own-checks signoff base-signoff south south-own-checks south-signoff south-place south-early clean

# CONTINUOUS INTEGRATION
# The parts of CI run in lanes side by side. Each lane has a fixed number of
# cores, runs its parts one after the other with every thread count set to
# that number, and goes on after a part fails. The lanes together may take
# no more than CI_CORES. Each part writes build/ci/PART.log, and make ci
# ends with a table of the parts and the log of every part that failed.
CI_CORES = 15
CI_LOGS = $(BUILD)/ci

# Levels with a design and bench of their own are signed off from their
# sources with mutants and coverage, in a lane each. Levels that share the
# design and bench of one of them run lock and design alone.
CI_SOURCE_LEVELS = txp txp_osd txp_metal
CI_SOURCE_CORES = 4
CI_SHARED_LEVELS = txp_south txp_south_osd txp_south_metal

# LANES
$(foreach level,$(CI_SOURCE_LEVELS),$(eval CI_LANE_sources-$(level) = signoff-ci-$(level)))
$(foreach level,$(CI_SOURCE_LEVELS),$(eval CI_CORES_sources-$(level) = $(CI_SOURCE_CORES)))
CI_LANE_layout = synth checks equiv early south-early $(addprefix signoff-ci-,$(CI_SHARED_LEVELS)) \
  metal-synth metal-early south-metal-early
CI_CORES_layout = 1
CI_LANE_eco = eco-synth osd-early south-osd-early eco-lockstep
CI_CORES_eco = 1
CI_LANE_bench = candidates lockstep metal-lockstep
CI_CORES_bench = 1

CI_LANES = $(addprefix sources-,$(CI_SOURCE_LEVELS)) layout eco bench
CI_PARTS = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_WIDTH = $(shell echo $$(( $(foreach lane,$(CI_LANES),$(CI_CORES_$(lane)) +) 0 )))
ci_pinned = THREADS=$(1) NUM_CORES=$(1) SIGNOFF_JOBS=$(1)

# The patched sources are written once before the lanes that read them start.
ci: eco-src metal-src
	@[ $(CI_WIDTH) -le $(CI_CORES) ] || { echo "CI's lanes take $(CI_WIDTH) cores, more than CI_CORES = $(CI_CORES)"; exit 1; }
	@rm -rf $(CI_LOGS)
	-@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES))
	@sh .ci/summary $(CI_LOGS) $(CI_PARTS)

ci-lane-%:
	@status=0; for part in $(CI_LANE_$*); do \
	  sh .ci/part $(CI_LOGS) $$part $(CI_CORES_$*) $(MAKE) -j1 --no-print-directory $$part $(call ci_pinned,$(CI_CORES_$*)) || status=1; \
	done; exit $$status

# BENCH
bench:
	$(MAKE) -C tb verilator

# The bench's runs but the ticker run again on a copy of the RTL with one
# scroll candidate, in both simulators (second review, case S5); the bench of
# sign-off builds txp with two.
candidates:
	$(MAKE) -C tb candidates
	$(MAKE) -C tb candidates-simulator

# The bench's runs with release 1.0's RTL beside the current one, every
# output compared on every clock
lockstep:
	$(MAKE) -C tb lockstep

# SIGN-OFF OF THE SOURCES
signoff-ci: signoff-ci-txp

signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci_$* \
	  --only $(if $(filter $*,$(CI_SHARED_LEVELS)),lock$(comma)design,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

# SYNTHESIS AND LAYOUT
synth: $(SYNTH_NETLIST)

place: $(SYNTH_NETLIST)
	$(MAKE) -C flow place NETLIST=$(abspath $(SYNTH_NETLIST))

checks: $(SYNTH_NETLIST)
	$(MAKE) -C flow ci NETLIST=$(abspath $(SYNTH_NETLIST))

picture: $(SYNTH_NETLIST)
	$(MAKE) -C flow picture NETLIST=$(abspath $(SYNTH_NETLIST))

# EQUIVALENCE
equiv: place
	$(EQUIV) $(abspath $(PLACED_NETLIST))

# EARLY SIGN-OFF
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_early

# SIGN-OFF
# Every result from the committed files: synthesis, the flow to GDS, the whole
# sign-off run and the project's own checks. A failure of any step fails it.
final: $(SYNTH_NETLIST)
	$(MAKE) -C flow final NETLIST=$(abspath $(SYNTH_NETLIST))

own-checks: final
	$(MAKE) -f tools/sim.mk reset-x
	$(MAKE) -f tools/sim.mk reset-x RESET_X_NETLIST=$(BUILD)/flow/final.v RESET_X_DIR=$(abspath $(BUILD))/reset_x/final
	$(MAKE) -f tools/sim.mk scan-check SCAN_NETLIST=$(abspath $(BUILD))/flow/final.v SCAN_DIR=$(abspath $(BUILD))/scan_check/final
	$(MAKE) -C flow clock-report
	$(MAKE) -C flow measure
	$(MAKE) -C flow lu-windows
	$(MAKE) -C flow handoff
	$(MAKE) -C flow gated-registers
	$(MAKE) -C flow test-nets worst-paths unit-picture REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff/parasitics
	$(MAKE) -C flow power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff

# Every level: the base and the reduced outline are laid out side by side
# once the base is placed, since the reduced outline starts from the base's
# placed netlist. The whole runs and own checks of txp and txp_south then
# run on 5 cores each beside the ECO stages (release 1.2's ECO, the spares
# and the metal-only ECO, one after the other), and the four ECO levels
# follow on 3 cores each, so that the machine's 15 cores are never
# oversubscribed. Any failure fails the target, after every part has ended.
# SIGNOFF_FLAGS=--release holds the release bars.
SIGNOFF_FLAGS ?=
signoff: place
	$(MAKE) -k -j2 final south
	status=0; \
	$(MAKE) -k -j3 base-signoff south-signoff eco-stages SIGNOFF_JOBS=5 || status=1; \
	$(MAKE) -k -j4 osd-signoff south-osd-signoff metal-signoff south-metal-signoff SIGNOFF_JOBS=3 || status=1; \
	exit $$status

.PHONY: eco-stages
eco-stages:
	$(MAKE) eco
	$(MAKE) spares
	$(MAKE) metal

base-signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of the routed layout in
# build/handoff, with a check that their pins agree and that the timing
# models' delays fall from slow to typical to fast; part of own-checks
.PHONY: handoff
handoff:
	$(MAKE) -C flow handoff

# REDUCED OUTLINE
# The late change: the base's scan-stitched netlist after placement, placed,
# clocked and routed again in the outline less its south strip.
SOUTH_CONFIG = signoff/txp_south.toml
south: place
	$(MAKE) -C flow final VARIANT=south BUILD=$(abspath $(BUILD))/south NETLIST=$(abspath $(PLACED_NETLIST))

south-own-checks: south final
	$(MAKE) -f tools/sim.mk reset-x RESET_X_NETLIST=$(BUILD)/south/final.v RESET_X_DIR=$(abspath $(BUILD))/reset_x/south
	$(MAKE) -f tools/sim.mk scan-check SCAN_NETLIST=$(abspath $(BUILD))/south/final.v SCAN_DIR=$(abspath $(BUILD))/scan_check/south
	$(MAKE) -C flow clock-report VARIANT=south BUILD=$(abspath $(BUILD))/south
	$(MAKE) -C flow measure VARIANT=south BUILD=$(abspath $(BUILD))/south
	$(MAKE) -C flow lu-windows VARIANT=south BUILD=$(abspath $(BUILD))/south
	$(MAKE) -C flow handoff VARIANT=south BUILD=$(abspath $(BUILD))/south
	$(MAKE) -C flow gated-registers VARIANT=south BUILD=$(abspath $(BUILD))/south
	$(MAKE) -C flow test-nets worst-paths VARIANT=south BUILD=$(abspath $(BUILD))/south \
	  REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_south/parasitics
	$(MAKE) -C flow power-groups VARIANT=south BUILD=$(abspath $(BUILD))/south \
	  POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_south

south-signoff: south
	status=0; \
	$(SIGNOFF) run $(SOUTH_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_south || status=1; \
	$(MAKE) south-own-checks || status=1; \
	exit $$status

south-place: place
	$(MAKE) -C flow place VARIANT=south BUILD=$(abspath $(BUILD))/south NETLIST=$(abspath $(PLACED_NETLIST))

south-early: south-place
	$(SIGNOFF) run $(SOUTH_CONFIG) --early $(BUILD)/south/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_south_early

# ECO OF RELEASE 1.2
# The patches of eco/ applied to a copy of the RTL, model, bench and case
# files in build/eco/src. The copy is renewed by content, so a file whose
# text did not change keeps its date and nothing that reads it is rebuilt.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch

.PHONY: eco-src
# Each call patches a folder of its own, so that two targets may run at once.
eco-src:
	mkdir -p $(ECO_SRC)
	work=$$(mktemp -d $(ECO_BUILD)/src.XXXXXX) && \
	cp -r rtl model tb tests $$work/ && \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $$work < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	rsync -rc --delete $$work/ $(ECO_SRC)/ && rm -rf $$work

# The patched RTL is synthesized by the script of release 1.1 into
# build/eco/synth. Each outline's routed database of release 1.1 then takes
# the changed cones, and the patched netlist is proved equal to the new one
# before any routing (flow/eco/logic.mk). build/eco/OUTLINE/1_patched.odb
# holds the new cells unplaced.
ECO_SYNTH_DIR = $(abspath $(ECO_BUILD))/synth
ECO_RTL_FILES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(abspath $(ECO_SRC))/rtl/%,$(RTL_FILES))
ECO_LOGIC = $(MAKE) -C flow/eco -f logic.mk BUILD=$(abspath $(BUILD))

.PHONY: eco-synth eco-logic
eco-synth: eco-src
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-logic: eco-synth final south
	$(ECO_LOGIC) registers
	$(ECO_LOGIC) logic equiv OUTLINE=base START=$(abspath $(BUILD))/flow/final.odb
	$(ECO_LOGIC) logic equiv OUTLINE=south START=$(abspath $(BUILD))/south/final.odb

# ECO LAYOUT
# Each outline's patched database: the new cells placed with every cell of
# release 1.1 locked, stitched into the chains, clocked through new leaves,
# routed and repaired incrementally, filled and written to GDS in
# build/eco/OUTLINE (flow/eco/eco_route.mk). The frozen table of each ECO
# level names the gates that the cone copy removed; eco-frozen writes it
# again and fails if it differs from the committed one. The fillers that
# gave way to the ECO's cells and to the spares are not named, because the
# frozen check counts no filler and fails on a name that matches no change.
ECO_LAYOUT = $(MAKE) -C flow/eco -f eco_route.mk BUILD=$(abspath $(BUILD))

.PHONY: eco eco-frozen eco-own-checks
eco: eco-logic
	$(ECO_LAYOUT) layout OUTLINE=base
	$(ECO_LAYOUT) layout OUTLINE=south

eco-frozen: eco-logic
	python3 flow/eco/frozen_table.py $(ECO_BUILD)/base/removed_instances.txt --outline "base outline" \
	  --start build/flow/final.def --out $(ECO_BUILD)/txp_osd_frozen.toml
	python3 flow/eco/frozen_table.py $(ECO_BUILD)/south/removed_instances.txt --outline "reduced outline" \
	  --start build/south/final.def --out $(ECO_BUILD)/txp_south_osd_frozen.toml
	cmp $(ECO_BUILD)/txp_osd_frozen.toml eco/txp_osd_frozen.toml
	cmp $(ECO_BUILD)/txp_south_osd_frozen.toml eco/txp_south_osd_frozen.toml

# ECO SIGN-OFF
# Whole sign-off of each ECO level and its own checks: the four-state reset
# run of the patched RTL, the scan shift run through every chain, the
# four-state reset run and the spare report on the netlist and layout with
# spares (SPARE CELLS below), and the reports and hand-off views of each
# outline's build with spares. The reduced outline's ECO views are held to
# the base ECO's, and both to release 1.0's pin order.
ECO_REPORTS = $(MAKE) -C flow BUILD=$(abspath $(SPARE_BUILD))/$(1) $(if $(filter south,$(1)),VARIANT=south) \
  HANDOFF_DIR=$(abspath $(BUILD))/handoff_$(2) HANDOFF_WORK=$(abspath $(BUILD))/handoff_$(2)_work \
  $(if $(filter south,$(1)),HANDOFF_REFERENCE=$(abspath $(BUILD))/handoff_osd \
  HANDOFF_REFERENCE_BUILD=$(abspath $(SPARE_BUILD))/base)

.PHONY: osd-signoff south-osd-signoff osd-own-checks south-osd-own-checks
osd-own-checks: spares
	$(MAKE) -f tools/sim.mk reset-x RESET_X_RTL_DIR=$(abspath $(ECO_SRC)) RESET_X_DIR=$(abspath $(BUILD))/reset_x/eco_rtl
	$(SPARE_LAYOUT) checks report OUTLINE=base
	$(call ECO_REPORTS,base,osd) clock-report measure lu-windows handoff gated-registers
	$(call ECO_REPORTS,base,osd) test-nets worst-paths unit-picture REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_osd/parasitics
	$(call ECO_REPORTS,base,osd) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_osd

south-osd-own-checks: spares
	$(SPARE_LAYOUT) checks report OUTLINE=south
	$(call ECO_REPORTS,south,south_osd) clock-report measure lu-windows handoff gated-registers
	$(call ECO_REPORTS,south,south_osd) test-nets worst-paths unit-picture \
	  REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_south_osd/parasitics
	$(call ECO_REPORTS,south,south_osd) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_south_osd

osd-signoff: spares
	status=0; \
	$(SIGNOFF) run $(OSD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_osd || status=1; \
	$(MAKE) eco-frozen || status=1; \
	$(MAKE) osd-own-checks || status=1; \
	exit $$status

south-osd-signoff: spares
	status=0; \
	$(SIGNOFF) run $(SOUTH_OSD_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_south_osd || status=1; \
	$(MAKE) south-osd-own-checks || status=1; \
	exit $$status

# ECO BENCH
# The patched bench on the patched RTL, with the runs that eco/design.json
# gives the ECO's sign-off levels, in Verilator and in the four-state
# simulator. A run fails the target unless it ends with BENCH PASS and exit 0.
# The files are taken from ECO_SRC, so that a bad-input case can build its
# own copy with ECO_BUILD and one more patch.
ECO_DESIGN = $(abspath eco/design.json)
ECO_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") \
  for run in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_BENCH_FILES = $(addprefix $(abspath $(ECO_SRC))/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
ECO_BENCH = $(MAKE) --no-print-directory -C tb DESIGN=$(ECO_DESIGN) RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  BUILD=$(abspath $(ECO_BUILD))/bench

.PHONY: eco-bench eco-bench-simulator eco-lockstep
eco-bench: eco-src
	$(ECO_BENCH) verilator RUNS="$(ECO_RUNS)"

eco-bench-simulator: eco-src
	$(ECO_BENCH) simulator RUNS="$(ECO_RUNS)"

# LOCKSTEP WITH RELEASE 1.1
# The patched RTL is the bench's txp, and release 1.1's RTL (rtl/, every
# module prefixed with release_) runs beside it. Every output is compared on
# every clock. The patched bench drives both, in every run that keeps the
# window off and whose packets name neither address 5 nor 6, since only
# those must match release 1.1. The workload and osd runs write the window
# and are left out. The config run's out-of-range address is 7 in the ECO's
# case file, which both releases drop, so it stays in.
comma = ,
ECO_LOCKSTEP = $(abspath $(ECO_BUILD))/lockstep
ECO_LOCKSTEP_RUNS = $(filter-out test=workload$(comma)% test=osd$(comma)%,$(ECO_RUNS))
ECO_RELEASE = $(addprefix $(ECO_LOCKSTEP)/release/,$(notdir $(RTL_FILES)))

$(ECO_LOCKSTEP)/release/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -E 's/\btxp(_[a-z_]+)?\b/release_&/g' $< > $@

$(ECO_LOCKSTEP)/wrapper/txp.sv: tb/lockstep/txp.sv
	mkdir -p $(@D)
	sed 's/release 1\.0/release 1.1/g' $< > $@
	grep -q 'compared with release 1.1' $@ || { rm -f $@; echo "no release name to set in $<"; exit 1; }

eco-lockstep: eco-src $(ECO_RELEASE) $(ECO_LOCKSTEP)/wrapper/txp.sv
	$(MAKE) --no-print-directory -C tb lockstep DESIGN=$(ECO_DESIGN) RTL_DIR=$(abspath $(ECO_SRC)) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" LOCKSTEP_DIR=$(ECO_LOCKSTEP) LOCKSTEP_RELEASE="$(ECO_RELEASE)" \
	  LOCKSTEP_RTL="$(filter-out %/txp.sv,$(ECO_RTL_FILES)) $(ECO_LOCKSTEP)/txp_next.sv $(ECO_RELEASE) $(ECO_LOCKSTEP)/wrapper/txp.sv" \
	  RUNS="$(ECO_LOCKSTEP_RUNS)"

# ECO IN CONTINUOUS INTEGRATION
# Both ECO levels read the same patched sources and bench, so txp_south_osd
# runs lock and design alone. The early runs read the resynthesized netlist,
# since CI does not place the ECO.
OSD_CONFIG = signoff/txp_osd.toml
SOUTH_OSD_CONFIG = signoff/txp_south_osd.toml

.PHONY: eco-ci osd-early south-osd-early
eco-ci: signoff-ci-txp_osd signoff-ci-txp_south_osd eco-lockstep osd-early south-osd-early

signoff-ci-txp_osd signoff-ci-txp_south_osd: eco-src

osd-early: eco-synth
	$(SIGNOFF) run $(OSD_CONFIG) --early $(ECO_SYNTH_DIR)/txp.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_osd_early

south-osd-early: eco-synth
	$(SIGNOFF) run $(SOUTH_OSD_CONFIG) --early $(ECO_SYNTH_DIR)/txp.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_south_osd_early

# SPARE CELLS
# Spare clusters in the base layers of both ECO layouts, written to
# build/spares/OUTLINE by flow/spares/spares.mk: 24 spares at each point of
# an 8 x 5 grid, placed in free rows with every cell of release 1.2 locked,
# every input tied low in its own cluster, the tie nets routed on Metal2 to
# Metal4 alone, every output given a stub of one Via1 and a Metal2 landing,
# the router's checks run, the rows filled again and the GDS merged. The
# spare report checks each cluster, its ties, stubs and their wiring against
# the ECO layout, and gives the distance from every logic cell to the
# nearest spare of each master. Both fail the target on a fault.
SPARE_BUILD = $(BUILD)/spares
SPARE_LAYOUT = $(MAKE) -C flow/spares -f spares.mk BUILD=$(abspath $(BUILD))

.PHONY: spares spares-report spares-picture
spares: eco
	$(SPARE_LAYOUT) layout OUTLINE=base
	$(SPARE_LAYOUT) layout OUTLINE=south

spares-report: spares
	$(SPARE_LAYOUT) report OUTLINE=base
	$(SPARE_LAYOUT) report OUTLINE=south

# Both outlines side by side in build/spares/spares.png, spares by kind
spares-picture: spares
	$(SPARE_LAYOUT) picture

# METAL-ONLY ECO OF RELEASE 1.3
# Release 1.2's patches and then the hard key's, applied to a copy of their
# own in build/metal/src, so that build/eco/src and txp_osd stay as in
# release 1.2.
METAL_BUILD = $(BUILD)/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = $(ECO_PATCHES) $(wildcard $(addprefix eco/metal/,rtl.patch model.patch bench.patch cases.patch))

.PHONY: metal-src metal-synth
metal-src:
	mkdir -p $(METAL_SRC)
	work=$$(mktemp -d $(METAL_BUILD)/src.XXXXXX) && \
	cp -r rtl model tb tests $$work/ && \
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $$work < $$patch || { rm -rf $$work; exit 1; }; \
	done && \
	rsync -rc --delete $$work/ $(METAL_SRC)/ && rm -rf $$work

METAL_SYNTH_DIR = $(abspath $(METAL_BUILD))/synth
METAL_RTL_FILES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(abspath $(METAL_SRC))/rtl/%,$(RTL_FILES))

metal-synth: metal-src
	$(MAKE) synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# METAL-ONLY ECO LAYOUT
# Each outline's layout with spares takes the hard key in Via1 to Metal4
# alone (flow/metal/metal.mk): resynthesis, the register check, the cone
# copy mapped onto spare masters and bound to free spares, equivalence
# before routing, the changed nets routed with every other wire held, GDS,
# and timing before and after.
METAL_LAYOUT = $(MAKE) -C flow/metal -f metal.mk BUILD=$(abspath $(BUILD))

.PHONY: metal metal-logic
metal-logic: metal-synth spares
	$(METAL_LAYOUT) registers
	$(METAL_LAYOUT) logic equiv OUTLINE=base
	$(METAL_LAYOUT) logic equiv OUTLINE=south

metal: metal-logic
	$(METAL_LAYOUT) layout OUTLINE=base
	$(METAL_LAYOUT) layout OUTLINE=south

# METAL-ONLY ECO SIGN-OFF
# Whole sign-off of each metal level with its own checks, as for the ECO
# levels of release 1.2. The reduced outline's views are held to the base's,
# and both to release 1.0's pin order.
METAL_CONFIG = signoff/txp_metal.toml
SOUTH_METAL_CONFIG = signoff/txp_south_metal.toml
METAL_REPORTS = $(MAKE) -C flow BUILD=$(abspath $(METAL_BUILD))/$(1) $(if $(filter south,$(1)),VARIANT=south) \
  HANDOFF_DIR=$(abspath $(BUILD))/handoff_$(2) HANDOFF_WORK=$(abspath $(BUILD))/handoff_$(2)_work \
  $(if $(filter south,$(1)),HANDOFF_REFERENCE=$(abspath $(BUILD))/handoff_metal \
  HANDOFF_REFERENCE_BUILD=$(abspath $(METAL_BUILD))/base)

.PHONY: metal-signoff south-metal-signoff metal-own-checks south-metal-own-checks
metal-own-checks: metal
	$(MAKE) -f tools/sim.mk reset-x RESET_X_RTL_DIR=$(abspath $(METAL_SRC)) RESET_X_DIR=$(abspath $(BUILD))/reset_x/metal_rtl
	$(METAL_LAYOUT) checks OUTLINE=base
	$(call METAL_REPORTS,base,metal) clock-report measure lu-windows handoff gated-registers
	$(call METAL_REPORTS,base,metal) test-nets worst-paths unit-picture REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_metal/parasitics
	$(call METAL_REPORTS,base,metal) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_metal

south-metal-own-checks: metal
	$(METAL_LAYOUT) checks OUTLINE=south
	$(call METAL_REPORTS,south,south_metal) clock-report measure lu-windows handoff gated-registers
	$(call METAL_REPORTS,south,south_metal) test-nets worst-paths unit-picture \
	  REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_south_metal/parasitics
	$(call METAL_REPORTS,south,south_metal) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_south_metal

metal-signoff: metal
	status=0; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_metal || status=1; \
	$(MAKE) metal-own-checks || status=1; \
	exit $$status

south-metal-signoff: metal
	status=0; \
	$(SIGNOFF) run $(SOUTH_METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_south_metal || status=1; \
	$(MAKE) south-metal-own-checks || status=1; \
	exit $$status

# METAL-ONLY ECO BENCH
# The bench patched for the hard key on the hard-key RTL in build/metal/src,
# with the runs that eco/metal/design.json gives, in Verilator and in the
# four-state simulator. A run fails the target unless it ends with BENCH
# PASS and exit 0. As for the ECO bench, the files are taken from METAL_SRC,
# so that a bad-input case can build its own copy with one more patch.
METAL_DESIGN = $(abspath eco/metal/design.json)
METAL_RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") \
  for run in json.load(open("eco/metal/design.json"))["bench"]["plusargs"]))')
METAL_BENCH_FILES = $(addprefix $(abspath $(METAL_SRC))/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
METAL_BENCH = $(MAKE) --no-print-directory -C tb DESIGN=$(METAL_DESIGN) RTL_FILES="$(METAL_RTL_FILES)" \
  BENCH_FILES="$(METAL_BENCH_FILES)" BUILD=$(abspath $(METAL_BUILD))/bench

.PHONY: metal-bench metal-bench-simulator metal-lockstep
metal-bench: metal-src
	$(METAL_BENCH) verilator RUNS="$(METAL_RUNS)"

metal-bench-simulator: metal-src
	$(METAL_BENCH) simulator RUNS="$(METAL_RUNS)"

# LOCKSTEP WITH RELEASE 1.2
# The hard-key RTL is the bench's txp, and release 1.2's patched RTL
# (build/eco/src, every module prefixed with release_) runs beside it in
# every run of the patched bench. Every output is compared on every clock,
# except out_data on the pairs that the model names as ramp pairs of window
# blocks, which differ by design and which the model checks on the hard-key
# RTL. The wrapper is the patched copy of tb/lockstep/txp.sv, which takes
# that flag from the bench. A prefixed file is written again only when its
# text changes, so that the simulator is not rebuilt for nothing.
METAL_LOCKSTEP = $(abspath $(METAL_BUILD))/lockstep
METAL_LOCKSTEP_RUNS = $(METAL_RUNS)
METAL_RELEASE = $(addprefix $(METAL_LOCKSTEP)/release/,$(notdir $(RTL_FILES)))

metal-lockstep: eco-src metal-src
	mkdir -p $(METAL_LOCKSTEP)/release
	for file in $(notdir $(RTL_FILES)); do \
	  sed -E 's/\btxp(_[a-z_]+)?\b/release_&/g' $(ECO_SRC)/rtl/$$file > $(METAL_LOCKSTEP)/release/$$file.new || exit 1; \
	  cmp -s $(METAL_LOCKSTEP)/release/$$file.new $(METAL_LOCKSTEP)/release/$$file \
	    && rm $(METAL_LOCKSTEP)/release/$$file.new || mv $(METAL_LOCKSTEP)/release/$$file.new $(METAL_LOCKSTEP)/release/$$file; \
	done
	grep -q 'compared with release 1.2' $(METAL_SRC)/tb/lockstep/txp.sv || { echo "no lockstep wrapper of release 1.3 in $(METAL_SRC)"; exit 1; }
	$(MAKE) --no-print-directory -C tb lockstep DESIGN=$(METAL_DESIGN) RTL_DIR=$(abspath $(METAL_SRC)) RTL_FILES="$(METAL_RTL_FILES)" \
	  BENCH_FILES="$(METAL_BENCH_FILES)" LOCKSTEP_DIR=$(METAL_LOCKSTEP) LOCKSTEP_RELEASE="$(METAL_RELEASE)" \
	  LOCKSTEP_RTL="$(filter-out %/txp.sv,$(METAL_RTL_FILES)) $(METAL_LOCKSTEP)/txp_next.sv $(METAL_RELEASE) $(abspath $(METAL_SRC))/tb/lockstep/txp.sv" \
	  RUNS="$(METAL_LOCKSTEP_RUNS)"

# METAL-ONLY ECO IN CONTINUOUS INTEGRATION
# Both metal levels read the same patched sources and bench, so
# txp_south_metal runs lock and design alone. The early runs read the
# resynthesized netlist.
.PHONY: metal-ci metal-early south-metal-early
metal-ci: signoff-ci-txp_metal signoff-ci-txp_south_metal metal-lockstep metal-early south-metal-early

signoff-ci-txp_metal signoff-ci-txp_south_metal: metal-src

metal-early: metal-synth
	$(SIGNOFF) run $(METAL_CONFIG) --early $(METAL_SYNTH_DIR)/txp.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_metal_early

south-metal-early: metal-synth
	$(SIGNOFF) run $(SOUTH_METAL_CONFIG) --early $(METAL_SYNTH_DIR)/txp.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_south_metal_early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/south $(EQUIV_DIR) $(BUILD)/signoff_ci_* $(BUILD)/signoff_early $(BUILD)/signoff_south_early \
	  $(ECO_BUILD) $(SPARE_BUILD) $(METAL_BUILD) $(BUILD)/signoff_osd_early $(BUILD)/signoff_south_osd_early \
	  $(BUILD)/signoff_metal_early $(BUILD)/signoff_south_metal_early $(CI_LOGS)
