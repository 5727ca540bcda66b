# After the tree: SRAM clocks on the register tree, the mem_clk root delay, lane matching, a check of
# the registers on port paths against their clock's mean, scan chains in tree order, then timing repair
# in both modes

source $::env(FLOW_DIR)/lanes.tcl
set block [ord::get_db_block]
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
  utl::info FLW 950 "clock_tree: [$sram getName] on [$parent getName] through [get_full_name $buffer],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um from its leaf"
}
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

# timing repair on the tree's own latencies, in both modes
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
