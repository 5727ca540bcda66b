# Supply check, then the placed design as DEF and netlist

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
