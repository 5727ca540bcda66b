# Release 1.1: synthesis of the patched copy, with release 1.0's script and settings

ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/fde_slice.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# The copy's RTL is known only once eco1-source has run, so its list is read when the stamp is made.
$(STAMPS)/eco1-synth: $(ECO1_DESIGN) FORCE
	+@$(STAMP) $@ --target $(ECO1_NETLIST) --text "$(GATESYN) $(SYNTH_DONT_USE)" \
	  $$(cat $(ECO1)/rtl_files.txt) constraints/func.sdc tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

$(ECO1_NETLIST): $(STAMPS)/eco1-synth
	mkdir -p $(@D)
	SYNTH_TOP=fde_slice SYNTH_RTL="$$(cat $(ECO1)/rtl_files.txt)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	/usr/bin/time -f "synthesis: %e s, %M kB" $(FLOW_PIN) $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|synthesis:" $(@D)/synth.log
