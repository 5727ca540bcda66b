# Synthesis, layout and equivalence, included by the top Makefile

export FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_CPUS ?= 0-3
FLOW_THREADS ?= 4
FLOW_PIN := taskset -c $(FLOW_CPUS)

FLOW_BUILD := build/flow
FLOW_RESULTS := $(abspath $(FLOW_BUILD))/orfs/results/asap7/fde_slice/base
FLOW_LOGS := $(abspath $(FLOW_BUILD))/orfs/logs/asap7/fde_slice/base
FLOW_NETLIST := $(FLOW_BUILD)/synth/fde_slice.v
FLOW_PLACED_DEF := $(FLOW_BUILD)/fde_slice.placed.def
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28

.PHONY: synth floorplan place cts grt route eco final timing-placed timing-final equiv-placed check-floorplan test-flow clean-flow

# synthesis: slow corner, the three Vt flavours, the SRAMs' own views last
FLOW_RTL ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
asap7_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SYNTH_LIBS := $(call asap7_libs,SS)
SYNTH_MACRO_LIBS := $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

synth: $(FLOW_NETLIST)

# gatesyn writes the same netlist at any thread count, so the count is no setting of synthesis.
$(STAMPS)/synth: FORCE
	+@$(STAMP) $@ --target $(FLOW_NETLIST) --text "$(GATESYN) $(SYNTH_DONT_USE)" \
	  $(FLOW_RTL) constraints/func.sdc tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

$(FLOW_NETLIST): $(STAMPS)/synth
	mkdir -p $(@D)
	SYNTH_TOP=fde_slice SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	/usr/bin/time -f "synthesis: %e s, %M kB" $(FLOW_PIN) $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|synthesis:" $(@D)/synth.log

# ORFS steps on laypnr; the netlist stands in for its synthesis
ORFS := $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)
FLOORPLAN_LEFS := $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lef/$(master).lef)
FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.py flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/capture_band.tcl flow/scan_stitch.tcl flow/placed.tcl

# The layout steps are not known to give the same result at any thread count, so the count is one of
# their settings. Each step's stamp also takes flow/config.mk and every constraint that its hooks read,
# since an earlier step may well give the same database after such a change.
LAYOUT_SETTINGS = $(LAYPNR) $(FLOW_THREADS)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(FLOW_NETLIST) FORCE
	+@$(STAMP) $@ --target $(FLOW_RESULTS)/2_floorplan.odb --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_LEFS)

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/floorplan
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --lef $(FLOORPLAN_LEFS) \
	  --utilization $$(sed -n 's/^export FLOORPLAN_UTILIZATION = //p' flow/config.mk) \
	  --die $$(sed -n 's/^export FLOORPLAN_DIE = //p' flow/config.mk) \
	  --core $$(sed -n 's/^export FLOORPLAN_CORE = //p' flow/config.mk) \
	  --outline $(FLOW_BUILD)/floorplan/outline.tcl --pins $(FLOW_BUILD)/floorplan/pins.tcl
	/usr/bin/time -f "floorplan: %e s, %M kB" $(ORFS) do-1_synth do-floorplan

place: $(FLOW_PLACED_DEF)

$(STAMPS)/place: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	+@$(STAMP) $@ --target $(FLOW_PLACED_DEF) --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS) flow/config.mk

$(FLOW_PLACED_DEF): $(STAMPS)/place
	/usr/bin/time -f "placement: %e s, %M kB" $(ORFS) do-place

# clock trees
# The tree builder's own options replace the flow's CTS_* settings: SLVT buffers, which keep the rx trees
# under 150 ps, a bound on skew so that it spends none on timing, and a slew aim at SS that leaves the
# typical corner under 60 ps.
CTS_OPTIONS := -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 30 -max_sink_slew 70
# The setup repair after the tree changes only the cells of failing paths and moves no cell: sized all
# together it took cells up on paths that met, and its moves off sagging rails took a kept port buffer
# away from its pin.
CTS_REPAIR_OPTIONS := -few_cells -skip_cell_moves
CTS_SCRIPTS := flow/lanes.tcl flow/clock_prep.tcl flow/clock_tree.tcl flow/lane_balance.tcl flow/scan_reorder.tcl \
  flow/modes.tcl

