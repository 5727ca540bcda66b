# Receive lanes matched to their forwarded clock: delay between each lane's port buffer and its
# capture flops until data and clock reach the flops together at SS and at FF

set lane_cell BUFx2_ASAP7_75t_SL
set lane_scenes [lmap scene [get_scenes -modes func *] { get_name $scene }]

# Mean of data minus clock over a lane's capture flops, one figure per scene.
proc lane_offset {port clock scenes} {
  lmap scene $scenes {
    mean [lmap item [lane_offsets $port $clock $scene] { lindex $item 1 }]
  }
}

# Takes a buffer out again, its loads back on its input net.
proc remove_lane_buffer {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

# The clock path is all SLVT cells, so SLVT buffers track it across the corners. All lanes of a band
# take buffers together, one a round, while each round brings the band closer to its clock at the
# worse corner, so that the lanes stay alike and their spread stays small.
set lane_buffers {}
dict for {band ports} $lane_ports {
  set clock ${band}_clk
  # The port buffers are kept from the tree step on, but the new buffers go behind them.
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      unset_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
  set start [concat {*}[lmap port $ports { lane_offset $port $clock $lane_scenes }]]
  set offsets $start
  set rounds 0
  while {$rounds < 16} {
    set added {}
    foreach port $ports {
      lassign [centre [lindex [lane_flops $port] 0]] x y
      lappend added [insert_buffer -buffer_cell $lane_cell -net [sta::db_to_sta_net [lane_net $port]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] \
        -buffer_name ${band}_lane_delay -net_name ${band}_lane_delay]
    }
    estimate_parasitics -placement
    set next [concat {*}[lmap port $ports { lane_offset $port $clock $lane_scenes }]]
    if {[worst_offset $next] >= [worst_offset $offsets]} {
      foreach buffer $added {
        remove_lane_buffer $buffer
      }
      estimate_parasitics -placement
      break
    }
    lappend lane_buffers {*}$added
    set offsets $next
    incr rounds
  }
  set sorted [lsort -real $offsets]
  utl::info FLW 960 [format "lane_balance: %s, %d buffers a lane, data minus clock %+.1f to %+.1f ps at SS and FF, was %+.1f to %+.1f" \
    $band $rounds [lindex $sorted 0] [lindex $sorted end] [tcl::mathfunc::min {*}$start] [tcl::mathfunc::max {*}$start]]
}

# The repairs that follow must leave the matched lanes as they are, port buffers and flops included.
dict for {band ports} $lane_ports {
  foreach port $ports {
    set port_net [[$block findBTerm $port] getNet]
    set_dont_touch [sta::db_to_sta_net $port_net]
    foreach iterm [$port_net getITerms] {
      set_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
    }
    foreach flop [lane_flops $port] {
      set_dont_touch [sta::db_to_sta_inst $flop]
      set_dont_touch [sta::db_to_sta_net [[$flop findITerm D] getNet]]
    }
  }
}
foreach buffer $lane_buffers {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}
