# Clock trees and receive lanes at one corner: latency and skew of each clock, registers on port
# paths against their clock's mean, clock slew at the registers, and data minus clock on each lane

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(TIMING_RC)
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/lanes.tcl

set corner $::env(TIMING_CORNER)
set block [ord::get_db_block]
set report [open $::env(TIMING_OUT)/clocks.$::env(TIMING_MODE).$corner.txt w]
puts $report "clock      corner   registers  mean ps  min ps  max ps  skew ps  slew ps  port registers  farthest ps"

set inputs [get_ports -quiet {cap_in_* reg_req reg_write reg_addr* reg_wdata* rx*_data* rx*_frame scan_in*}]
set outputs [get_ports -quiet {out_* cap_out_* reg_ack reg_rdata* scan_out*}]
set at_ports [port_registers $inputs $outputs]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set sinks [clock_sinks $clock $corner]
  if {![dict size $sinks]} continue
  set latencies [dict values $sinks]
  set clock_mean [mean $latencies]
  set farthest 0.0
  set count 0
  set slew 0.0
  dict for {iterm latency} $sinks {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    if {![dict exists $at_ports [$iterm getInst]]} continue
    incr count
    if {abs($latency - $clock_mean) > abs($farthest)} {
      set farthest [expr {$latency - $clock_mean}]
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-10s %-7s %9d %8.1f %7.1f %7.1f %8.1f %8.1f %15d %+12.1f" $clock $corner [llength $latencies] \
    $clock_mean $low $high [expr {$high - $low}] $slew $count $farthest]
}

# per-lane data minus clock, functional mode only
if {[llength [get_clocks -quiet rxa_clk]]} {
  puts $report "\nlane          flop                              edge  data ps  clock ps  data-clock ps"
  dict for {band ports} $lane_ports {
    set lane_means {}
    foreach port $ports {
      set offsets {}
      foreach flop [lane_flops $port] {
        set data [lane_data_delay $port $flop $corner]
        set clock [clock_latency [$flop findITerm CLK] ${band}_clk $corner]
        set edge rise
        foreach item [pin_arrivals [sta::db_to_sta_pin [$flop findITerm CLK]] $corner] {
          if {[lrange $item 1 2] eq {v r}} {
            set edge fall
          }
        }
        lappend offsets [expr {$data - $clock}]
        puts $report [format "%-13s %-33s %-5s %7.1f %9.1f %+14.1f" $port [string map {\\ {}} [$flop getName]] $edge \
          $data $clock [expr {$data - $clock}]]
      }
      lappend lane_means [mean $offsets]
    }
    set all [lsort -real $lane_means]
    puts $report [format "%-13s band spread %.1f ps, lanes from %+.1f to %+.1f ps\n" $band \
      [expr {[lindex $all end] - [lindex $all 0]}] [lindex $all 0] [lindex $all end]]
  }
}
close $report
