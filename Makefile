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

.PHONY: repair-src FORCE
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

# OWN CHECKS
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

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of the routed layout in
# build/handoff, with a check that their pins agree and that the timing
# models' delays fall from slow to typical to fast; part of own-checks
.PHONY: handoff
handoff:
	$(MAKE) -C flow handoff

# SIGN-OFF
# Every result from the committed files: synthesis, both layouts side by
# side once the base is placed (the reduced outline starts from the base's
# placed netlist), and then the whole runs and own checks of txp and
# txp_south side by side. A failure of any step fails it, after every part
# of that step has ended. SIGNOFF_FLAGS=--release holds the release bars.
SIGNOFF_FLAGS ?=
signoff: place
	$(MAKE) -k -j2 final south
	$(MAKE) -k -j2 base-signoff south-signoff

base-signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

south-signoff: south
	status=0; \
	$(SIGNOFF) run $(SOUTH_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_south || status=1; \
	$(MAKE) south-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/south $(EQUIV_DIR) $(BUILD)/signoff_ci_* $(BUILD)/signoff_early $(BUILD)/signoff_south_early \
	  $(REPAIR_BUILD) $(CI_LOGS)
