# Own checks of the routed slice, the hand-off views and the whole sign-off run, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CPUS ?= 4
CHECK_THREADS ?= 4
CORNER ?= SS

# CORNER picks the corner of these checks. The layout flow has a CORNER of its own, so a CORNER given on
# the command line must not reach the flow's sub-makes.
MAKEOVERRIDES := $(filter-out CORNER=%,$(MAKEOVERRIDES))
unexport CORNER

.PHONY: check-clocks lane-report lane-record handoff check-abstract check-model check-lef signoff

# routed design and the kit's views
CHECK_DEF ?= build/flow/final/fde_slice.def
CHECK_GDS ?= $(dir $(CHECK_DEF))fde_slice.gds
CHECK_CHAINS ?= build/flow/scan_chains.tsv
CHECKS ?= build/checks
HANDOFF ?= build/handoff
HANDOFF_STAMP := $(STAMPS)/handoff
CHECK_SPEF ?= $(HANDOFF)/fde_slice.spef
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_SRAMS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach master,$(CHECK_SRAMS),$(CHECK_KIT)/lef/$(master).lef)
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach master,$(CHECK_SRAMS),$(CHECK_KIT)/lib/NLDM/$(master).lib)
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)
CHECK_SCRIPTS := scripts/load_design.tcl scripts/timing_session.py
CHECK_DESIGN = --def $(CHECK_DEF) --lef $(CHECK_LEFS) --spef "$(CHECK_SPEF)" --rc $(CHECK_KIT)/setRC.tcl \
  --work $(CHECKS)/raw --openroad $(OPENROAD) --threads $(CHECK_THREADS)

# parasitics of the routed design, one set for every corner in ASAP7
$(HANDOFF_STAMP)-spef: $(CHECK_DEF) FORCE
	+@$(STAMP) $@ --target $(HANDOFF)/fde_slice.spef --text "$(OPENROAD)" \
	  $(CHECK_DEF) scripts/extract_parasitics.tcl $(CHECK_LEFS) $(CHECK_KIT)/rcx_patterns.rules

$(HANDOFF)/fde_slice.spef: $(HANDOFF_STAMP)-spef
	mkdir -p $(@D) $(CHECKS)/raw
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_RC_RULES=$(CHECK_KIT)/rcx_patterns.rules CHECK_SPEF=$@ \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/extract_parasitics.tcl \
	  > $(CHECKS)/raw/extract.log 2>&1 || { tail -20 $(CHECKS)/raw/extract.log; rm -f $@; exit 1; }

# The clock and lane reports read the routed design and parasitics as they are built, like the checks of
# the hand-off views below, so that a damaged file is judged as it is and nothing is rebuilt around it.

# insertion, skew and port-register band of every clock at one corner, both modes
check-clocks: scripts/clock_report.py scripts/clock_report.tcl $(CHECK_SCRIPTS)
	$(PYTHON) scripts/clock_report.py --corner $(CORNER) --liberty $(CHECK_LIBS_$(CORNER)) $(CHECK_DESIGN) \
	  --sdc func=constraints/func.sdc shift=constraints/shift.sdc --report $(CHECKS)/clocks_$(CORNER).txt

# data-to-clock arrival of every receive lane at SS and FF
LANE_REPORT = $(PYTHON) scripts/lane_report.py --corners SS FF --liberty-ss $(CHECK_LIBS_SS) \
  --liberty-ff $(CHECK_LIBS_FF) --sdc constraints/func.sdc $(CHECK_DESIGN) --report $(CHECKS)/lanes.txt
LANE_SCRIPTS := scripts/lane_report.py scripts/lane_report.tcl $(CHECK_SCRIPTS)

lane-report: $(LANE_SCRIPTS)
	$(LANE_REPORT)

# hand-off views of the routed design
HANDOFF_MODELS := $(foreach view,fde_slice_ss fde_slice_ff fde_slice_shift_ss fde_slice_shift_ff,$(view).lib \
  $(view)_early.lib)
HANDOFF_VIEWS := fde_slice.gds fde_slice.lef $(HANDOFF_MODELS) fde_slice.v fde_slice.spef fde_slice_func.sdc \
  fde_slice_shift.sdc fde_slice_lanes.txt
