# Hand-off views of the routed slice; each HANDOFF_* variable that is set names one view to write

source [file join [file dirname [info script]] load_design.tcl]

proc wanted {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}

if {[wanted HANDOFF_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# Fill, taps and decaps have no function, so the netlist leaves them out.
if {[wanted HANDOFF_VERILOG]} {
  set physical {}
  foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { [$instance getMaster] getName }]] {
    if {[string match {FILLER*} $master] || [string match {DECAP*} $master] || [string match {TAPCELL*} $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_VERILOG)
}

if {[wanted HANDOFF_SDC]} {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
}

if {[wanted HANDOFF_LIB]} {
  write_timing_model -library_name fde_slice_[string tolower $::env(CHECK_CORNER)] -cell_name fde_slice \
    $::env(HANDOFF_LIB)
}
