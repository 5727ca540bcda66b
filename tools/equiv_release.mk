# Equivalence of two routed netlists of the slice, included by the top Makefile after tools/flow.mk

EQUIV_GOLDEN ?= build/release/1.2/build/flow/final/fde_slice.v
EQUIV_REVISED ?= $(FLOW_FINAL)/fde_slice.v
EQUIV_RELEASE_DIR := build/equiv-release
EQUIV_RELEASE_BUDGET ?= 1800
EQUIV_RELEASE_SCRIPTS := tools/equiv_netlist.py tools/equiv_summary.py

.PHONY: equiv-release

equiv-release: $(EQUIV_RELEASE_DIR)/summary.txt

$(STAMPS)/equiv-release: $(EQUIV_GOLDEN) $(EQUIV_REVISED) FORCE
	+@$(STAMP) $@ --target $(EQUIV_RELEASE_DIR)/summary.txt --text "$(EQCHECK) $(EQUIV_RELEASE_BUDGET)" \
	  $(EQUIV_GOLDEN) $(EQUIV_REVISED) $(EQUIV_RELEASE_SCRIPTS) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

# Registers pair by name, one to one, with scan_en and scan_mode held low. The scan outputs are left out
# because the chain order differs between layouts. Both netlists come from the same synthesis, so their clock
# gates pair as registers do and are compared as they stand.
# The tool's own budget ends the search. The outer time-out only catches a run that hangs past it.
# A failed run removes its stamp, so the next call runs again and the failing report stays readable.
$(EQUIV_RELEASE_DIR)/summary.txt: $(STAMPS)/equiv-release
	rm -rf $(@D)
	mkdir -p $(@D)/in
	for side in golden:$(EQUIV_GOLDEN) revised:$(EQUIV_REVISED); do \
	  name=$${side%%:*}; netlist=$${side#*:}; \
	  $(PYTHON) tools/equiv_netlist.py $$netlist $(@D)/in/$$name.v fde_slice scan_out || exit 1; \
	done
	{ echo "input_paths:"; \
	  echo "  - in/golden.v"; \
	  echo "  - in/revised.v"; \
	  echo "verilog_design1_top: 'fde_slice'"; \
	  echo "verilog_design2_top: 'fde_slice'"; \
	  echo "liberty_files: [$$(echo $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'mem_clk', 'rxa_clk', 'rxb_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "max_reported_differences: 100000"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_RELEASE_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && /usr/bin/time -o time.txt -f "equivalence: %e s, %M kB" \
	  timeout --kill-after=60 $$(($(EQUIV_RELEASE_BUDGET) + 600)) \
	  $(FLOW_PIN) $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code
	cat $(@D)/time.txt
	$(PYTHON) tools/equiv_summary.py $(@D)/report.json $(@D)/summary.partial --exit-code $$(cat $(@D)/exit_code) \
	  --golden $(EQUIV_GOLDEN) --revised $(EQUIV_REVISED) || { mv -f $(@D)/summary.partial $@; rm -f $<; exit 1; }
	mv $(@D)/summary.partial $@