HANDOFF_SESSION = CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SPEF=$(HANDOFF)/fde_slice.spef \
  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/handoff_views.tcl

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	ls -l $^

$(HANDOFF_STAMP)-gds: $(CHECK_DEF) FORCE
	+@$(STAMP) $@ --target $(HANDOFF)/fde_slice.gds $(CHECK_DEF) $(CHECK_GDS)

$(HANDOFF)/fde_slice.gds: $(HANDOFF_STAMP)-gds
	mkdir -p $(@D)
	cp $(CHECK_GDS) $@

# layout views and the functional SDC, whose port budgets name their reference registers once the tree is built
$(HANDOFF_STAMP)-views: $(CHECK_DEF) $(HANDOFF)/fde_slice.spef FORCE
	+@$(STAMP) $@ $(foreach view,fde_slice.lef fde_slice.v fde_slice_func.sdc,--target $(HANDOFF)/$(view)) \
	  --text "$(OPENROAD)" $(CHECK_DEF) $(HANDOFF)/fde_slice.spef constraints/func.sdc scripts/handoff_views.tcl \
	  scripts/load_design.tcl $(CHECK_LEFS) $(CHECK_LIBS_SS)

$(HANDOFF)/fde_slice.lef $(HANDOFF)/fde_slice.v $(HANDOFF)/fde_slice_func.sdc &: $(HANDOFF_STAMP)-views
	HANDOFF_LEF=$(HANDOFF)/fde_slice.lef HANDOFF_VERILOG=$(HANDOFF)/fde_slice.v \
	  HANDOFF_SDC=$(HANDOFF)/fde_slice_func.sdc CHECK_SDC=constraints/func.sdc CHECK_LIBS="$(CHECK_LIBS_SS)" \
	  CHECK_REFERENCE_PINS=1 $(HANDOFF_SESSION) > $(HANDOFF)/views.log 2>&1 || { tail -20 $(HANDOFF)/views.log; exit 1; }

$(HANDOFF_STAMP)-shift: $(CHECK_DEF) $(HANDOFF)/fde_slice.spef FORCE
	+@$(STAMP) $@ --target $(HANDOFF)/fde_slice_shift.sdc --text "$(OPENROAD)" \
	  $(CHECK_DEF) $(HANDOFF)/fde_slice.spef constraints/shift.sdc scripts/handoff_views.tcl scripts/load_design.tcl \
	  $(CHECK_LEFS) $(CHECK_LIBS_SS)

$(HANDOFF)/fde_slice_shift.sdc: $(HANDOFF_STAMP)-shift
	HANDOFF_SDC=$@ CHECK_SDC=constraints/shift.sdc CHECK_LIBS="$(CHECK_LIBS_SS)" CHECK_REFERENCE_PINS=1 \
	  $(HANDOFF_SESSION) > $(HANDOFF)/shift.log 2>&1 || { tail -20 $(HANDOFF)/shift.log; exit 1; }

# Each timing model comes from sessions with one corner and one mode. The first writes the delays as
# an SDF with the drivers of the constraints, so that the first cells see their slew. The second reads
# it back and writes the model without the drivers, which would otherwise add the clock port's driver
# to every arc. Both leave out the output loads, which the model's output tables add again.
$(HANDOFF_STAMP)-model-sdc-func $(HANDOFF_STAMP)-model-sdc-shift: $(HANDOFF_STAMP)-model-sdc-%: FORCE
	+@$(STAMP) $@ --target $(HANDOFF)/model_$*.sdc --target $(HANDOFF)/model_$*_driven.sdc \
	  --text "^set_load ^set_driving_cell" constraints/$*.sdc

$(HANDOFF)/model_func.sdc $(HANDOFF)/model_shift.sdc: $(HANDOFF)/model_%.sdc: $(HANDOFF_STAMP)-model-sdc-%
	mkdir -p $(@D)
	grep -v "^set_load" constraints/$*.sdc > $(HANDOFF)/model_$*_driven.sdc
	grep -v "^set_driving_cell" $(HANDOFF)/model_$*_driven.sdc > $@

