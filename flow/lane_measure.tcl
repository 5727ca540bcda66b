# Receive lanes of a routed design at one corner, with Vt trials of the lane cells on request

foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)
source [file dirname [info script]]/lanes.tcl

set corner $::env(LANE_CORNER)
set block [ord::get_db_block]
set db [ord::get_db]

# Early and late arrival of one edge of a clock at a pin, as {rise_early rise_late fall_early fall_late},
# with "---" for a transition that the edge never brings.
proc edge_arrival {pin clock edge} {
  sta::with_output_to_variable text { report_arrival -digits 3 $pin }
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock [string map {^ \\^} $edge]]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {--- --- --- ---}
  }
  list $rise_early $rise_late $fall_early $fall_late
}

proc midway {early late} {
  expr {($early + $late) / 2.0}
}

# Data minus clock at each capture flop of a band, as the lane report counts it: data from the pin
# to D, midway between early and late and averaged over both transitions, against the clock from its
# pin to the flop on the edge that the flop captures. Each item is {lane edge early late centre data clock}.
proc band_offsets {band} {
  set clock ${band}_clk
  set source [get_ports $clock]
  set origins [dict create ^ [lindex [edge_arrival $source $clock ^] 0] v [lindex [edge_arrival $source $clock v] 2]]
  set captured {}
  foreach edge {^ v} selector {-rise_clock -fall_clock} {
    foreach pin [all_registers $selector $clock -clock_pins] {
      dict set captured [get_full_name [$pin instance]] $edge
    }
  }
  set items {}
  foreach port [dict get $::lane_ports $band] {
    lassign [edge_arrival [get_ports $port] $clock ^] port_rise_early port_rise_late port_fall_early port_fall_late
    foreach flop [lane_flops $port] {
      set name [get_full_name [sta::db_to_sta_inst $flop]]
      if {![dict exists $captured $name]} {
        error "$name on $port is not clocked by $clock"
      }
      set edge [dict get $captured $name]
      lassign [edge_arrival [sta::db_to_sta_pin [$flop findITerm D]] $clock ^] rise_early rise_late fall_early fall_late
      set rise [midway [expr {$rise_early - $port_rise_early}] [expr {$rise_late - $port_rise_late}]]
      set fall [midway [expr {$fall_early - $port_fall_early}] [expr {$fall_late - $port_fall_late}]]

      # Behind the branch inverter a falling edge reaches the flop as a rising transition.
      lassign [edge_arrival [sta::db_to_sta_pin [$flop findITerm CLK]] $clock $edge] clock_rise_early clock_rise_late \
        clock_fall_early clock_fall_late
      if {$clock_rise_early ne "---"} {
        set latency [expr {[midway $clock_rise_early $clock_rise_late] - [dict get $origins $edge]}]
      } else {
        set latency [expr {[midway $clock_fall_early $clock_fall_late] - [dict get $origins $edge]}]
      }
      set early [expr {min($rise, $fall) - $latency}]
      set late [expr {max($rise, $fall) - $latency}]
      lappend items [list $port [expr {$edge eq "^" ? "rise" : "fall"}] $early $late [midway $early $late] \
        [midway $rise $fall] $latency]
    }
  }
  return $items
}

# Band mean of the centres, and the earliest and latest difference over its flops.
proc band_summary {items} {
  set centres [lmap item $items { lindex $item 4 }]
  list [mean $centres] [tcl::mathfunc::min {*}[lmap item $items { lindex $item 2 }]] \
    [tcl::mathfunc::max {*}[lmap item $items { lindex $item 3 }]]
}

proc flavour {master vt} {
  regsub {_(R|L|SL)$} $master _$vt
}

