# After the tree: SRAM clocks on the register tree, the mem_clk root delay, lane matching, a check of
# the registers on port paths against their clock's mean, scan chains in tree order, then timing repair
# in both modes

source $::env(FLOW_DIR)/lanes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The ungated leaf nets under a root net: reached through buffers alone, with registers on them.
proc ungated_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own, fed from the net above its nearest ungated leaf, so that its
# clock comes with the registers' and its pin load stays off the leaf. On the leaf itself an SRAM
# took the slew there to 170 ps.
set srams {}
foreach item $::sram_clock_pins {
  lassign $item iterm root
  dict lappend srams [$iterm getInst] $iterm
  dict set roots [$iterm getInst] $root
}
set leaves {}
set sram_buffers {}
dict for {sram pins} $srams {
  set root [dict get $roots $sram]
  if {![dict exists $leaves $root]} {
    dict set leaves $root [ungated_leaves $root]
  }
  # The pins sit on the macro's left edge, in the middle of its height.
  set box [$sram getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign [centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [lmap iterm $pins { sta::db_to_sta_pin $iterm }] \
    -location $location -buffer_name sram_clock -net_name sram_clock]
  dict set sram_buffers $sram [sta::sta_to_db_inst $buffer]
  utl::info FLW 950 "clock_tree: [$sram getName] on [$parent getName] through [get_full_name $buffer],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from its leaf"
}

# core and memory trees in LVT
# The tree builder takes SLVT buffers, and clock_prep.tcl SLVT gates, which the receive trees need to stay
# under 150 ps. The core and memory trees have room: in LVT they gain some 30 ps of insertion at SS and
# lose two thirds of their buffers' leakage and a quarter of their internal power.
set lvt_swaps 0
foreach port {core_clk mem_clk} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set nets [list [[$port_buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![string match ICG* $master])} continue
      set lvt [$db findMaster [regsub {_SL$} $master _L]]
      if {([string match BUF*_SL $master] || [string match ICG*_SL $master]) && ![$inst isDoNotTouch] && $lvt ne "NULL"} {
        $inst swapMaster $lvt
        incr lvt_swaps
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 958 "clock_tree: $lvt_swaps core and memory tree buffers and gates now LVT"
estimate_parasitics -placement

# clock figures after the tree, before any adjustment
foreach clock {core_clk mem_clk rxa_clk rxb_clk} {
  foreach scene $scenes {
    set latencies [dict values [clock_sinks $clock $scene]]
    utl::info FLW 951 [format "clock_tree: %-8s %-5s %5d registers, latency mean %6.1f, min %6.1f, max %6.1f ps" \
      $clock $scene [llength $latencies] [mean $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
}

# mem_clk root delay
# The trigger unit and the memory controller expect mem_clk 300 ps after the pin at SS. Buffers go
# between the port buffer and the root mux, where scan_clk does not pass.
set slow [lindex $scenes 0]
set port_buffer [[lindex [[[$block findBTerm mem_clk] getNet] getITerms] 0] getInst]
set pad_net [[$port_buffer findITerm Y] getNet]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
  }
}
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
# RVT buffers of some 30 ps at SS come first, then SLVT ones of some 12 ps, until the mean is within
# 6 ps under the target.
set mem_target 300.0
set padding {}
unset_dont_touch [sta::db_to_sta_inst $port_buffer]
while {[set mem_mean [mean [dict values [clock_sinks mem_clk $slow]]]] < $mem_target - 6 && [llength $padding] < 16} {
  set cell [expr {$mem_mean < $mem_target - 30 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL"}]
  unset_dont_touch [sta::db_to_sta_net $pad_net]
  set buffer [insert_buffer -buffer_cell $cell -net [sta::db_to_sta_net $pad_net] -location $location \
    -buffer_name mem_clk_delay -net_name mem_clk_delay]
  lappend padding $buffer
  set pad_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  estimate_parasitics -placement
}
foreach buffer [concat [list [sta::db_to_sta_inst $port_buffer]] $padding] {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}
utl::info FLW 952 [format "clock_tree: mem_clk padded by %d buffers to a mean of %.1f ps at %s" \
  [llength $padding] $mem_mean $slow]

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

# SRAM clocks ahead of their drivers
# Every SRAM input has 50 ps of hold at every corner, and on the leaf's parent its clock came 14 to 25 ps after
# the registers that drive it, which cost three or four hold buffers an input. Each SRAM's clock buffer moves
# up the tree, one buffer at a time, until its inputs keep SRAM_HOLD_TARGET without hold buffers, as long as
# they and the read data keep the setup margin and its clock leads the latest register by no more than
# SRAM_CLOCK_LEAD at SS, so that the core_clk skew with the SRAM pins counted stays under 80 ps.
proc sram_slack {sram direction property} {
  set worst ""
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *clk [[$iterm getMTerm] getName]]} continue
    if {($direction eq "input" && ![$iterm isInputSignal]) || ($direction eq "output" && ![$iterm isOutputSignal])} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] $property]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The SRAM's buffer on a tree net: on its own first net directly, higher up through a feeder beside the tree
# buffer, so that the upper net carries no long stub, which slowed the registers under it by some 60 ps at SS.
proc sram_tap {input net feeder first} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$feeder ne ""} {
    set feed_net [$input getNet]
    $input disconnect
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $feed_net
  } else {
    $input disconnect
  }
  $input connect $net
  if {$net eq $first} {
    return ""
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta::db_to_sta_pin $input] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_feed -net_name sram_feed]
}