cts: $(FLOW_RESULTS)/4_cts.odb

$(STAMPS)/cts: $(FLOW_PLACED_DEF) FORCE
	+@$(STAMP) $@ --target $(FLOW_RESULTS)/4_cts.odb --text "$(LAYOUT_SETTINGS) $(CTS_OPTIONS) $(CTS_REPAIR_OPTIONS)" \
	  $(FLOW_PLACED_DEF) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(CTS_SCRIPTS) \
	  constraints/func.sdc constraints/shift.sdc flow/config.mk

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts
	/usr/bin/time -f "clock tree: %e s, %M kB" $(ORFS) CTS_ARGS="$(CTS_OPTIONS)" CTS_REPAIR_ARGS="$(CTS_REPAIR_OPTIONS)" do-cts

# global and detailed routing
ROUTE_SCRIPTS := flow/route_prep.tcl flow/modes.tcl

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(STAMPS)/grt: $(FLOW_RESULTS)/4_cts.odb FORCE
	+@$(STAMP) $@ --target $(FLOW_RESULTS)/5_1_grt.odb --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS) constraints/func.sdc constraints/shift.sdc \
	  flow/config.mk

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	/usr/bin/time -f "global route: %e s, %M kB" $(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_2_route.odb

$(STAMPS)/route: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	+@$(STAMP) $@ --target $(FLOW_RESULTS)/5_2_route.odb --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk

$(FLOW_RESULTS)/5_2_route.odb: $(STAMPS)/route
	/usr/bin/time -f "detailed route: %e s, %M kB" $(ORFS) do-5_2_route

# Setup and hold in both modes at SS and FF on extracted parasitics, each in a session of its own;
# $(1) database, $(2) SPEF, $(3) folder.
define timing_runs
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; libs="$(TIMING_LIBS_slow)"; \
	  if [ $$corner = fast ]; then libs="$(TIMING_LIBS_fast)"; fi; \
	  TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_SDC=constraints/$$mode.sdc TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  TIMING_LIBS="$$libs" TIMING_RC=$(ASAP7_DIR)/setRC.tcl TIMING_OUT=$(3) \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/timing_report.tcl > $(3)/timing.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(3)/timing.$$mode.$$corner.log; exit 1; }; \
	done
endef

# lane and Vt swaps and hold ECO on the routed design, then the fill cells
# The routed design is extracted, and its receive lanes are measured with one corner a session, along
# with every Vt choice of each band's capture branch and lane buffers. The swaps chosen from those go
# into a copy of the design. On that copy, SLVT cells outside the lanes, ports and clock trees are then
# raised to RVT or LVT where setup at SS keeps VT_SETUP_MARGIN, and both modes are timed at SS and FF
# on the result. The fill step's hook then makes the same swaps, buffers every pin that misses the hold
# margin (ECO_HOLD_MARGIN in flow/config.mk) and routes the touched nets again.
ECO_DIR := $(FLOW_BUILD)/eco
ECO_LANE_SCRIPTS := flow/lanes.tcl flow/lane_measure.tcl flow/lane_choose.tcl
eco: $(FLOW_RESULTS)/5_route.odb

