# Clock arrival at every register and SRAM clock pin, one mode at one corner, as raw lines for clock_report.py

source [file join [file dirname [info script]] load_design.tcl]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves every gated
# register unclocked in shift. scan_en feeds no clock path but through those gates, so it is freed here.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

set raw [open $::env(CHECK_RAW) w]
puts $raw "session $::env(CHECK_CORNER) $::env(CHECK_MODE) $::env(CHECK_DEF) $parasitics"

# registers on the port paths that sign-off holds to the mean arrival
set port_group {}
foreach pin [get_fanout -from [get_ports -quiet {cap_in_*}] -endpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set port_group [get_full_name [$pin instance]] capture_bus
  }
}
foreach pin [get_fanin -to [get_ports -quiet {cap_out_*}] -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set port_group [get_full_name [$pin instance]] capture_bus
  }
}
foreach pin [get_fanin -to [get_ports -quiet {out_*}] -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set port_group [get_full_name [$pin instance]] out_port
  }
}

# SRAMs, which the timer counts among the registers; they are reported apart
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set masters [[$instance getMaster] getName] 1
  }
}
set macros {}
foreach master [dict keys $masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict set macros [get_full_name $cell] $cell
  }
}

# registers, by the source edge that clocks them
set clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  lassign [edge_arrival $source $name ^] rise_origin
  lassign [edge_arrival $source $name v] - - fall_origin
  puts $raw "clock $name [get_property $clock period] [get_full_name $source]"

  foreach edge {^ v} selector {-rise_clock -fall_clock} origin [list $rise_origin $fall_origin] {
    foreach pin [all_registers $selector $name -clock_pins] {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $macros $instance]} continue
      set latency [sink_latency $pin $name $edge $origin]
      if {$latency eq ""} continue
      set group [expr {[dict exists $port_group $instance] ? [dict get $port_group $instance] : "-"}]
      puts $raw "sink $name register $edge $group [get_full_name $pin] [format "%.3f %.3f" {*}$latency]"
      dict set clocked [get_full_name $pin] 1
    }
  }
}

# SRAM clock pins, write clocks included
foreach cell [dict values $macros] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set source [lindex [get_property $clock sources] 0]
      lassign [edge_arrival $source $name ^] origin
      set latency [sink_latency $pin $name ^ $origin]
      if {$latency ne ""} {
        puts $raw "sink $name macro ^ - [get_full_name $pin] [format "%.3f %.3f" {*}$latency]"
      }
    }
  }
}

# registers that no clock of this mode reaches
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![dict exists $macros [get_full_name [$pin instance]]]} {
    puts $raw "unclocked [get_full_name $pin]"
  }
}

puts $raw "end"
close $raw
