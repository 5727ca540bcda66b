# Synthesis and layout up to detailed placement, included by the top Makefile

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
FLOW_NETLIST := $(FLOW_BUILD)/synth/fde_slice.v
FLOW_PLACED_DEF := $(FLOW_BUILD)/fde_slice.placed.def
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28

.PHONY: synth floorplan place timing-placed equiv-placed check-floorplan test-flow clean-flow

# synthesis: slow corner, the three Vt flavours, the SRAMs' own views last
FLOW_RTL ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
asap7_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SYNTH_LIBS := $(call asap7_libs,SS)
SYNTH_MACRO_LIBS := $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) constraints/func.sdc tools/synth.tcl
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

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/floorplan
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --lef $(FLOORPLAN_LEFS) \
	  --utilization $$(sed -n 's/^export FLOORPLAN_UTILIZATION = //p' flow/config.mk) \
	  --aspect $$(sed -n 's/^export FLOORPLAN_ASPECT = //p' flow/config.mk) \
	  --outline $(FLOW_BUILD)/floorplan/outline.tcl --pins $(FLOW_BUILD)/floorplan/pins.tcl
	/usr/bin/time -f "floorplan: %e s, %M kB" $(ORFS) do-1_synth do-floorplan

place: $(FLOW_PLACED_DEF)

$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	/usr/bin/time -f "placement: %e s, %M kB" $(ORFS) do-place

# setup and hold at placement, each mode and corner in a session of its own
TIMING_LIBS_slow := $(call asap7_libs,SS) $(SYNTH_MACRO_LIBS)
TIMING_LIBS_fast := $(call asap7_libs,FF) $(SYNTH_MACRO_LIBS)
timing-placed: $(FLOW_BUILD)/timing/placed.txt

$(FLOW_BUILD)/timing/placed.txt: $(FLOW_PLACED_DEF) constraints/func.sdc constraints/shift.sdc flow/timing_report.tcl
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

# equivalence of the placed netlist to the RTL, with scan_en held low and the scan outputs left out
EQUIV_DIR := $(FLOW_BUILD)/equiv
equiv-placed: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(FLOW_PLACED_DEF) tools/equiv_netlist.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top fde_slice $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(FLOW_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/equiv_netlist.py $(FLOW_BUILD)/fde_slice.placed.v $(EQUIV_DIR)/in/net.v fde_slice scan_out
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fde_slice'"; \
	  echo "verilog_design2_top: 'fde_slice'"; \
	  echo "liberty_files: [$$(echo $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'mem_clk', 'rxa_clk', 'rxb_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(FLOW_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -8 run.log; rm -f report.json; exit 1; }
	grep -o "Verdict: [A-Z-]*" $(EQUIV_DIR)/run.log

check-floorplan: $(FLOW_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --config flow/config.mk \
	  --lef $(FLOORPLAN_LEFS)

test-flow: $(FLOW_PLACED_DEF)
	$(PYTHON) -m unittest discover -s tests/flow -v

clean-flow:
	rm -rf $(FLOW_BUILD)
