# Data and clock arrival at each receive lane's capture flops, one corner, as raw lines for lane_report.py

source [file join [file dirname [info script]] load_design.tcl]

set raw [open $::env(CHECK_RAW) w]
puts $raw "session $::env(CHECK_CORNER) $::env(CHECK_MODE) $::env(CHECK_DEF) $parasitics"

# register data pins
set register_data {}
foreach pin [all_registers -data_pins] {
  dict set register_data [get_full_name $pin] 1
}

foreach band {rxa rxb} {
  set clock ${band}_clk
  set source [get_ports $clock]
  lassign [edge_arrival $source $clock ^] rise_origin
  lassign [edge_arrival $source $clock v] - - fall_origin
  set clock_pins {}
  foreach edge {^ v} selector {-rise_clock -fall_clock} {
    foreach pin [all_registers $selector $clock -clock_pins] {
      dict set clock_pins [get_full_name [$pin instance]] [list $pin $edge]
    }
  }
  puts $raw "clock $clock $rise_origin $fall_origin"

  foreach port [get_ports [list ${band}_data\[*\] ${band}_frame]] {
    set lane [get_full_name $port]
    lassign [edge_arrival $port $clock ^] port_rise_early port_rise_late port_fall_early port_fall_late
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set name [get_full_name $pin]
      set instance [get_full_name [$pin instance]]
      if {![dict exists $register_data $name] || ![dict exists $clock_pins $instance]} {
        puts $raw "other $lane $name"
        continue
      }

      # data from the pin: arrival at D less the input delay at the port, for each transition
      lassign [edge_arrival $pin $clock ^] rise_early rise_late fall_early fall_late
      set data [format "%.3f %.3f %.3f %.3f" \
        [expr {$rise_early - $port_rise_early}] [expr {$rise_late - $port_rise_late}] \
        [expr {$fall_early - $port_fall_early}] [expr {$fall_late - $port_fall_late}]]

      # clock from its pin, on the edge that this flop captures
      lassign [dict get $clock_pins $instance] clock_pin edge
      set origin [expr {$edge eq "^" ? $rise_origin : $fall_origin}]
      set latency [sink_latency $clock_pin $clock $edge $origin]
      if {$latency eq ""} {
        error "$clock does not reach [get_full_name $clock_pin]"
      }
      puts $raw "lane $clock $lane $edge $name $data [format "%.3f %.3f" {*}$latency]"
    }
  }
}

puts $raw "end"
close $raw