# $(1) view, $(2) mode, $(3) corner; the late view goes with -max and the early one with -min
define model_rules
$$(HANDOFF_STAMP)-model-$(2)-$(3): $$(CHECK_DEF) $$(HANDOFF)/fde_slice.spef $$(HANDOFF)/model_$(2).sdc FORCE
	+@$$(STAMP) $$@ --target $$(HANDOFF)/$(1).lib --target $$(HANDOFF)/$(1)_early.lib \
	  --text "$$(OPENROAD) $(2) $(3)" $$(CHECK_DEF) $$(HANDOFF)/fde_slice.spef $$(HANDOFF)/model_$(2).sdc \
	  $$(HANDOFF)/model_$(2)_driven.sdc scripts/handoff_views.tcl scripts/derate_sdf.py scripts/merge_models.py \
	  scripts/early_view.py scripts/load_design.tcl $$(CHECK_LEFS) $$(CHECK_LIBS_$(3))

$$(HANDOFF)/$(1).lib $$(HANDOFF)/$(1)_early.lib &: $$(HANDOFF_STAMP)-model-$(2)-$(3)
	HANDOFF_DELAYS=$$(HANDOFF)/$(1).sdf CHECK_SDC=$$(HANDOFF)/model_$(2)_driven.sdc CHECK_MODE=$(2) \
	  CHECK_LIBS="$$(CHECK_LIBS_$(3))" $$(HANDOFF_SESSION) > $$(HANDOFF)/model_$(2)_$(3).log 2>&1 \
	  || { tail -20 $$(HANDOFF)/model_$(2)_$(3).log; exit 1; }
	HANDOFF_LIB=$$(HANDOFF)/$(1).lib HANDOFF_EARLY_LIB=$$(HANDOFF)/$(1)_early.lib HANDOFF_DELAYS=$$(HANDOFF)/$(1).sdf \
	  CHECK_SDC=$$(HANDOFF)/model_$(2).sdc CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$$(CHECK_LIBS_$(3))" \
	  $$(HANDOFF_SESSION) >> $$(HANDOFF)/model_$(2)_$(3).log 2>&1 || { tail -20 $$(HANDOFF)/model_$(2)_$(3).log; exit 1; }
	rm -f $$(HANDOFF)/$(1).sdf
endef

$(eval $(call model_rules,fde_slice_ss,func,SS))
$(eval $(call model_rules,fde_slice_ff,func,FF))
$(eval $(call model_rules,fde_slice_shift_ss,shift,SS))
$(eval $(call model_rules,fde_slice_shift_ff,shift,FF))

# The lane report goes along whatever its verdict; only a report that could not be made stops the hand-off.
$(HANDOFF_STAMP)-lanes: $(CHECK_DEF) $(HANDOFF)/fde_slice.spef FORCE
	+@$(STAMP) $@ --target $(HANDOFF)/fde_slice_lanes.txt --text "$(OPENROAD)" \
	  $(CHECK_DEF) $(CHECK_SPEF) constraints/func.sdc $(LANE_SCRIPTS) $(CHECK_LEFS) $(CHECK_LIBS_SS) $(CHECK_LIBS_FF)

$(HANDOFF)/fde_slice_lanes.txt: $(HANDOFF_STAMP)-lanes
	$(LANE_REPORT) > /dev/null || grep -q "^lanes SS FF: FAIL, [0-9]* misses$$" $(CHECKS)/lanes.txt
	cp $(CHECKS)/lanes.txt $@

# The checks of the hand-off views read what make handoff has built and rebuild nothing, so that a
# damaged view is judged as it is.
CHECK_LEF ?= $(HANDOFF)/fde_slice.lef
CHECK_PINS ?= build/flow/floorplan/pins.tcl

# abstract against the die, the pin script and the supply straps
check-abstract: scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $(CHECK_LEF) --def $(CHECK_DEF) --pins $(CHECK_PINS) \
	  --report $(CHECKS)/abstract.txt

# timing models against the flat block, port group by port group
CHECK_MODELS ?= func:SS=$(HANDOFF)/fde_slice_ss.lib func:FF=$(HANDOFF)/fde_slice_ff.lib \
  shift:SS=$(HANDOFF)/fde_slice_shift_ss.lib shift:FF=$(HANDOFF)/fde_slice_shift_ff.lib

MODEL_MODES ?= func shift

