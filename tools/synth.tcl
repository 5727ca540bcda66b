# gatesyn script: fde_slice at the slow corner, for the layout flow

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first since the first one sets the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers pair by name and keep their polarity, so the rtl check and eqcheck can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Scan flops replace the plain ones after the floorplan and need about 20 ps more setup, which
# synthesis leaves for them on the 1 GHz clocks.
set_clock_uncertainty -setup 50 [get_clocks {core_clk mem_clk}]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/fde_slice.v
