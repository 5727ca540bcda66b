# Power, area, hold-buffer and clock-gating baseline of the routed slice, and its hold correlation with sign-off,
# included by the top Makefile after mk/checks.mk

# The sign-off folder must hold a passed power group on the layout in CHECK_DEF:
#   signoff run signoff/fde_slice.toml --only power --out $(BASELINE_SIGNOFF)
# Its activity, parasitics, power table and Liberty copies are read as they are.
BASELINE_RELEASE ?= 1.2
BASELINE_SIGNOFF ?= build/signoff/power$(subst .,,$(BASELINE_RELEASE))
BASELINE_CHECKS ?= build/checks/$(BASELINE_RELEASE)
BASELINE_JOBS ?= 3
BASELINE_SCRIPTS := scripts/recovery_baseline.py scripts/recovery_power.tcl scripts/recovery_hold.tcl $(CHECK_SCRIPTS)
BASELINE_VIEWS := $(foreach master,$(CHECK_SRAMS),build/views/$(master).lib)

# the kit's cells with the SRAM views that sign-off reads
baseline_libs = $(filter-out $(foreach master,$(CHECK_SRAMS),%/$(master).lib),$(CHECK_LIBS_$(1))) $(BASELINE_VIEWS)

.PHONY: recovery-baseline

recovery-baseline: $(BASELINE_SCRIPTS) $(BASELINE_VIEWS)
	mkdir -p $(BASELINE_CHECKS)/raw
	$(PYTHON) scripts/recovery_baseline.py --signoff $(BASELINE_SIGNOFF) --def $(CHECK_DEF) --lef $(CHECK_LEFS) \
	  --liberty-ss $(call baseline_libs,SS) --liberty-ff $(call baseline_libs,FF) \
	  --sdc func=constraints/func.sdc shift=constraints/shift.sdc --limits signoff/fde_slice.limits.toml \
	  --work $(BASELINE_CHECKS)/raw --openroad $(OPENROAD) --threads 1 --jobs $(BASELINE_JOBS) \
	  --report $(BASELINE_CHECKS)/baseline.txt

# Hold slack of the flow's routed timing against sign-off's, pin by pin, on the same layout. The sign-off
# folder must hold a slack run on the layout that the flow timed:
#   signoff run signoff/fde_slice.toml --only slack --out $(CORRELATION_SIGNOFF)
CORRELATION_FLOW ?= build/flow/eco
CORRELATION_SIGNOFF ?= build/signoff/slack$(subst .,,$(BASELINE_RELEASE))
CORRELATION_UNDER ?= 30
CORRELATION_SPREAD ?= 2

.PHONY: hold-correlation

hold-correlation: scripts/hold_correlation.py
	mkdir -p $(BASELINE_CHECKS)
	$(PYTHON) scripts/hold_correlation.py --flow $(CORRELATION_FLOW) --signoff $(CORRELATION_SIGNOFF) \
	  --under $(CORRELATION_UNDER) --spread-allowance $(CORRELATION_SPREAD) \
	  --margin $$(sed -n 's/^export ECO_HOLD_MARGIN = //p' flow/config.mk) \
	  --pairs $(BASELINE_CHECKS)/hold_pairs.tsv --report $(BASELINE_CHECKS)/hold_correlation.txt

# The same difference taken apart on func at FF: the flow's parasitics against sign-off's in one timer,
# each endpoint's path split into launch clock, data, capture clock, pessimism removal and hold time.
PARTS_DIR := $(BASELINE_CHECKS)/parts
PARTS_LIBS = $(call baseline_libs,FF)

# $(1) timer, $(2) SPEF, $(3) report
define hold_paths
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(PARTS_LIBS)" CHECK_SPEF=$(2) \
	  CHECK_SDC=constraints/func.sdc CHECK_RAW=$(3) $(1) -exit -no_init -threads 1 scripts/hold_paths.tcl \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

.PHONY: hold-parts

hold-parts: hold-correlation scripts/hold_paths.tcl scripts/hold_parts.py $(CHECK_SCRIPTS)
	mkdir -p $(PARTS_DIR)
	$(call hold_paths,$(OPENROAD),$(CORRELATION_FLOW)/routed.spef,$(PARTS_DIR)/flow_spef.rpt)
	$(call hold_paths,$(OPENROAD),$(CORRELATION_SIGNOFF)/parasitics/FF.spef,$(PARTS_DIR)/signoff_spef.rpt)
	$(PYTHON) scripts/hold_parts.py --first $(PARTS_DIR)/flow_spef.rpt --second $(PARTS_DIR)/signoff_spef.rpt \
	  --names "flow's parasitics" "sign-off's parasitics" --pairs $(BASELINE_CHECKS)/hold_pairs.tsv \
	  --equal second signoff_ps --report $(PARTS_DIR)/parasitics.txt
