# Set overrides before including this file, since rule targets expand at once.

# PROJECT_ROOT      project root, found from this file
# THREADS           threads for each tool
# RTL_FILES         RTL sources, from design.json
# SYNTH             synthesis command
# SYNTH_DIR         synthesis folder: netlist, log, stages for equivalence, cell counts
# SYNTH_NETLIST     synthesized netlist
# SYNTH_SDC         constraints that synthesis and the flow read
# SYNTH_PARAMETERS  top parameters as NAME=VALUE words, empty for the RTL defaults
# PNR               router binary, given to the flow as OPENROAD_EXE
# PNR_THREADS       threads of the router (the flow's NUM_CORES)
# SIM               simulator: compiles and runs in four states
# SIM_VERILATE      simulator's Verilator front end
# EQUIV             equivalence check: $(EQUIV) NETLIST [STAGES], exit 0 only on a proof
# EQUIV_DIR         equivalence work folder
# EQUIV_NETLISTS    netlist against netlist: $(EQUIV_NETLISTS) GOLDEN NETLIST WORK, exit 0 only on a proof
# EQUIV_PAIRS       pairs of nets in one miter: $(EQUIV_PAIRS) WORK, exit 0 when every pair is equal, 1 with WORK/differ.txt

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS ?= 8

# SOURCES
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && \
  if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi))

# SYNTHESIS
SYNTH ?= gatesyn $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/txp.v
SYNTH_SDC ?= $(PROJECT_ROOT)/constraints/txp_flow.sdc
SYNTH_PARAMETERS ?=

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_ROOT) && SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" $(SYNTH) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/count.txt

# LAYOUT
PNR ?= $(shell command -v laypnr)
PNR_THREADS ?= $(THREADS)

# SIMULATION
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate

# EQUIVALENCE
EQUIV_DIR ?= $(PROJECT_ROOT)/build/eqcheck
EQUIV ?= cd $(PROJECT_ROOT) && EQUIV_DIR=$(EQUIV_DIR) EQUIV_THREADS=$(THREADS) \
  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" tools/eqcheck/check.sh
EQUIV_NETLISTS ?= cd $(PROJECT_ROOT) && EQUIV_THREADS=$(THREADS) tools/eqcheck/netlists.sh
EQUIV_PAIRS ?= $(PROJECT_ROOT)/tools/eqcheck/pairs.sh
