# Power estimate of one layout stage in the layout tool's session, included by the top Makefile after
# mk/recovery.mk

# The activity comes from a sign-off power run on release 1.2's final layout over the streaming window:
#   signoff run signoff/fde_slice.toml --only power --out $(ESTIMATE_SIGNOFF)
# A routed database without a SPEF of its own (ESTIMATE_STAGE=route) is extracted first.
ESTIMATE_STAGE ?= grt
ESTIMATE_NAME ?= $(ESTIMATE_STAGE)
ESTIMATE_SIGNOFF ?= build/signoff/power12w
ESTIMATE_ACTIVITY ?= $(ESTIMATE_SIGNOFF)/activity/activity.tcl
ESTIMATE_MIN_ANNOTATED ?= 90
ESTIMATE_OUT := $(FLOW_BUILD)/power
estimate_database_place := 3_place
estimate_database_cts := 4_cts
estimate_database_grt := 5_1_grt
estimate_database_route := 5_route
estimate_database_final := 6_final
ESTIMATE_DB ?= $(FLOW_RESULTS)/$(estimate_database_$(ESTIMATE_STAGE)).odb
estimate_spef_route := $(ESTIMATE_OUT)/$(ESTIMATE_NAME).spef
estimate_spef_final := $(FLOW_RESULTS)/6_final.spef
ESTIMATE_SPEF ?= $(estimate_spef_$(ESTIMATE_STAGE))
ESTIMATE_SRAM_MW = $$($(PYTHON) -c "import tomllib; \
  power = tomllib.load(open('signoff/fde_slice.limits.toml', 'rb'))['power']['macro_mw']; \
  print(*(f'{master} {mw}' for master, mw in power.items()))")

.PHONY: power-estimate

power-estimate: $(BASELINE_VIEWS)
	mkdir -p $(ESTIMATE_OUT)
	$(if $(filter $(estimate_spef_route),$(ESTIMATE_SPEF)), \
	  EXTRACT_DB=$(ESTIMATE_DB) EXTRACT_RULES=$(ASAP7_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(ESTIMATE_SPEF) \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(ESTIMATE_OUT)/$(ESTIMATE_NAME).extract.log 2>&1 \
	  || { tail -20 $(ESTIMATE_OUT)/$(ESTIMATE_NAME).extract.log; exit 1; })
	ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF="$(ESTIMATE_SPEF)" \
	ESTIMATE_LIBS="$(call baseline_libs,SS)" ESTIMATE_SDC=constraints/func.sdc ESTIMATE_RC=$(ASAP7_DIR)/setRC.tcl \
	ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_SRAM_MW="$(ESTIMATE_SRAM_MW)" \
	ESTIMATE_MIN_ANNOTATED=$(ESTIMATE_MIN_ANNOTATED) ESTIMATE_REPORT=$(ESTIMATE_OUT)/$(ESTIMATE_NAME).txt \
	  $(FLOW_PIN) $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/power_estimate.tcl > $(ESTIMATE_OUT)/$(ESTIMATE_NAME).log 2>&1 \
	  || { tail -5 $(ESTIMATE_OUT)/$(ESTIMATE_NAME).log; exit 1; }
	grep -h "^power estimate:" $(ESTIMATE_OUT)/$(ESTIMATE_NAME).log
