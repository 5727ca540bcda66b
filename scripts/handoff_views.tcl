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

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves the chain
# tails unclocked in shift and scan_out without an arc. The shift models are written with scan_en free.
if {([wanted HANDOFF_DELAYS] || [wanted HANDOFF_LIB]) && [wanted CHECK_MODE] && $::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Delays for the timing models, with the port drivers' slew. The model keeps one clock-to-output delay,
# the latest, which would hide hold misses at the top, so the early and late arrival at each output go
# along too. They give the early view, which the top reads with -min.
if {[wanted HANDOFF_DELAYS] && ![wanted HANDOFF_LIB]} {
  write_sdf -no_timestamp -digits 4 $::env(HANDOFF_DELAYS)

  set arrivals [open [file rootname $::env(HANDOFF_DELAYS)].arrivals w]
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      set source [get_full_name [lindex [get_property $clock sources] 0]]
      foreach edge {^ v} {
        set times [edge_arrival $port [get_name $clock] $edge]
        if {[lindex $times 0] ne "---" || [lindex $times 2] ne "---"} {
          puts $arrivals "[get_full_name $port] $source $edge $times"
        }
      }
    }
  }
  close $arrivals
}

if {[wanted HANDOFF_LIB]} {
  set scratch [file rootname $::env(HANDOFF_LIB)]
  set here [file dirname [info script]]

  # write_timing_model sets the derates aside, so the model would lose the block's own 5% OCV. It is
  # put into the delays instead: the min and max of the SDF are scaled by the early and late derates of
  # the constraints and read back. The arcs then hold late data against early clock for setup and the
  # reverse for hold. The nets from the ports keep the delays of this session, without drivers, since
  # with a driver their delay holds part of its charge, which the top counts again in the driver.
  write_sdf -no_timestamp -digits 4 $scratch.undriven.sdf
  exec python3 $here/derate_sdf.py --sdc $::env(CHECK_SDC) --sdf $::env(HANDOFF_DELAYS) \
    --port-nets $scratch.undriven.sdf --out $scratch.derated.sdf
  write_sdc -no_timestamp $scratch.sdc

  set library [file rootname [file tail $::env(HANDOFF_LIB)]]
  read_sdf $scratch.derated.sdf
  write_timing_model -library_name $library -cell_name fde_slice $scratch.clocked.lib

  # Ports under set_max_delay -ignore_clock_latency are bounded without the clock tree, but the model
  # folds the tree into every arc. Their pins are taken from a model written with ideal clocks.
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $library -cell_name fde_slice $scratch.ideal.lib

  # The model gives each input the load of the late analysis, with the high end of each cell pin's
  # capacitance range. Early paths see the low end, so a driver at the top would bring data from the
  # inputs later than in the flat block. The early view takes each data input's early load.
  set loads [open $scratch.loads w]
  foreach port [all_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net ne "NULL"} {
      puts $loads "[get_full_name $port] [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] min]]"
    }
  }
  close $loads

  exec python3 $here/merge_models.py --base $scratch.clocked.lib --take $scratch.ideal.lib --sdc $scratch.sdc \
    --out $::env(HANDOFF_LIB)
  exec python3 $here/early_view.py --base $::env(HANDOFF_LIB) --arrivals $scratch.arrivals --loads $scratch.loads \
    --sdc $scratch.sdc --out $::env(HANDOFF_EARLY_LIB)
  file delete $scratch.arrivals $scratch.loads $scratch.undriven.sdf $scratch.derated.sdf $scratch.sdc \
    $scratch.clocked.lib $scratch.ideal.lib
}
