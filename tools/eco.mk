# Release 1.1 as a layout ECO on the routed 1.0 database, included by the top Makefile after tools/flow.mk

ECO_NETLIST ?= build/eco1/synth/fde_slice.v
ECO_BUILD := build/eco1/layout
ECO_VARIANT := eco1
ECO_RESULTS := $(abspath $(ECO_BUILD))/orfs/results/asap7/fde_slice/$(ECO_VARIANT)
ECO_LOGS := $(abspath $(ECO_BUILD))/orfs/logs/asap7/fde_slice/$(ECO_VARIANT)
ECO_CHAINS := $(ECO_BUILD)/scan_chains.tsv
ECO_SCRIPTS := scripts/eco_cones.py flow/eco_recone.txt flow/eco_status.tcl flow/eco_place.tcl flow/eco_repair.tcl flow/extract.tcl \
  flow/timing_report.tcl flow/final_prep.tcl
# The repair aims at the flow's own margins: 20 ps of setup, as in the tree step, and the 10 ps of hold
# of the 1.0 hold ECO.
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := 10
# Released endpoints slowed by the new loads are repaired up to release 1.0's signed-off worst setup slack.
ECO_SETUP_LIMIT := 45.3
# The repair keeps to the layout's own don't-use list, which the scan trace needs as well.
ECO_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
ifeq ($(strip $(ECO_DONT_USE)),)
$(error no DONT_USE_CELLS in flow/config.mk)
endif
ECO_ROUTING := ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.25
ECO_ORFS := $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_BUILD))/orfs FLOW_VARIANT=$(ECO_VARIANT) \
  FLOW_BUILD=$(abspath $(ECO_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

.PHONY: eco1-layout

eco1-layout: $(ECO_BUILD)/final/fde_slice.def

$(STAMPS)/eco1-layout: $(ECO_NETLIST) $(FLOW_FINAL)/fde_slice.def FORCE
	+@$(STAMP) $@ --target $(ECO_BUILD)/final/fde_slice.def \
	  --text "$(LAYOUT_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_LIMIT) $(ECO_ROUTING)" \
	  $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/5_route.sdc \
	  $(FLOW_FINAL)/fde_slice.v $(FLOW_BUILD)/scan_chains.tsv $(ECO_SCRIPTS) constraints/func.sdc constraints/shift.sdc \
	  flow/config.mk $(ASAP7_DIR)/rcx_patterns.rules $(ASAP7_DIR)/setRC.tcl $(TIMING_LIBS_slow) $(TIMING_LIBS_fast)

# The cones are copied and the read-data stage added, then the new flops get their clock leaves and
# scan links, and the touched nets are routed. Timing of the released and the edited layout on their
# own parasitics comes next, then the repair of the ECO's own cells and nets, and the flow's final
# steps under a variant of their own.
$(ECO_BUILD)/final/fde_slice.def $(ECO_BUILD)/final/fde_slice.v $(ECO_CHAINS) &: $(STAMPS)/eco1-layout
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/before $(ECO_BUILD)/edit $(ECO_BUILD)/after $(ECO_RESULTS) $(@D)
	$(PYTHON) scripts/eco_cones.py --new $(ECO_NETLIST) --old $(FLOW_FINAL)/fde_slice.v --recone flow/eco_recone.txt -o $(ECO_BUILD)/cones.tcl
	$(call timing_runs,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$(ECO_BUILD)/before)
	ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_CONES=$(ECO_BUILD)/cones.tcl $(ECO_ROUTING) \
	  ECO_CHAINS_IN=$(FLOW_BUILD)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_CHAINS) ECO_ENDPOINTS=$(ECO_BUILD)/endpoints.txt \
	  ECO_OUT=$(ECO_BUILD) ECO_OUT_DB=$(ECO_BUILD)/edit.odb \
	  /usr/bin/time -f "eco edit: %e s, %M kB" $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_status.tcl \
	  > $(ECO_BUILD)/edit.log 2>&1 || { tail -20 $(ECO_BUILD)/edit.log; exit 1; }
	EXTRACT_DB=$(ECO_BUILD)/edit.odb EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(ECO_BUILD)/edit.spef \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/extract.log; exit 1; }
	$(call timing_runs,$(ECO_BUILD)/edit.odb,$(ECO_BUILD)/edit.spef,$(ECO_BUILD)/edit)
	ECO_EDIT_DB=$(ECO_BUILD)/edit.odb ECO_SLOW_LIBS="$(TIMING_LIBS_slow)" ECO_FAST_LIBS="$(TIMING_LIBS_fast)" \
	  ECO_RC=$(ASAP7_DIR)/setRC.tcl ECO_SDC=constraints/func.sdc ECO_ENDPOINTS=$(ECO_BUILD)/endpoints.txt $(ECO_ROUTING) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_OUT=$(ECO_BUILD) \
	  ECO_DONT_USE="$(ECO_DONT_USE)" ECO_SETUP_LIMIT=$(ECO_SETUP_LIMIT) ECO_BEFORE=$(ECO_BUILD)/before \
	  ECO_EDITED=$(ECO_BUILD)/edit \
	  ECO_OUT_DB=$(ECO_RESULTS)/5_route.odb \
	  /usr/bin/time -f "eco repair: %e s, %M kB" $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/eco_repair.tcl \
	  > $(ECO_BUILD)/repair.log 2>&1 || { tail -20 $(ECO_BUILD)/repair.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	/usr/bin/time -f "eco final: %e s, %M kB" $(ECO_ORFS) do-final do-gds
	$(call timing_runs,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_BUILD)/after)
	cp $(ECO_RESULTS)/6_final.gds $(@D)/fde_slice.gds
	cp $(ECO_RESULTS)/6_final.v $(@D)/fde_slice.v
	cp $(ECO_RESULTS)/6_final.def $(@D)/fde_slice.def
	{ grep -h "FLW-08[0-9][0-9]\|DPL-9537\|worst slack\|RSZ-0064\|eco edit:\|eco repair:" $(ECO_BUILD)/edit.log $(ECO_BUILD)/repair.log; \
	  for stage in before edit after; do echo "timing $$stage"; \
	    grep -h "core_clk\|scan_clk\|limits" $(ECO_BUILD)/$$stage/*.summary; done; } > $(ECO_BUILD)/eco.log
	cat $(ECO_BUILD)/eco.log