proc sram_clock {pins scene} {
  tcl::mathfunc::min {*}[lmap iterm $pins { clock_latency $iterm core_clk $scene }]
}

set sram_target $::env(SRAM_HOLD_TARGET)
set sram_lead $::env(SRAM_CLOCK_LEAD)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set core_latest [tcl::mathfunc::max {*}[dict values [clock_sinks core_clk $slow]]]
dict for {sram buffer} $sram_buffers {
  set pins [dict get $srams $sram]
  set input [$buffer findITerm A]
  set first [$input getNet]
  set taps [list $first]
  set feeder ""
  while {[sram_slack $sram input slack_min] < $sram_target} {
    set tap [lindex $taps end]
    set driver [[$tap getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || ![string match BUF* [[[[$upper getFirstOutput] getInst] getMaster] getName]]} break
    set feeder [sram_tap $input $upper $feeder $first]
    estimate_parasitics -placement
    if {$core_latest - [sram_clock $pins $slow] > $sram_lead} {
      set feeder [sram_tap $input $tap $feeder $first]
      estimate_parasitics -placement
      break
    }
    lappend taps $upper
    if {[sram_slack $sram input slack_max] < $setup_margin || [sram_slack $sram output slack_max] < $setup_margin} {
      utl::error FLW 957 "clock_tree: [$sram getName] misses the setup margin with its clock [llength $taps] buffers up the tree"
    }
  }
  utl::info FLW 955 [format "clock_tree: %s clocked %d buffers above its leaf's parent, %.1f ps before the latest register at SS,\
    hold %+.1f, setup %+.1f ps at its inputs" [$sram getName] [expr {[llength $taps] - 1}] \
    [expr {$core_latest - [sram_clock $pins $slow]}] [sram_slack $sram input slack_min] [sram_slack $sram input slack_max]]
}

# scan clock into the receive trees
# In shift mode scan_clk enters every root mux, and the short receive trees clocked their registers some 80 ps
# before the core tree, so that their paths into it took hold buffers. Delay buffers on the receive muxes' scan
# inputs, which the functional clocks do not pass, bring their mean to within 8 ps under the core tree's at SS.
proc port_net {port} {
  set block [ord::get_db_block]
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  [$buffer findITerm Y] getNet
}
proc shift_mean {iterms} {
  mean [lmap iterm $iterms { clock_latency $iterm scan_clk shift_slow }]
}
set core_shift [shift_mean [dict keys [clock_sinks core_clk [lindex $scenes 0]]]]
set scan_net [port_net scan_clk]
foreach clock {rxa_clk rxb_clk} {
  set registers [dict keys [clock_sinks $clock [lindex $scenes 0]]]
  set mux [lindex [lmap iterm [[port_net $clock] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }] 0]
  set scan_pins [lmap iterm [$mux getITerms] { if {[$iterm getNet] ne $scan_net} continue; set iterm }]
  lassign [centre $mux] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set delays {}
  unset_dont_touch [sta::db_to_sta_net $scan_net]
  while {[set rx_shift [shift_mean $registers]] < $core_shift - 8 && [llength $delays] < 12} {
    set cell [expr {$rx_shift < $core_shift - 30 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL"}]
    lappend delays [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $scan_pins { sta::db_to_sta_pin $iterm }] \
      -location $location -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay]
    estimate_parasitics -placement
  }
  set_dont_touch [sta::db_to_sta_net $scan_net]
  foreach buffer $delays {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
  }
  utl::info FLW 956 [format "clock_tree: %s scan leg delayed by %d buffers, shift mean %.1f ps against the core tree's %.1f ps at SS" \
    $clock [llength $delays] $rx_shift $core_shift]
}

source $::env(FLOW_DIR)/lane_balance.tcl

# registers on port paths against their clock's mean
# Sign-off allows 50 ps at every corner. The bound on the tree's skew keeps them within 25 ps, which
# leaves half for routing.
set port_registers [port_registers [get_ports {cap_in_* reg_req reg_write reg_addr* reg_wdata* rx*_data* rx*_frame}] \
  [get_ports {out_* cap_out_* reg_ack reg_rdata*}]]
foreach clock {core_clk mem_clk rxa_clk rxb_clk} {
  foreach scene $scenes {
    set sinks [clock_sinks $clock $scene]
    set clock_mean [mean [dict values $sinks]]
    set worst 0
    set worst_name ""
    set count 0
    dict for {iterm latency} $sinks {
      if {![dict exists $port_registers [$iterm getInst]]} continue
      incr count
      if {abs($latency - $clock_mean) > abs($worst)} {
        set worst [expr {$latency - $clock_mean}]
        set worst_name [[$iterm getInst] getName]
      }
    }
    set line [format "clock_tree: %-8s %-5s mean %6.1f ps, %3d port registers, farthest %+5.1f ps (%s)" \
      $clock $scene $clock_mean $count $worst $worst_name]
    if {abs($worst) > 25} {
      utl::warn FLW 954 $line
    } else {
      utl::info FLW 953 $line
    }
  }
}

# scan chains in clock-tree order
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# setup repair on the tree's own latencies, in both modes
# Hold is repaired once, on the routed design's extracted parasitics (eco.tcl). CTS_REPAIR_ARGS keeps the
# repair to the cells of failing paths: left to size all cells together, it took flops and logic up to
# larger cells on paths that met, 152 flops to x4 among them.
repair_timing_helper -setup {*}$::env(CTS_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
