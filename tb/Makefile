PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk
BUILD ?= $(PROJECT_ROOT)/build/bench
THREADS ?= 4

# SOURCES
# The RTL list, the bench files and the runs come from design.json, so that these runs build what sign-off
# builds. RTL_DIR is the folder that holds the RTL's rtl/, so that a copy of the RTL can stand in for it.
DESIGN = $(PROJECT_ROOT)/design.json
json = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')
DESIGN_FILES = $(call json,d["files"])
RTL_DIR ?= $(abspath $(PROJECT_ROOT)/$(dir $(firstword $(DESIGN_FILES)))..)
RTL_FILES ?= $(addprefix $(RTL_DIR)/rtl/,$(notdir $(DESIGN_FILES)))
BENCH_FILES = $(addprefix $(PROJECT_ROOT)/,$(call json,d["bench"]["files"]))

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(foreach macro,1P_256x64 1P_256x48 1P_64x64 2P_256x32 2P_256x16,$(SRAM_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(CELL_DIR)/sg13g2_stdcell.v $(CELL_DIR)/sg13g2_udp.v
MODELS = $(SRAM_MODELS) $(CELL_MODELS)

# RUNS
# One word a run, its plusargs separated by commas; +period_ns is added last, as sign-off does.
PERIOD_NS = 7.212
comma = ,
RUNS = $(shell python3 -c 'import json; print(" ".join(run.lstrip("+").replace(" +", ",") \
  for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
# Frames of 848 lines reach history memory 3 and take far longer than the main runs, so they run apart from
# them, as sign-off's extra bench.
EXTRA_RUNS = test=deep,seed=12
# The main runs build txp with its default of two scroll candidates. They run again with one candidate, where
# the menu run's large static menu must not take the only slot from its tickers (second review, case S5). The
# ticker run is left out: its named cases need two candidates. Sign-off's bench may not override the design's
# parameters, so these runs build a copy of the RTL whose txp has the default 1, and tell the model so.
CANDIDATE_RUNS = $(addsuffix $(comma)scroll_candidates=1,$(filter-out test=ticker$(comma)%,$(RUNS)))
plusargs = $$(echo +$(1) | sed 's/,/ +/g') +period_ns=$(PERIOD_NS)
logname = $$(echo $(1) | cut -d, -f1-2 | tr '=,' '_-').log

.PHONY: verilator simulator extra extra-simulator candidates candidates-simulator lockstep clean
.DEFAULT_GOAL := verilator

# VERILATOR
# The kit's SRAM models run with -DFUNCTIONAL, beside the kit's cell library for the clock gates.
VERILATOR_DIR = $(BUILD)/verilator
VERILATOR = verilator
VERILATOR_BIN = $(VERILATOR_DIR)/txp_tb

$(VERILATOR_BIN): $(RTL_FILES) $(BENCH_FILES) $(DESIGN)
	mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -DFUNCTIONAL \
	  --build-jobs $(THREADS) --top-module txp_tb -Mdir $(VERILATOR_DIR) -o txp_tb \
	  $(BENCH_FILES) $(RTL_FILES) $(MODELS) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(VERILATOR_DIR)/build.log | head -40; exit 1; }

verilator: $(VERILATOR_BIN)
	@cd $(PROJECT_ROOT) && status=0; for run in $(RUNS); do \
	  log=$(VERILATOR_DIR)/$(call logname,$$run); \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) $(call plusargs,$$run) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-44s %6.2f s  %s (exit %s)\n' "$$run" $$seconds "$$last" $$code; \
	  [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# FOUR-STATE SIMULATOR
# The command and its options stand in the tools' make include.
include $(PROJECT_ROOT)/tools/sim.mk

SIM_DIR = $(BUILD)/simulator

simulator:
	@mkdir -p $(SIM_DIR)
	@cd $(PROJECT_ROOT) && status=0; for run in $(RUNS); do \
	  log=$(SIM_DIR)/$(call logname,$$run); \
	  case $$run in *rand+reset*) start="$(SIM_RANDOM_START)";; *) start="";; esac; \
	  $(SIM_BENCH) $$start $(BENCH_FILES) $(RTL_FILES) $(MODELS) $(call plusargs,$$run) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-44s %s (exit %s)\n' "$$run" "$$last" $$code; \
	  [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# EXTRA RUNS
extra:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) verilator RUNS="$(EXTRA_RUNS)"

extra-simulator:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) simulator RUNS="$(EXTRA_RUNS)"

