# Unit benches of the frequency-domain units: make -C tests/unit/freq [WORD_BITS=n] [bench ...]
REPOSITORY := $(abspath ../../..)
WORD_BITS ?= 12
BUILD ?= $(REPOSITORY)/build/freq/w$(WORD_BITS)
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

RTL := $(REPOSITORY)/rtl
PACKAGE := $(BUILD)/fde_pkg.sv
SOURCES := $(PACKAGE) \
  $(RTL)/fde_clock_gate.sv \
  $(REPOSITORY)/tests/models/ICGx1_ASAP7_75t_R.sv \
  $(RTL)/macros/fakeram7_256x32.sv \
  $(RTL)/macros/fakeram_256x64.sv \
  $(RTL)/fde_ram_spectrum.sv \
  $(RTL)/fde_ram_calibration.sv \
  $(RTL)/fde_complex_multiply.sv \
  $(RTL)/fde_blender_delay.sv \
  $(RTL)/fde_blender_weight.sv \
  $(RTL)/fde_blender_angle.sv \
  $(RTL)/fde_phasor.sv \
  $(RTL)/fde_cordic_vector.sv \
  $(RTL)/fde_tracker_fit.sv \
  $(RTL)/fde_separator.sv \
  $(RTL)/fde_blender.sv \
  $(RTL)/fde_pilot_tracker.sv \
  $(RTL)/fde_output.sv

BENCHES := separator phasor vector output output_limit tracker blender_identity blender_random blender_saturating chain

.PHONY: all $(BENCHES)
all: $(BENCHES)

# The package is copied so that other word lengths can be built beside the committed one.
$(PACKAGE): $(RTL)/fde_pkg.sv
	mkdir -p $(BUILD)
	sed 's/WORD_BITS = [0-9]*/WORD_BITS = $(WORD_BITS)/' $< > $@

define build
$(BUILD)/obj_$(1)/Vtb_$(1): tb_$(1).sv $(SOURCES)
	$(VERILATOR) --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_$(1) -Mdir $(BUILD)/obj_$(1) $(SOURCES) $$<
endef

$(foreach name,separator phasor vector output output_limit tracker blender chain,$(eval $(call build,$(name))))

define bench
$(1): $(BUILD)/obj_$(2)/Vtb_$(2)
	$(PYTHON) unit_vectors.py $(3) --word-bits $(WORD_BITS) --out $(BUILD)/$(1)
	$(BUILD)/obj_$(2)/Vtb_$(2) +vectors=$(BUILD)/$(1)
endef

$(eval $(call bench,separator,separator,separator))
$(eval $(call bench,phasor,phasor,phasor))
$(eval $(call bench,vector,vector,vector))
$(eval $(call bench,output,output,output))
$(eval $(call bench,tracker,tracker,tracker))
$(eval $(call bench,blender_identity,blender,blender --table identity))
$(eval $(call bench,blender_random,blender,blender --table random))
$(eval $(call bench,blender_saturating,blender,blender --table saturating))
$(eval $(call bench,chain,chain,chain))

# directed, without vectors; a run that ends before its verdict fails
output_limit: $(BUILD)/obj_output_limit/Vtb_output_limit
	$< > $(BUILD)/output_limit.log 2>&1; status=$$?; grep -E "^(PASS|ERROR|W=)|%Error" $(BUILD)/output_limit.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS" $(BUILD)/output_limit.log
