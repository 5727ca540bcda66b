# fde_slice: model, bench, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fde_slice.toml
SIGNOFF_CPUS ?= 4

.PHONY: sram-views all cases test-model test-units bench mutants coverage early check-cells picture ci

all: place

include mk/stamps.mk
include tools/flow.mk
include tools/equiv_release.mk
include tools/sim.mk
include mk/checks.mk
include mk/recovery.mk
include tools/power.mk
include mk/releases.mk

# reference model and the bench's vectors
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/model

test-units:
	tests/unit/fft/run.sh 12
	$(MAKE) -C tests/unit/freq all
	$(MAKE) -C tests/unit/freq WORD_BITS=14 output output_limit
	tests/unit/front/run.sh
	tests/unit/clip/run.sh

# SRAM views without internal power, which the power check would count on top of the specified 1.5 mW
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),build/views/$(master).lib)
sram-views: $(SRAM_VIEWS)

$(STAMPS)/sram-views: FORCE
	+@$(STAMP) $@ $(addprefix --target ,$(SRAM_VIEWS)) scripts/sram_views.py \
	  $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)

$(SRAM_VIEWS): $(STAMPS)/sram-views
	$(PYTHON) scripts/sram_views.py --out build/views \
	  --lib $(foreach master,$(SRAM_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)

# sign-off groups that need only the sources
bench: sram-views
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CPUS) --out build/signoff/bench

mutants: sram-views
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_CPUS) --out build/signoff/mutants

coverage: sram-views
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_CPUS) --out build/signoff/coverage

# constraints and taps on the placed design
early: $(FLOW_PLACED_DEF) sram-views
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_DEF) -j $(SIGNOFF_CPUS)

# SLVT share, utilization and outline of the placed design
CELLS_DEF ?= $(FLOW_PLACED_DEF)
check-cells: $(CELLS_DEF)
	$(PYTHON) scripts/check_cells.py --def $(CELLS_DEF) --lef $(FLOORPLAN_LEFS) --report $(CHECKS)/cells.txt

# layout picture for the README, from the routed DEF
picture: $(CHECK_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath doc/figures/layout.png) \
	  openroad -gui -exit scripts/layout_picture.tcl > build/picture.log 2>&1 || { tail -5 build/picture.log; exit 1; }

ci:
	.ci/run
