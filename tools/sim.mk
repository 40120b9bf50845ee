# FOUR-STATE RESET RUN
# The RTL and its own bench start from power-up with every register and
# SRAM word unknown. RESET_X_RTL_DIR points the run at a copy of the RTL.
# A missing file, a crash or a time-out fails the target.
RESET_X_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_X_POPPY ?= poppy
RESET_X_THREADS ?= 4
RESET_X_TIMEOUT ?= 1800
RESET_X_PDK_ROOT ?= $(or $(PDK_ROOT),/opt/pdk)
RESET_X_RTL_DIR ?= $(RESET_X_ROOT)
RESET_X_DIR ?= $(RESET_X_ROOT)/build/reset_x
RESET_X_RTL = $(addprefix $(RESET_X_RTL_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESET_X_ROOT)/design.json"))["files"]))'))
RESET_X_SRAM = $(RESET_X_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_CELL = $(RESET_X_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_X_MODELS = $(foreach macro,1P_256x64 1P_256x48 1P_64x64 2P_256x32 2P_256x16,$(RESET_X_SRAM)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(RESET_X_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(RESET_X_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RESET_X_CELL)/sg13g2_stdcell.v $(RESET_X_CELL)/sg13g2_udp.v

.PHONY: reset-x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@for file in $(RESET_X_RTL) $(RESET_X_MODELS); do [ -f $$file ] || { echo "missing $$file"; echo "BENCH FAIL"; exit 1; }; done
	@cd $(RESET_X_DIR) && start=$$(date +%s); \
	  timeout $(RESET_X_TIMEOUT) $(RESET_X_POPPY) sim --top txp_reset_x_tb --threads $(RESET_X_THREADS) --timescale 1ns/1ps \
	    -DFUNCTIONAL $(RESET_X_ROOT)/tb/txp_reset_x_tb.sv $(RESET_X_RTL) $(RESET_X_MODELS) > run.log 2>&1; \
	  status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	  grep -E ' FAIL |pairs out|watchdog|rror' run.log | head -30; \
	  last=$$(grep -v '^exit ' run.log | tail -1); echo "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
