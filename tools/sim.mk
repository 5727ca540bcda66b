# Netlist simulations: scan shift through every chain, control outputs after reset

POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIM_THREADS ?= 4

# stamps, when this file is used on its own
ifndef STAMP
include mk/stamps.mk
endif

SIM_BUILD ?= build/sim
SIM_CHECKS ?= build/checks
SIM_SYNTH_NETLIST ?= build/flow/synth/fde_slice.v
SIM_PLACED_NETLIST ?= build/flow/fde_slice.placed.v
# The clock-tree step orders the chains anew, so the shift runs on the final netlist and that step's record.
SIM_SCAN_NETLIST ?= build/flow/final/fde_slice.v
SIM_SCAN_CHAINS ?= build/flow/scan_chains.tsv

# The kit has models of its RVT cells only, so the LVT and SLVT cells get wrappers written at run time.
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RVT_MODELS := $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))
SIM_CELL_MODELS := $(SIM_RVT_MODELS) $(SIM_CELL_DIR)/empty.v
SIM_FLAVOURS := $(SIM_BUILD)/cell_flavours.v
SIM_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
SIM_NETLIST_RUN := /usr/bin/time -f "%e s, %M kB" $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
  $(SIM_CELL_MODELS) $(SIM_FLAVOURS) $(SIM_MACRO_MODELS)

.PHONY: scan-shift x-check

$(STAMPS)/cell-flavours: FORCE
	+@$(STAMP) $@ --target $(SIM_FLAVOURS) scripts/cell_flavours.py $(SIM_RVT_MODELS)

$(SIM_FLAVOURS): $(STAMPS)/cell-flavours
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_flavours.py $(SIM_RVT_MODELS) -o $@

# every chain shifted once through with scan_mode and scan_en high
scan-shift: $(SIM_FLAVOURS) $(SIM_SCAN_NETLIST) $(SIM_SCAN_CHAINS) tests/netlist/scan_shift_tb.sv
	mkdir -p $(SIM_BUILD)/scan $(SIM_CHECKS)
	rm -f $(SIM_CHECKS)/scan_shift.txt
	$(PYTHON) scripts/scan_chains.py $(SIM_SCAN_CHAINS) --netlist $(SIM_SCAN_NETLIST) -o $(SIM_BUILD)/scan/chains.txt
	$(SIM_NETLIST_RUN) $(SIM_SCAN_NETLIST) tests/netlist/scan_shift_tb.sv --top scan_shift_tb \
	  +chains=$(SIM_BUILD)/scan/chains.txt +report=$(SIM_CHECKS)/scan_shift.txt > $(SIM_BUILD)/scan/run.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/scan/run.log; cat $(SIM_CHECKS)/scan_shift.txt 2> /dev/null; exit 1; }
	cat $(SIM_CHECKS)/scan_shift.txt
	grep -q "^scan shift: PASS" $(SIM_CHECKS)/scan_shift.txt
	echo "scan shift: $$(tail -1 $(SIM_BUILD)/scan/run.log)"

# control outputs known from the third edge of a common reset, synthesized and placed netlists
X_CHECK_NETLISTS ?= synth:$(SIM_SYNTH_NETLIST) placed:$(SIM_PLACED_NETLIST)

x-check: $(SIM_FLAVOURS) $(foreach item,$(X_CHECK_NETLISTS),$(lastword $(subst :, ,$(item)))) tests/netlist/x_check_tb.sv
	mkdir -p $(SIM_BUILD)/x_check $(SIM_CHECKS)
	status=0; \
	for item in $(X_CHECK_NETLISTS); do \
	  name=$${item%%:*}; netlist=$${item#*:}; \
	  report=$(SIM_CHECKS)/x_check_$$name.txt; log=$(SIM_BUILD)/x_check/$$name.log; \
	  rm -f $$report; \
	  $(SIM_NETLIST_RUN) $$netlist tests/netlist/x_check_tb.sv --top x_check_tb \
	    +report=$$report +netlist=$$netlist > $$log 2>&1 || { tail -20 $$log; status=1; }; \
	  cat $$report 2> /dev/null; \
	  grep -q "^x check: PASS" $$report 2> /dev/null || status=1; \
	  echo "x check, $$name: $$(tail -1 $$log)"; \
	done; \
	exit $$status