# The branch buffers and lane buffers are kept from the tree step on, so each swap lifts that and puts
# it back.
proc swap {inst master} {
  set target [$::db findMaster $master]
  if {$target eq "NULL"} {
    error "no master $master for [$inst getName]"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch $kept
}

# per-lane table
set report [open $::env(LANE_REPORT) w]
puts $report "$corner: $::env(LANE_DB), parasitics $::env(LANE_SPEF)\n"
puts $report [format "%-13s %-5s %9s %8s %15s %7s" lane edge "data ps" "clock ps" "difference ps" centre]
set summaries {}
dict for {band ports} $lane_ports {
  set items [band_offsets $band]
  foreach item $items {
    lassign $item port edge early late centre data latency
    puts $report [format "%-13s %-5s %9.1f %8.1f %15s %+7.1f" $port $edge $data $latency \
      [format "%+.1f..%+.1f" $early $late] $centre]
  }
  set spreads {}
  foreach edge {rise fall} {
    set centres [lmap item $items { if {[lindex $item 1] ne $edge} continue; lindex $item 4 }]
    lappend spreads [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
  }
  dict set summaries $band [concat [band_summary $items] $spreads]
}
puts $report ""
dict for {band summary} $summaries {
  lassign $summary centre early late rise_spread fall_spread
  set line [format "%s %s: band centre %+.1f ps, differences from %+.1f to %+.1f ps, spread %.1f (rise) and %.1f ps (fall)" \
    $band $corner $centre $early $late $rise_spread $fall_spread]
  puts $report $line
  utl::info FLW 975 "lane_measure: $line"
}
close $report

# Vt trials
if {[info exists ::env(LANE_TRIALS)]} {
  # Every lane of a band takes the same change, so the spread stays as routed. Swaps keep each cell's
  # footprint and pins, so the extracted wires still hold and the trial figures are those of the ECO.
  set trials [open $::env(LANE_TRIALS) w]
  dict for {band ports} $lane_ports {
    set flops [concat {*}[lmap port $ports { lane_flops $port }]]
    set branches [lsort -unique [lmap flop $flops {
      set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      [$driver getInst] getName
    }]]
    if {[llength $branches] != 1} {
      error "$band capture flops hang on [llength $branches] branch buffers: $branches"
    }
    set branch [$block findInst [lindex $branches 0]]
    set branch_master [[$branch getMaster] getName]

    # each lane's delay buffers from the pin side, its port buffer left out
    set chains {}
    foreach port $ports {
      set chain {}
      set net [[$block findBTerm $port] getNet]
      while {1} {
        set next ""
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            lappend chain [$iterm getInst]
            set next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        if {$next eq ""} break
        set net $next
      }
      dict set chains $port [lrange $chain 1 end]
    }
    set depth [tcl::mathfunc::min {*}[lmap chain [dict values $chains] { llength $chain }]]

    set choices {{0 SL}}
    foreach vt {L R} {
      for {set count 1} {$count <= $depth} {incr count} {
        lappend choices [list $count $vt]
      }
    }
    foreach clock_vt {SL L R} {
      swap $branch [flavour $branch_master $clock_vt]
      foreach choice $choices {
        lassign $choice count data_vt
        set originals {}
        dict for {port chain} $chains {
          foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            lappend originals $buffer [[$buffer getMaster] getName]
            swap $buffer [flavour [[$buffer getMaster] getName] $data_vt]
          }
        }
        lassign [band_summary [band_offsets $band]] centre early late
        puts $trials [format "trial %s %s %s %d %s %.2f %.2f %.2f" $band $corner $clock_vt $count $data_vt $centre $early $late]
        foreach {buffer master} $originals {
          swap $buffer $master
        }
      }
    }
    swap $branch $branch_master

    # the cells that a choice names
    puts $trials "branch $band [$branch getName] $branch_master"
    dict for {port chain} $chains {
      puts $trials "chain $band $port [join [lmap buffer [lrange $chain 0 [expr {$depth - 1}]] {
        list [$buffer getName] [[$buffer getMaster] getName]
      }]]"
    }
  }
  puts $trials "end"
  close $trials
}
