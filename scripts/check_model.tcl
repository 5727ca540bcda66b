# Worst setup and hold slack of each port group, on the flat layout or on a timing model in its wrapper

if {$::env(CHECK_KIND) eq "flat"} {
  source [file join [file dirname [info script]] load_design.tcl]
  set design $::env(CHECK_DEF)

  # as for the shift model, whose chain tails sit behind clock gates held open by scan_en
  if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
} else {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_liberty -max $::env(CHECK_MODEL)
  read_liberty -min $::env(CHECK_MODEL_EARLY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design fde_slice_wrapper
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set design $::env(CHECK_MODEL)

  # The model carries the block's own derates in its arcs.
  set model_cells [get_lib_cells */fde_slice]
  set_timing_derate -cell_delay -early 1.0 $model_cells
  set_timing_derate -cell_delay -late 1.0 $model_cells
}

set raw [open $::env(CHECK_RAW) w]
puts $raw "session $::env(CHECK_CORNER) $::env(CHECK_MODE) $design $::env(CHECK_KIND)"

foreach {group side patterns} $::env(CHECK_GROUPS) {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "group $group matches no port"
  }
  foreach check {setup hold} delay {max min} {
    set worst none
    set start -
    set end -
    foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    puts $raw "group $group $check $worst $start $end"
  }
}

puts $raw "end"
close $raw
