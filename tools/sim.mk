# Bench runs in the four-state simulator (Poppy).
# A run whose plusargs ask Verilator for a random start gets Poppy's random two-state start of txp.
POPPY ?= poppy
# THREADS, where a caller sets it, pins the simulator's threads too.
POPPY_THREADS ?= $(or $(THREADS),4)
SIM_BENCH = $(POPPY) sim --top txp_tb --threads $(POPPY_THREADS) --timescale 1ns/1ps -DFUNCTIONAL
SIM_RANDOM_START = --two-state=random:7 --two-state-module txp

# SOURCES
# The RTL and the benches of design.json, which names the patched copy
DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_ROOT)/design.json"))$(1)))')
DESIGN_RTL = $(call design_list,["files"])
DESIGN_BENCH_DIR = $(abspath $(DESIGN_ROOT)/$(dir $(filter %/txp_tb.sv,$(call design_list,["bench"]["files"]))))

# FOUR-STATE RESET RUN
# The RTL and its own bench start from power-up with every register and
# SRAM word unknown. RESET_X_RTL_DIR points the run at another folder that
# holds rtl/, and RESET_X_NETLIST runs a netlist in its place with the kit's
# cell models. A missing file, a crash or a time-out fails the target.
RESET_X_ROOT := $(DESIGN_ROOT)
RESET_X_POPPY ?= poppy
RESET_X_THREADS ?= 4
RESET_X_TIMEOUT ?= 1800
RESET_X_PDK_ROOT ?= $(or $(PDK_ROOT),/opt/pdk)
RESET_X_RTL_DIR ?= $(abspath $(DESIGN_ROOT)/$(dir $(firstword $(DESIGN_RTL)))..)
RESET_X_DIR ?= $(RESET_X_ROOT)/build/reset_x
RESET_X_NETLIST ?=
RESET_X_BENCH ?= $(DESIGN_BENCH_DIR)/txp_reset_x_tb.sv
RESET_X_RTL = $(addprefix $(RESET_X_RTL_DIR)/rtl/,$(notdir $(DESIGN_RTL)))
RESET_X_DESIGN = $(if $(RESET_X_NETLIST),$(abspath $(RESET_X_NETLIST)),$(RESET_X_RTL))
RESET_X_OPTIONS = $(if $(RESET_X_NETLIST),-DNETLIST -nospecify)
RESET_X_SRAM = $(RESET_X_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_CELL = $(RESET_X_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_X_MODELS = $(foreach macro,1P_256x64 1P_256x48 1P_64x64 2P_256x32 2P_256x16,$(RESET_X_SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(RESET_X_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(RESET_X_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RESET_X_CELL)/sg13g2_stdcell.v $(RESET_X_CELL)/sg13g2_udp.v

# A netlist with spare cells also runs a second top that holds every spare
# pin at its tied value from the first clock edge on. Any of its failures
# fails the target.
RESET_X_MONITOR = $(if $(RESET_X_NETLIST),python3 $(RESET_X_ROOT)/tb/spare_monitor.py $(RESET_X_DESIGN) \
  --models $(RESET_X_CELL)/sg13g2_stdcell.v --scope txp_reset_x_tb.dut --clock txp_reset_x_tb.pix_clk --out spare_monitor.sv,true)

.PHONY: reset-x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@for file in $(RESET_X_BENCH) $(RESET_X_DESIGN) $(RESET_X_MODELS); do [ -f $$file ] || { echo "missing $$file"; echo "BENCH FAIL"; exit 1; }; done
	@cd $(RESET_X_DIR) && rm -f spare_monitor.sv && { $(RESET_X_MONITOR) > monitor.log 2>&1 || { cat monitor.log; echo "BENCH FAIL"; exit 1; }; } && \
	  monitor=$$([ -f spare_monitor.sv ] && echo "--top txp_spare_monitor spare_monitor.sv"); start=$$(date +%s); \
	  timeout $(RESET_X_TIMEOUT) $(RESET_X_POPPY) sim --top txp_reset_x_tb $$monitor --threads $(RESET_X_THREADS) --timescale 1ns/1ps \
	    -DFUNCTIONAL $(RESET_X_OPTIONS) $(RESET_X_BENCH) $(RESET_X_DESIGN) $(RESET_X_MODELS) > run.log 2>&1; \
	  status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	  grep -E ' FAIL |pairs out|watchdog|rror|spare monitor' run.log | head -30; \
	  last=$$(grep -v '^exit ' run.log | tail -1); echo "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'spare monitor: FAIL' run.log

# SCAN SHIFT RUN
# The chains are traced in a stitched netlist and every chain is shifted
# with the kit's cell and SRAM models. SCAN_NETLIST names another netlist.
SCAN_ROOT := $(DESIGN_ROOT)
SCAN_BENCH ?= $(DESIGN_BENCH_DIR)/txp_scan_tb.sv
SCAN_POPPY ?= poppy
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
SCAN_PDK_ROOT ?= $(or $(PDK_ROOT),/opt/pdk)
SCAN_NETLIST ?= $(SCAN_ROOT)/build/flow/placed.v
SCAN_DIR ?= $(SCAN_ROOT)/build/scan_check
SCAN_SRAM = $(SCAN_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_CELL = $(SCAN_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS = $(foreach macro,1P_256x64 1P_256x48 1P_64x64 2P_256x32 2P_256x16,$(SCAN_SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_CELL)/sg13g2_stdcell.v $(SCAN_CELL)/sg13g2_udp.v

.PHONY: scan-check

scan-check:
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_MODELS); do [ -f $$file ] || { echo "missing $$file"; echo "BENCH FAIL"; exit 1; }; done
	@cd $(SCAN_DIR) && rm -f chains.txt plusargs.txt run.log && start=$$(date +%s); \
	  python3 $(SCAN_ROOT)/tb/scan_chains.py $(SCAN_NETLIST) --report chains.txt --plusargs plusargs.txt; trace=$$?; \
	  timeout $(SCAN_TIMEOUT) $(SCAN_POPPY) sim --top txp_scan_tb --threads $(SCAN_THREADS) --timescale 1ns/1ps \
	    -DFUNCTIONAL -nospecify $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_MODELS) $$(cat plusargs.txt) > run.log 2>&1; \
	  status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	  grep -E ' FAIL |^chain [0-9]+:|watchdog|rror' run.log | head -40; \
	  last=$$(grep -v '^exit ' run.log | tail -1); echo "$$last"; \
	  [ $$trace -eq 0 ] && [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
