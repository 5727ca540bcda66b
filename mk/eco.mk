# Release 1.1: the patched copy of the sources, included by the top Makefile
#
# Release 1.0's sources stay as they are. The ECO's changes to the RTL, the model and the bench are patches in
# eco/, applied in this order to a copy in build/eco1/src, whose vectors the patched model writes.

ECO1 := build/eco1
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_COPIED := design.json rtl model tb tests/model tests/unit
ECO1_DESIGN := $(ECO1)/design.json
ECO1_CONFIG := signoff/fde_slice_eco1.toml

.PHONY: eco1-source eco1-bench eco1-units eco1-model

eco1-source: $(ECO1_DESIGN)

$(STAMPS)/eco1-source: FORCE
	+@$(STAMP) $@ --target $(ECO1_DESIGN) --target $(ECO1)/rtl_files.txt scripts/eco_source.py $(ECO1_PATCHES) \
	  $(ECO1_COPIED)

$(ECO1_DESIGN) $(ECO1)/rtl_files.txt &: $(STAMPS)/eco1-source
	mkdir -p $(ECO1)
	$(PYTHON) scripts/eco_source.py --out $(ECO1) $(ECO1_PATCHES) > $(ECO1)/source.log 2>&1 \
	  || { tail -20 $(ECO1)/source.log; exit 1; }
	tail -1 $(ECO1)/source.log

# the patched model's own tests, and the unit benches of the copy
eco1-model: $(ECO1_DESIGN)
	cd $(ECO1)/src && $(PYTHON) -m pytest -q tests/model

eco1-units: $(ECO1_DESIGN)
	$(ECO1)/src/tests/unit/clip/run.sh

# sign-off's lock, design and bench checks on the patched copy
eco1-bench: $(ECO1_DESIGN) sram-views
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CPUS) --out build/signoff/eco1-bench