# ONE SCROLL CANDIDATE
# The copy is taken from RTL_DIR, so that a bad-input case can hand in its own RTL.
CANDIDATE_RTL = $(BUILD)/rtl_candidates1
CANDIDATE_FILES = $(addprefix $(CANDIDATE_RTL)/rtl/,$(notdir $(RTL_FILES)))
candidate_rtl = rm -rf $(CANDIDATE_RTL) && mkdir -p $(CANDIDATE_RTL) && cp -r $(RTL_DIR)/rtl $(CANDIDATE_RTL)/rtl \
  && sed -i 's/^  parameter int SCROLL_CANDIDATES = 2$$/  parameter int SCROLL_CANDIDATES = 1/' $(CANDIDATE_RTL)/rtl/txp.sv \
  && grep -q '^  parameter int SCROLL_CANDIDATES = 1$$' $(CANDIDATE_RTL)/rtl/txp.sv \
  || { echo "no default of SCROLL_CANDIDATES to set in txp.sv"; exit 1; }

candidates:
	@$(candidate_rtl)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) verilator RUNS="$(CANDIDATE_RUNS)" \
	  RTL_DIR=$(CANDIDATE_RTL) RTL_FILES="$(CANDIDATE_FILES)" VERILATOR_DIR=$(BUILD)/verilator_candidates1

candidates-simulator:
	@$(candidate_rtl)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) simulator RUNS="$(CANDIDATE_RUNS)" \
	  RTL_DIR=$(CANDIDATE_RTL) RTL_FILES="$(CANDIDATE_FILES)" SIM_DIR=$(BUILD)/simulator_candidates1

# LOCKSTEP WITH RELEASE 1.0
# The bench's runs drive a txp that holds the current RTL (its top renamed
# txp_next) and release 1.0's RTL side by side, and stop at the first clock
# where any output differs. A run passes with the bench's own pass, no
# mismatch and a count of compared edges.
LOCKSTEP_DIR = $(BUILD)/lockstep
LOCKSTEP_BIN = $(LOCKSTEP_DIR)/txp_tb
LOCKSTEP_NEXT = $(LOCKSTEP_DIR)/txp_next.sv
LOCKSTEP_RELEASE = $(sort $(wildcard $(PROJECT_ROOT)/tb/lockstep/release/*.sv))
LOCKSTEP_RTL = $(filter-out %/txp.sv,$(RTL_FILES)) $(LOCKSTEP_NEXT) $(LOCKSTEP_RELEASE) $(PROJECT_ROOT)/tb/lockstep/txp.sv

$(LOCKSTEP_NEXT): $(RTL_DIR)/rtl/txp.sv
	mkdir -p $(LOCKSTEP_DIR)
	sed 's/^module txp #($$/module txp_next #(/' $< > $@
	grep -q '^module txp_next #($$' $@ || { echo "no module txp to rename"; rm -f $@; exit 1; }

$(LOCKSTEP_BIN): $(LOCKSTEP_RTL) $(BENCH_FILES) $(DESIGN)
	@[ $(words $(LOCKSTEP_RELEASE)) -eq 14 ] || { echo "release 1.0 RTL missing in tb/lockstep/release"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -DFUNCTIONAL \
	  --build-jobs $(THREADS) --top-module txp_tb -Mdir $(LOCKSTEP_DIR) -o txp_tb \
	  $(BENCH_FILES) $(LOCKSTEP_RTL) $(MODELS) > $(LOCKSTEP_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(LOCKSTEP_DIR)/build.log | head -40; exit 1; }

lockstep: $(LOCKSTEP_BIN)
	@cd $(PROJECT_ROOT) && status=0; for run in $(RUNS); do \
	  log=$(LOCKSTEP_DIR)/$(call logname,$$run); \
	  $(LOCKSTEP_BIN) $(call plusargs,$$run) > $$log 2>&1; code=$$?; \
	  compared=$$(sed -n 's/^LOCKSTEP \([0-9]*\) pix_clk and \([0-9]*\) me_clk edges compared.*/\1 \2/p' $$log); \
	  verdict="$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log || echo 'no bench verdict')"; \
	  mismatch=$$(grep -m1 'LOCKSTEP MISMATCH' $$log || true); \
	  printf '%-44s %s, edges %s, exit %s %s\n' "$$run" "$$verdict" "$${compared:-none}" $$code "$$mismatch"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] && [ -z "$$mismatch" ] && [ -n "$$compared" ] && [ "$${compared%% *}" -gt 0 ] || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
