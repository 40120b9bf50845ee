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
comma = ,

.PHONY: ci bench candidates signoff-ci synth place checks equiv early picture final own-checks signoff base-signoff south south-own-checks south-signoff south-place south-early clean

# PATCHED SOURCES
# The locked RTL, model, bench and case files never change. Every release
# since 1.2 is a set of patches, applied in order to a copy in
# build/repair/src: release 1.2's, then release 1.3's and then the repair's,
# where each exists. design.json names this copy, so that every target
# builds the patched design. The copy is renewed by content, so a file whose
# text did not change keeps its date and nothing that reads it is rebuilt.
REPAIR_BUILD = $(BUILD)/repair
REPAIR_SRC = $(REPAIR_BUILD)/src
PATCH_ORDER = rtl model bench cases
REPAIR_PATCHES = $(addprefix eco/,$(addsuffix .patch,$(PATCH_ORDER))) \
  $(wildcard $(foreach folder,eco/metal eco/repair,$(addprefix $(folder)/,$(addsuffix .patch,$(PATCH_ORDER)))))
REPAIR_UNKNOWN = $(filter-out $(REPAIR_PATCHES),$(wildcard eco/metal/*.patch eco/repair/*.patch))

.PHONY: repair-src
# Each call patches a folder of its own, so that two targets may run at once.
repair-src:
	@[ -z "$(REPAIR_UNKNOWN)" ] || { echo "patches out of the known order: $(REPAIR_UNKNOWN)"; exit 1; }
	@mkdir -p $(REPAIR_SRC)
	@work=$$(mktemp -d $(REPAIR_BUILD)/src.XXXXXX) && \
	cp -r rtl model tb tests $$work/ && \
	for patch in $(REPAIR_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $$work < $$patch || { echo "$$patch does not apply"; rm -rf $$work; exit 1; }; \
	done && \
	rsync -rc --delete $$work/ $(REPAIR_SRC)/ && rm -rf $$work
	@echo "$(REPAIR_SRC): $(words $(REPAIR_PATCHES)) patches applied"

# The RTL files of the copy are made by repair-src. The empty recipe has
# make read each file's date again afterwards.
$(filter $(abspath $(REPAIR_SRC))/%,$(RTL_FILES)): repair-src ;

# CONTINUOUS INTEGRATION
# The parts of CI run in lanes side by side. Each lane has a fixed number of
# cores, runs its parts one after the other with every thread count set to
# that number, and goes on after a part fails. The lanes together may take
# no more than CI_CORES. Each part writes build/ci/PART.log, and make ci
# ends with a table of the parts and the log of every part that failed.
CI_CORES = 15
CI_LOGS = $(BUILD)/ci

# The level with the design and bench is signed off from its sources with
# mutants and coverage, in a lane of its own. The reduced outline shares
# its design and bench and runs lock and design alone.
CI_SOURCE_LEVELS = txp
CI_SOURCE_CORES = 13
CI_SHARED_LEVELS = txp_south

# LANES
$(foreach level,$(CI_SOURCE_LEVELS),$(eval CI_LANE_sources-$(level) = signoff-ci-$(level)))
$(foreach level,$(CI_SOURCE_LEVELS),$(eval CI_CORES_sources-$(level) = $(CI_SOURCE_CORES)))
CI_LANE_layout = synth checks equiv early south-early $(addprefix signoff-ci-,$(CI_SHARED_LEVELS))
CI_CORES_layout = 1
CI_LANE_bench = candidates
CI_CORES_bench = 1

CI_LANES = $(addprefix sources-,$(CI_SOURCE_LEVELS)) layout bench
CI_PARTS = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_WIDTH = $(shell echo $$(( $(foreach lane,$(CI_LANES),$(CI_CORES_$(lane)) +) 0 )))
ci_pinned = THREADS=$(1) NUM_CORES=$(1) SIGNOFF_JOBS=$(1)

# The patched sources are written once before the lanes that read them start.
ci: repair-src
	@[ $(CI_WIDTH) -le $(CI_CORES) ] || { echo "CI's lanes take $(CI_WIDTH) cores, more than CI_CORES = $(CI_CORES)"; exit 1; }
	@rm -rf $(CI_LOGS)
	-@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES))
	@sh .ci/summary $(CI_LOGS) $(CI_PARTS)

ci-lane-%:
	@status=0; for part in $(CI_LANE_$*); do \
	  sh .ci/part $(CI_LOGS) $$part $(CI_CORES_$*) $(MAKE) -j1 --no-print-directory $$part $(call ci_pinned,$(CI_CORES_$*)) || status=1; \
	done; exit $$status

# BENCH
bench: repair-src
	$(MAKE) -C tb verilator

# The bench's runs but the ticker run again on a copy of the RTL with one
# scroll candidate, in both simulators (second review, case S5); the bench of
# sign-off builds txp with two.
candidates: repair-src
	$(MAKE) -C tb candidates
	$(MAKE) -C tb candidates-simulator

# SIGN-OFF OF THE SOURCES
signoff-ci: signoff-ci-txp

signoff-ci-%: repair-src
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

# LAYOUT
final: $(SYNTH_NETLIST)
	$(MAKE) -C flow final NETLIST=$(abspath $(SYNTH_NETLIST))

# REDUCED OUTLINE
# The late change: the base's scan-stitched netlist after placement, placed,
# clocked and routed again in the outline less its south strip.
SOUTH_CONFIG = signoff/txp_south.toml
south: place
	$(MAKE) -C flow final VARIANT=south BUILD=$(abspath $(BUILD))/south NETLIST=$(abspath $(PLACED_NETLIST))

south-place: place
	$(MAKE) -C flow place VARIANT=south BUILD=$(abspath $(BUILD))/south NETLIST=$(abspath $(PLACED_NETLIST))

south-early: south-place
	$(SIGNOFF) run $(SOUTH_CONFIG) --early $(BUILD)/south/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_south_early

# SPARE CELLS
# Spare clusters in the base layers of both routed layouts, written to
# build/spares/OUTLINE by flow/spares/spares.mk: 24 spares at each point of
# an 8 x 5 grid, placed in free rows with every cell of the layout locked,
# every input tied low in its own cluster, the tie nets routed on Metal2 to
# Metal4 alone, every output given a stub of one Via1 and a Metal2 landing,
# the router's checks run, the rows filled again and the GDS merged. The
# spare report checks each cluster, its ties, stubs and their wiring against
# the routed layout, and gives the distance from every logic cell to the
# nearest spare of each master. Both fail the target on a fault. Both
# levels are signed off on the layouts with spares.
SPARE_BUILD = $(BUILD)/spares
SPARE_LAYOUT = $(MAKE) -C flow/spares -f spares.mk BUILD=$(abspath $(BUILD))

.PHONY: spares spares-base spares-south spares-report spares-picture
spares: spares-base spares-south

spares-base: final
	$(SPARE_LAYOUT) layout OUTLINE=base

spares-south: south final
	$(SPARE_LAYOUT) layout OUTLINE=south

spares-report: spares
	$(SPARE_LAYOUT) report OUTLINE=base
	$(SPARE_LAYOUT) report OUTLINE=south

# Both outlines side by side in build/spares/spares.png, spares by kind
spares-picture: spares
	$(SPARE_LAYOUT) picture

# OWN CHECKS
# The four-state reset run of the RTL; on each layout with spares the spare
# checks (scan shift through every chain, the four-state reset run with the
# spare monitor) and the spare report; then the reports and hand-off views
# of that layout. The reduced outline's views are held to the base's, and
# both to release 1.0's pin order.
SPARE_REPORTS = $(MAKE) -C flow BUILD=$(abspath $(SPARE_BUILD))/$(1) \
  $(if $(filter south,$(1)),VARIANT=south HANDOFF_REFERENCE_BUILD=$(abspath $(SPARE_BUILD))/base)

own-checks: spares-base
	$(MAKE) -f tools/sim.mk reset-x
	$(SPARE_LAYOUT) checks report OUTLINE=base
	$(call SPARE_REPORTS,base) clock-report measure lu-windows handoff gated-registers
	$(call SPARE_REPORTS,base) test-nets worst-paths reset-delay unit-picture REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff/parasitics
	$(call SPARE_REPORTS,base) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff

south-own-checks: spares-south spares-base
	$(SPARE_LAYOUT) checks report OUTLINE=south
	$(call SPARE_REPORTS,south) clock-report measure lu-windows handoff gated-registers
	$(call SPARE_REPORTS,south) test-nets worst-paths reset-delay unit-picture REPORT_SPEF_DIR=$(abspath $(BUILD))/signoff_south/parasitics
	$(call SPARE_REPORTS,south) power-groups POWER_SIGNOFF_DIR=$(abspath $(BUILD))/signoff_south

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of the base layout with spares in
# build/handoff, with a check that their pins agree and that the timing
# models' delays fall from slow to typical to fast; part of own-checks
.PHONY: handoff
handoff: spares-base
	$(call SPARE_REPORTS,base) handoff

# SIGN-OFF
# Every result from the committed files: synthesis, both layouts side by
# side once the base is placed (the reduced outline starts from the base's
# placed netlist), the spares in both, and then the whole runs and own
# checks of txp and txp_south side by side. A failure of any step fails it,
# after every part of that step has ended. SIGNOFF_FLAGS=--release holds the
# release bars.
SIGNOFF_FLAGS ?=
signoff: place
	$(MAKE) -k -j2 final south
	$(MAKE) -k -j2 spares-base spares-south
	$(MAKE) -k -j2 base-signoff south-signoff

base-signoff: spares-base
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) own-checks LU_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

south-signoff: spares-south spares-base
	status=0; \
	$(SIGNOFF) run $(SOUTH_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_south || status=1; \
	$(MAKE) south-own-checks LU_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/south $(EQUIV_DIR) $(BUILD)/signoff_ci_* $(BUILD)/signoff_early $(BUILD)/signoff_south_early \
	  $(REPAIR_BUILD) $(SPARE_BUILD) $(CI_LOGS)
