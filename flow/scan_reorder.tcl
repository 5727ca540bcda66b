# Scan chains reordered leaf by leaf on the built clock tree, ahead of the hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Readers of a net past buffers, the chain's own port buffers counted as readers.
proc scan_readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_chain* [$inst getName]]} {
      lappend found {*}[scan_readers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# A buffer left without readers goes, with any buffers behind it that only fed it.
proc remove_idle_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} return
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  set driver [$input getFirstOutput]
  if {$driver ne "NULL"} {
    remove_idle_buffer [$driver getInst]
  }
}

# The port buffers and their nets are kept from repair, which also bars this edit, so the mark is lifted
# for it alone.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $old
}

# Leaves are taken in turn from the chain's start: next is the leaf whose nearest flop is closest, where
# each ps by which its clock arrives after the current leaf's counts as skew_weight um of wire. Inside a
# leaf the flops follow by nearest neighbour.
proc order_by_leaf {flops x y latency skew_weight dbu} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set arrival {}
  dict for {leaf members} $groups {
    dict set arrival $leaf [mean [lmap inst $members { dict get $latency $inst }]]
  }

  set order {}
  set current ""
  while {[dict size $groups]} {
    set best ""
    dict for {leaf members} $groups {
      set later [expr {$current eq "" ? 0 : max(0, [dict get $arrival $leaf] - [dict get $arrival $current])}]
      foreach inst $members {
        lassign [centre $inst] fx fy
        set cost [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu) + $skew_weight * $later}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
    }

    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach inst $members {
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      lassign [centre $inst] x y
    }
    set current $best
  }
  return $order
}

# domains and falling-edge flops, from the functional mode
set chain_plan $::env(SCAN_CHAINS)
set domain {}
set falling {}
dict for {clock count} $chain_plan {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
  foreach cell [all_registers -fall_clock [get_clocks $clock] -edge_triggered] {
    dict set falling [sta::sta_to_db_inst $cell] 1
  }
}

# chains as stitched at placement
set chains {}
for {set index 0} {[set head [$block findNet "scan_chain${index}_head"]] ne "NULL"} {incr index} {
  set out_buffer [$block findInst "scan_chain${index}_out_buffer"]
  set chain {}
  set net $head
  while 1 {
    set readers {}
    foreach iterm [scan_readers $net] {
      if {[$iterm getInst] eq $out_buffer || [[$iterm getMTerm] getName] eq "SI"} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1} {
      utl::error FLW 930 "scan_reorder: chain $index branches or breaks after [llength $chain] flops"
    }
    set inst [[lindex $readers 0] getInst]
    if {$inst eq $out_buffer} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $chain
}
if {$index != [tcl::mathop::+ {*}[dict values $chain_plan]]} {
  utl::error FLW 931 "scan_reorder: found $index chains"
}

# clock arrival at every scan flop in shift at FF, where hold is tightest
# The half period that a falling-edge flop's latency is counted from belongs to scan_clk, which only the
# shift mode defines.
set_mode shift
set latency {}
foreach chain $chains {
  foreach inst $chain {
    dict set latency $inst [clock_latency [$inst findITerm CLK] scan_clk shift_fast]
  }
}
set_mode func

# A um of scan wire buys back about 1 ps of hold at FF, so at 2 um per ps of later arrival the tour
# leans to leaves that arrive earlier without long detours.
set skew_weight 2.0

# new order: falling-edge flops first, then rising, each part leaf by leaf from the scan_in pin
set first_stages $::env(SYNCHRONIZER_FIRST_STAGES)
set record [open $::env(FLOW_BUILD)/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tedge\tinstance"
set index 0
set links 0
set crossings 0
foreach chain $chains {
  set leading {}
  set trailing {}
  foreach inst $chain {
    if {[dict exists $falling $inst]} {
      lappend leading $inst
    } else {
      lappend trailing $inst
    }
  }
  set pin [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leading [order_by_leaf $leading $x $y $latency $skew_weight $dbu]
  if {[llength $leading]} {
    lassign [centre [lindex $leading end]] x y
  }
  set order [concat $leading [order_by_leaf $trailing $x $y $latency $skew_weight $dbu]]

  # A chain that ends on a synchronizer's first stage would give that stage a second reader at the port.
  set end [llength $order]
  while {[incr end -1] >= 0 && [string match $first_stages [[lindex $order $end] getName]]} {}
  if {$end < 0} {
    utl::error FLW 932 "scan_reorder: every flop of chain $index is a synchronizer's first stage"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # stitch again: each SI leaves its old net, and a buffer left idle by that goes
  set previous [$block findNet "scan_chain${index}_head"]
  set position 0
  set clock [dict get $domain [lindex $order 0]]
  foreach inst $order {
    set old [reconnect [$inst findITerm SI] $previous]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      remove_idle_buffer [$driver getInst]
    }
    if {$position > 0} {
      incr links
      if {[[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
      }
    }
    set previous [[$inst findITerm QN] getNet]
    set edge [expr {[dict exists $falling $inst] ? "fall" : "rise"}]
    puts $record "$index\t$position\t$clock\t$edge\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  set old [reconnect [[$block findInst "scan_chain${index}_out_buffer"] findITerm A] $previous]
  set driver [$old getFirstOutput]
  if {$driver ne "NULL"} {
    remove_idle_buffer [$driver getInst]
  }
  incr index
}
close $record
utl::info FLW 933 "scan_reorder: $index chains, $crossings of $links links between leaves"
