# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc flop_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake order: bands of four rows, west to east and back.
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_place $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $item 2 }
}

proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {block master name input output place} {
  set core [$block getCoreArea]
  lassign $place x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A constant driver left without loads goes, with the constants behind it.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

# scan flops of each domain, by the clock that reaches them in functional mode
set chain_plan $::env(SCAN_CHAINS)
set domain {}
set falling {}
dict for {clock count} $chain_plan {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain $inst]} {
      utl::error FLW 921 "scan_stitch: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
  foreach cell [all_registers -fall_clock [get_clocks $clock] -edge_triggered] {
    dict set falling [sta::sta_to_db_inst $cell] 1
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
    utl::error FLW 922 "scan_stitch: no functional clock reaches [$inst getName]"
  }
}

# Chains of a domain take equal shares of its flops, in strips from west to east.
set band [expr {4 * 0.27 * $dbu}]
set first_stages $::env(SYNCHRONIZER_FIRST_STAGES)
set chains {}
dict for {clock count} $chain_plan {
  set members {}
  dict for {inst clock_of} $domain {
    if {$clock_of eq $clock} {
      lappend members [list [lindex [flop_place $inst] 0] $inst]
    }
  }
  set members [lmap item [lsort -index 0 -integer $members] { lindex $item 1 }]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set leading {}
    set trailing {}
    foreach inst $strip {
      if {[dict exists $falling $inst]} {
        lappend leading $inst
      } else {
        lappend trailing $inst
      }
    }
    # Falling-edge flops lead, so each shift moves every bit by one place.
    set chain [concat [snake $leading $band] [snake $trailing $band]]
    # A chain that ends on a synchronizer's first stage would give that stage a second reader at the port.
    set end [llength $chain]
    while {[incr end -1] >= 0 && [string match $first_stages [[lindex $chain $end] getName]]} {}
    if {$end < 0} {
      utl::error FLW 923 "scan_stitch: every flop of a $clock chain is a synchronizer's first stage"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $clock $chain]
  }
}

# stitch: scan_in[i] through a buffer to the head, QN to SI along the chain, the tail through a buffer to scan_out[i]
# The clock-tree step orders each chain again and writes the final record, scan_chains.tsv.
set record [open $::env(FLOW_BUILD)/scan_chains.placed.tsv w]
puts $record "chain\tposition\tclock\tedge\tinstance"
set index 0
foreach item $chains {
  lassign $item clock chain
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    utl::error FLW 924 "scan_stitch: chain $index has no scan_in or scan_out port"
  }

  set in_net [$port_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$port_in getName]]
    $port_in connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 925 "scan_stitch: [$port_in getName] already has readers"
  }
  set head_net [odb::dbNet_create $block "scan_chain${index}_head"]
  add_buffer $block $buffer_master "scan_chain${index}_in_buffer" $in_net $head_net [pin_place $port_in]

  set previous $head_net
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    set edge [expr {[dict exists $falling $inst] ? "fall" : "rise"}]
    puts $record "$index\t$position\t$clock\t$edge\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The port may share a net with other constant pins: it leaves that net, which keeps its driver
  # while anything else reads it.
  set constant_net [$port_out getNet]
  $port_out disconnect
  if {$constant_net ne "NULL"} {
    set driver [$constant_net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
    if {[llength [$constant_net getITerms]] + [llength [$constant_net getBTerms]] == 0} {
      odb::dbNet_destroy $constant_net
    } elseif {[$constant_net getName] eq [$port_out getName]} {
      $constant_net rename "scan_chain${index}_constant"
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain${index}_tail"]
  $port_out connect $out_net
  add_buffer $block $buffer_master "scan_chain${index}_out_buffer" $previous $out_net [pin_place $port_out]
  utl::info FLW 920 "scan_stitch: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $record
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != $index} {
  utl::error FLW 926 "scan_stitch: $index chains for $ports scan_in ports"
}

# The mode pins sit under case analysis, so the flow's port buffering passed them by.
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