check-model: scripts/check_model.py scripts/check_model.tcl $(CHECK_SCRIPTS)
	$(PYTHON) scripts/check_model.py --sdc func=constraints/func.sdc shift=constraints/shift.sdc \
	  --model $(CHECK_MODELS) --modes $(MODEL_MODES) --liberty-ss $(CHECK_LIBS_SS) --liberty-ff $(CHECK_LIBS_FF) \
	  $(CHECK_DESIGN) --jobs $(CHECK_THREADS) --threads 1 --report $(CHECKS)/models.txt

# the lane report as a committed record of the current layout
lane-record: $(CHECK_DEF) $(CHECK_SPEF) $(LANE_SCRIPTS)
	$(LANE_REPORT) > /dev/null || grep -q "^lanes SS FF: FAIL, [0-9]* misses$$" $(CHECKS)/lanes.txt
	commit=$$(git rev-parse --short HEAD); record=runs/lanes_$$commit.txt; \
	{ echo "Per-lane report written by make lane-record (scripts/lane_report.py) at commit $$commit,"; \
	  echo "from $(CHECK_DEF) (sha256 $$(sha256sum $(CHECK_DEF) | cut -c1-12)) and $(CHECK_SPEF)."; \
	  echo; cat $(CHECKS)/lanes.txt; } > $$record; \
	echo "wrote $$record"

# The whole sign-off and every own check on the routed layout, and the checks against the earlier releases.
# Each check runs even after another has failed, so that the summary shows them all.
SIGNOFF_STEPS := check-cells check-floorplan scan-shift x-check check-clocks:SS check-clocks:FF lane-report \
  check-abstract check-model check-lef equiv-final
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SIGNOFF_SETTINGS := FLOORPLAN_CHECK_DEF=$(CHECK_DEF) CELLS_DEF=$(CHECK_DEF)
SIGNOFF_SUMMARY := $(CHECKS)/signoff_summary.txt
HANDOFF_JOBS ?= 2

signoff:
	$(SIGNOFF_MAKE) final sram-views
	$(SIGNOFF_MAKE) -j $(HANDOFF_JOBS) handoff earlier-releases
	mkdir -p $(CHECKS)
	rm -f $(SIGNOFF_SUMMARY) $(CHECKS)/signoff_failed
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CPUS) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff.log; \
	code=$${PIPESTATUS[0]}; \
	verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(CHECKS)/signoff.log | tail -1); \
	if [ $$code -eq 0 ]; then outcome=pass; else outcome=FAIL; touch $(CHECKS)/signoff_failed; fi; \
	printf "%-26s %-5s %s\n" "signoff run" $$outcome "$${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY)
	for step in $(SIGNOFF_STEPS); do \
	  target=$${step%%:*}; corner=""; [ "$$target" = "$$step" ] || corner=$${step#*:}; \
	  if $(SIGNOFF_MAKE) $$target $(SIGNOFF_SETTINGS) $${corner:+CORNER=$$corner}; then outcome=pass; \
	  else outcome=FAIL; touch $(CHECKS)/signoff_failed; fi; \
	  printf "%-26s %s\n" "$$target $$corner" $$outcome >> $(SIGNOFF_SUMMARY); \
	done
	echo; echo "sign-off summary"; cat $(SIGNOFF_SUMMARY)
	[ ! -e $(CHECKS)/signoff_failed ]

# The chip's abstract is release 1.0's, so the LEF must equal the one that release 1.0's layout gives.
# make earlier-releases builds that one.
check-lef:
	@if cmp $(RELEASE_1.0_LEF) $(HANDOFF)/fde_slice.lef; then \
	  echo "lef: PASS, the abstract equals release 1.0's"; \
	else echo "lef: FAIL, the abstract differs from release 1.0's"; exit 1; fi

# Layout tables of the integration notes, from the routed DEF, the chain record and both clock reports.
# The clock reports come from make check-clocks CORNER=SS and CORNER=FF, and the script stops if either is
# missing or older than the layout.
INTEGRATION_TABLES := doc/integration_tables.rst

.PHONY: integration-tables
integration-tables: $(CHECK_DEF) $(CHECK_CHAINS) scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --chains $(CHECK_CHAINS) \
	  --clocks $(CHECKS)/clocks_SS.txt $(CHECKS)/clocks_FF.txt --stamps $(STAMPS) --out $(INTEGRATION_TABLES)