# Lanes of one layout at SS and FF, one session each; $(1) database, $(2) SPEF, $(3) the report's path
# without .txt, $(4) non-empty for the Vt trials.
define lane_runs
	for corner in SS FF; do \
	  libs="$(TIMING_LIBS_slow)"; if [ $$corner = FF ]; then libs="$(TIMING_LIBS_fast)"; fi; \
	  LANE_DB=$(1) LANE_SPEF=$(2) LANE_SDC=constraints/func.sdc LANE_LIBS="$$libs" LANE_CORNER=$$corner \
	  LANE_REPORT=$(3).$$corner.txt $(if $(4),LANE_TRIALS=$(ECO_DIR)/lane_trials.$$corner.txt) \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/lane_measure.tcl > $(3).$$corner.log 2>&1 \
	    || { tail -20 $(3).$$corner.log; exit 1; }; \
	done
	{ echo "Receive lanes, data minus clock at the capture flops in ps, written by flow/lane_measure.tcl"; \
	  echo "at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; echo; \
	  cat $(3).SS.txt; echo; cat $(3).FF.txt; } > $(3).txt
endef

$(STAMPS)/eco: $(FLOW_RESULTS)/5_2_route.odb FORCE
	+@$(STAMP) $@ --target $(FLOW_RESULTS)/5_route.odb --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/eco.tcl flow/extract.tcl flow/timing_report.tcl \
	  $(ECO_LANE_SCRIPTS) flow/vt_recover.tcl constraints/func.sdc constraints/shift.sdc flow/config.mk $(ASAP7_DIR)/rcx_patterns.rules \
	  $(ASAP7_DIR)/setRC.tcl $(TIMING_LIBS_slow) $(TIMING_LIBS_fast)

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/eco
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	EXTRACT_DB=$(FLOW_RESULTS)/5_2_route.odb EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(ECO_DIR)/routed.spef \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/extract.log; exit 1; }
	$(call lane_runs,$(FLOW_RESULTS)/5_2_route.odb,$(ECO_DIR)/routed.spef,$(ECO_DIR)/lanes_before,trials)
	LANE_DB=$(FLOW_RESULTS)/5_2_route.odb LANE_TRIALS="$(ECO_DIR)/lane_trials.SS.txt $(ECO_DIR)/lane_trials.FF.txt" \
	  LANE_SWAPS=$(ECO_DIR)/lane_swaps.txt LANE_OUT_DB=$(ECO_DIR)/lanes.odb \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/lane_choose.tcl > $(ECO_DIR)/lane_choose.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/lane_choose.log; exit 1; }
	grep -h "FLW-097[56]" $(ECO_DIR)/lanes_before.*.log $(ECO_DIR)/lane_choose.log
	VT_DB=$(ECO_DIR)/lanes.odb VT_SPEF=$(ECO_DIR)/routed.spef VT_SDC=constraints/func.sdc VT_LIBS="$(TIMING_LIBS_slow)" \
	  VT_RC=$(ASAP7_DIR)/setRC.tcl VT_SETUP_MARGIN=$$(sed -n 's/^export VT_SETUP_MARGIN = //p' flow/config.mk) \
	  VT_SWAPS=$(ECO_DIR)/vt_swaps.txt VT_OUT_DB=$(ECO_DIR)/vt.odb \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/vt_recover.tcl > $(ECO_DIR)/vt_recover.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/vt_recover.log; exit 1; }
	grep -h "FLW-098" $(ECO_DIR)/vt_recover.log
	$(call timing_runs,$(ECO_DIR)/vt.odb,$(ECO_DIR)/routed.spef,$(ECO_DIR))
	cat $(ECO_DIR)/*.summary
	/usr/bin/time -f "eco and fill: %e s, %M kB" $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "FLW-097" $(FLOW_LOGS)/5_3_fillcell.log

# the final database, DEF and GDS
FINAL_SCRIPTS := flow/final_prep.tcl
FLOW_FINAL := $(FLOW_BUILD)/final

final: $(FLOW_FINAL)/fde_slice.def

$(STAMPS)/final: $(FLOW_RESULTS)/5_route.odb FORCE
	+@$(STAMP) $@ --target $(FLOW_FINAL)/fde_slice.def --text "$(LAYOUT_SETTINGS)" \
	  $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FINAL_SCRIPTS) flow/config.mk $(ECO_LANE_SCRIPTS) \
	  constraints/func.sdc $(TIMING_LIBS_slow) $(TIMING_LIBS_fast)

# The lanes of the final database on its own parasitics, to set beside those of the routed design in ECO_DIR.
# The final netlist holds the scan order of the clock-tree step, which the shift simulation needs.
$(FLOW_FINAL)/fde_slice.def $(FLOW_FINAL)/fde_slice.v &: $(STAMPS)/final
	/usr/bin/time -f "final: %e s, %M kB" $(ORFS) do-final do-gds
	mkdir -p $(@D)
	$(call lane_runs,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$(@D)/lanes_after,)
	grep -h "FLW-0975" $(@D)/lanes_after.*.log
	cp $(FLOW_RESULTS)/6_final.gds $(@D)/fde_slice.gds
	cp $(FLOW_RESULTS)/6_final.v $(@D)/fde_slice.v
	cp $(FLOW_RESULTS)/6_final.def $(@D)/fde_slice.def

# setup and hold at placement, each mode and corner in a session of its own
TIMING_LIBS_slow := $(call asap7_libs,SS) $(SYNTH_MACRO_LIBS)
TIMING_LIBS_fast := $(call asap7_libs,FF) $(SYNTH_MACRO_LIBS)
timing-placed: $(FLOW_BUILD)/timing/placed.txt

$(STAMPS)/timing-placed: $(FLOW_PLACED_DEF) FORCE
	+@$(STAMP) $@ --target $(FLOW_BUILD)/timing/placed.txt --text "$(LAYPNR)" \
	  $(FLOW_PLACED_DEF) $(FLOW_RESULTS)/3_place.odb constraints/func.sdc constraints/shift.sdc flow/timing_report.tcl \
	  $(ASAP7_DIR)/setRC.tcl $(TIMING_LIBS_slow) $(TIMING_LIBS_fast)

$(FLOW_BUILD)/timing/placed.txt: $(STAMPS)/timing-placed
	mkdir -p $(@D)
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then libs="$(TIMING_LIBS_slow)"; else libs="$(TIMING_LIBS_fast)"; fi; \
	  TIMING_DB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=constraints/$$mode.sdc TIMING_MODE=$$mode \
	  TIMING_CORNER=$$corner TIMING_LIBS="$$libs" TIMING_RC=$(ASAP7_DIR)/setRC.tcl TIMING_OUT=$(@D) \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/timing_report.tcl > $(@D)/$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$mode.$$corner.log; exit 1; }; \
	done
	cat $(@D)/*.summary > $@
	cat $@

# setup and hold of the final layout on its extracted parasitics, and the clock and lane report,
# each mode and corner in a session of its own; clock slew at TT
TIMING_LIBS_typical := $(call asap7_libs,TT) $(SYNTH_MACRO_LIBS)
FINAL_TIMING := $(FLOW_BUILD)/timing/final
timing-final: $(FINAL_TIMING)/summary.txt

$(STAMPS)/timing-final: $(FLOW_FINAL)/fde_slice.def FORCE
	+@$(STAMP) $@ --target $(FINAL_TIMING)/summary.txt --text "$(LAYPNR)" \
	  $(FLOW_FINAL)/fde_slice.def $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef constraints/func.sdc \
	  constraints/shift.sdc flow/timing_report.tcl flow/clock_report.tcl flow/lanes.tcl $(ASAP7_DIR)/setRC.tcl \
	  $(TIMING_LIBS_slow) $(TIMING_LIBS_fast) $(TIMING_LIBS_typical)

$(FINAL_TIMING)/summary.txt: $(STAMPS)/timing-final
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call timing_runs,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$(@D))
	for run in func:slow func:fast func:typical shift:slow shift:fast shift:typical; do \
	  mode=$${run%:*}; corner=$${run#*:}; libs="$(TIMING_LIBS_slow)"; \
	  if [ $$corner = fast ]; then libs="$(TIMING_LIBS_fast)"; fi; \
	  if [ $$corner = typical ]; then libs="$(TIMING_LIBS_typical)"; fi; \
	  TIMING_DB=$(FLOW_RESULTS)/6_final.odb TIMING_SPEF=$(FLOW_RESULTS)/6_final.spef TIMING_SDC=constraints/$$mode.sdc \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" TIMING_RC=$(ASAP7_DIR)/setRC.tcl TIMING_OUT=$(@D) \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/clock_report.tcl > $(@D)/clocks.$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(@D)/clocks.$$mode.$$corner.log; exit 1; }; \
	done
	cat $(@D)/*.summary $(@D)/clocks.*.txt > $@
	cat $(@D)/*.summary
	grep -h -A5 "^clock " $(@D)/clocks.*.txt

# equivalence of a netlist to the RTL, with scan_en held low and the scan outputs left out
# $(1) target, $(2) netlist, $(3) the layout file that it comes with
define equiv_rules
$(1): $$(FLOW_BUILD)/$(1)/report.json

$$(STAMPS)/$(1): $(3) FORCE
	+@$$(STAMP) $$@ --target $$(FLOW_BUILD)/$(1)/report.json --text "$$(GATESYN) $$(EQCHECK)" \
	  $(3) $(2) $$(FLOW_BUILD)/synth/stages $$(FLOW_RTL) tools/equiv_netlist.py $$(SYNTH_LIBS) $$(SYNTH_MACRO_LIBS)

$$(FLOW_BUILD)/$(1)/report.json: $$(STAMPS)/$(1)
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$$(GATESYN) ref --top fde_slice $$(addprefix --lib ,$$(SYNTH_LIBS) $$(SYNTH_MACRO_LIBS)) --remove-port scan_out \
	  --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v $$(FLOW_RTL) > $$(@D)/ref.log 2>&1
	$$(PYTHON) tools/equiv_netlist.py $(2) $$(@D)/in/net.v fde_slice scan_out
	cp -r $$(FLOW_BUILD)/synth/stages $$(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fde_slice'"; \
	  echo "verilog_design2_top: 'fde_slice'"; \
	  echo "liberty_files: [$$$$(echo $$(SYNTH_LIBS) $$(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'mem_clk', 'rxa_clk', 'rxb_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $$(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $$(FLOW_PIN) $$(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -8 run.log; rm -f report.json; exit 1; }
	grep -o "Verdict: [A-Z-]*" $$(@D)/run.log
endef

.PHONY: equiv-final
$(eval $(call equiv_rules,equiv-placed,$(FLOW_BUILD)/fde_slice.placed.v,$(FLOW_PLACED_DEF)))
$(eval $(call equiv_rules,equiv-final,$(FLOW_FINAL)/fde_slice.v,$(FLOW_FINAL)/fde_slice.def))

# The routed layout, build/flow/final/fde_slice.def or an ECO's, is checked by setting the DEF.
FLOORPLAN_CHECK_DEF ?= $(FLOW_PLACED_DEF)

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --config flow/config.mk \
	  --lef $(FLOORPLAN_LEFS)

test-flow: $(FLOW_PLACED_DEF)
	$(PYTHON) -m unittest discover -s tests/flow -v

clean-flow:
	rm -rf $(FLOW_BUILD)

# The rest of the hold difference: the flow's timer against sign-off's on the same design and parasitics.
# The flow's timer must give the flow's own routed hold slack at every endpoint.
.PHONY: hold-parts-timer

hold-parts-timer: hold-parts
	$(call hold_paths,$(LAYPNR),$(CORRELATION_FLOW)/routed.spef,$(PARTS_DIR)/flow_timer.rpt)
	$(PYTHON) scripts/hold_parts.py --first $(PARTS_DIR)/flow_timer.rpt --second $(PARTS_DIR)/flow_spef.rpt \
	  --names "the flow's timer" "sign-off's timer" --pairs $(BASELINE_CHECKS)/hold_pairs.tsv \
	  --equal first flow_ps --report $(PARTS_DIR)/timer.txt
