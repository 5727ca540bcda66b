# Supply grid: M1 and M2 rails, straps up to M9, M5 straps over the SRAMs

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh above them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Likewise for V8, whose default arrays fail the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins run across the macro, so dense M5 straps over it pick them up
# The straps keep 0.5 um from both edges. A pair of straps at the pin edge put its M4 via landings
# 32 nm from the wires into the pins, under the deck's 40 nm (M4.S.2), and the edge with the pins
# depends on the macro's orientation.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_pair [expr {0.12 + 0.072 + 0.12}]
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  set pairs [expr {int(floor(($width - 2 * 0.5 - $strap_pair) / 1.08)) + 1}]
  define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid sram_$master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5 -number_of_straps $pairs
  add_pdn_connect -grid sram_$master -layers {M4 M5}
  add_pdn_connect -grid sram_$master -layers {M5 M6}
}
