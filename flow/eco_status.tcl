# Saturation status on the released layout: the new registers and their cones, the read-data stage,
# their clocks and scan links, placed and routed around the released cells

source [file join [file dirname [info script]] eco_place.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "eco_status: no instance $name in the released layout"
  }
  return $inst
}

# Every net whose pins change loses its wires and is routed again.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched $net 1
  }
}

proc new_net {} {
  global block prefix net_count
  odb::dbNet_create $block ${prefix}net_[incr net_count]
}
set net_count 0

proc new_cell {master_name {name ""}} {
  global block db prefix cell_count added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 802 "eco_status: no master $master_name"
  }
  if {$name eq ""} {
    set name ${prefix}[incr cell_count]
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  return $inst
}
set cell_count 0
set added {}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 803 "eco_status: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# Cells whose outputs drive nothing, to tell those that the edit leaves idle from any released ones.
proc idle_cells {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      dict set idle $inst 1
    }
  }
  return $idle
}
set idle_before [idle_cells]

# routing settings of the flow, ahead of the edits so that global routing follows them
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental

# cones from the new netlist
set flops {}
set boundary {}
set cone_cells {}
set recone {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  switch [lindex $line 0] {
    flop { dict set flops [lindex $line 1] [lrange $line 2 end] }
    boundary { dict set boundary [lindex $line 1] [lrange $line 2 end] }
    cell { lappend cone_cells [lrange $line 1 end] }
    recone { dict set recone [lindex $line 1] [lindex $line 2] }
    removed { utl::error FLW 804 "eco_status: the new netlist has no register [lindex $line 1]" }
    default { utl::error FLW 805 "eco_status: cannot read the line: $line" }
  }
}
close $channel

# new flops as scan flops of the same edge, drive and Vt, under their own names
set nets {}
set scan_flops {}
dict for {name item} $flops {
  lassign $item master d_net qn_net clock_reference
  if {[$block findInst [db_name $name]] ne "NULL"} {
    utl::error FLW 806 "eco_status: $name is already in the released layout"
  }
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour
  set inst [new_cell SDF${edge}x${drive}_ASAP7_75t_$flavour [db_name $name]]
  dict set scan_flops $inst $clock_reference
  dict set nets $qn_net [new_net]
  connect $inst QN [dict get $nets $qn_net]
  dict set flop_d $inst $d_net
}

# boundary nets: outputs of released registers, ports and constants
set ties {}
dict for {net item} $boundary {
  set where [lassign $item kind]
  switch $kind {
    register {
      lassign $where name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 807 "eco_status: $name has no pin $pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net]
      }
      dict set nets $net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $where 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 808 "eco_status: no net on the port [lindex $where 0]"
      }
      dict set nets $net [$bterm getNet]
    }
    constant {
      set value [lindex $where 0]
      if {![dict exists $ties $value]} {
        set tie [new_cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie_net [new_net]
        connect $tie [expr {$value ? "H" : "L"}] $tie_net
        dict set ties $value $tie_net
      }
      dict set nets $net [dict get $ties $value]
    }
    flop {}
    default { utl::error FLW 809 "eco_status: boundary net $net of kind $kind" }
  }
}

# cone cells, every net between them new
foreach item $cone_cells {
  lassign $item name master pins
  set inst [new_cell $master]
  dict for {pin net} $pins {
    if {![dict exists $nets $net]} {
      dict set nets $net [new_net]
    }
    connect $inst $pin [dict get $nets $net]
  }
}
dict for {inst net} $flop_d {
  if {![dict exists $nets $net]} {
    utl::error FLW 810 "eco_status: [$inst getName] has no D cone"
  }
  connect $inst D [dict get $nets $net]
}
set cone_count [expr {[llength $added] - [dict size $flops]}]
utl::info FLW 811 "eco_status: [dict size $flops] flops and $cone_count cone cells added"

# Released registers on the recone list move their D pins to the copied cones. The released gates
# that fed only them are left without a load and go below.
set recone_d_pins {}
dict for {name net} $recone {
  if {![dict exists $nets $net]} {
    utl::error FLW 822 "eco_status: $name has no D cone"
  }
  set iterm [[find_inst $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  connect [$iterm getInst] D [dict get $nets $net]
  lappend recone_d_pins [[$iterm getInst] getName]/D
}
utl::info FLW 823 "eco_status: [dict size $recone] released registers on cones of the new netlist"

# read-data stage
# D becomes the old D, or CLIP_COUNT at 0x00D, or the two sticky bits in STATUS[9:8] at 0x001, outside
# reset. The flops hold inverted values on QN, so the selects are decoded from QN and kept low-active.
proc qn_net {name} {
  set iterm [[find_inst $name] findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net]
  }
  $iterm getNet
}
proc gate {master inputs} {
  set inst [new_cell $master]
  set output [new_net]
  foreach pin [lrange {A B C D} 0 [expr {[llength $inputs] - 1}]] net $inputs {
    connect $inst $pin $net
  }
  connect $inst Y $output
  return $output
}
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [qn_net "u_regport.access_address\[$bit\]\$_DFF_P_"]
}
set not_reset [qn_net {u_core_reset_sync.sync_stage2$_DFF_P_}]
set vt L
lassign $address a0 a1 a2 a3 a4 a5 a6 a7 a8 a9
set upper [gate AND4x1_ASAP7_75t_$vt [list $a9 $a8 $a7 $a6]]
set middle [gate AND4x1_ASAP7_75t_$vt [list $a5 $a4 $a1 $not_reset]]
set low_count [gate NOR3x1_ASAP7_75t_$vt [list $a0 $a2 $a3]]
set low_status [gate AND3x1_ASAP7_75t_$vt [list [gate INVx1_ASAP7_75t_$vt [list $a0]] $a2 $a3]]
set count_off [gate NAND3x1_ASAP7_75t_$vt [list $upper $middle $low_count]]
set status_off [gate NAND3x1_ASAP7_75t_$vt [list $upper $middle $low_status]]

set read_d_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set count_name [expr {$bit < 16 ? "sample_count\[$bit\]" : "block_count\[[expr {$bit - 16}]\]"}]
  set terms [list [gate NOR2x1_ASAP7_75t_$vt [list $count_off [qn_net "u_regport.u_clip_status.$count_name\$_DFFE_PP_"]]]]
  if {$bit == 8 || $bit == 9} {
    lappend terms [gate NOR2x1_ASAP7_75t_$vt [list $status_off [qn_net "u_regport.u_clip_status.sticky\[[expr {$bit - 8}]\]\$_DFF_P_"]]]
  }
  set iterm [[find_inst "u_regport.reg_rdata\[$bit\]\$_DFF_P_"] findITerm D]
  set old_d [$iterm getNet]
  touch $old_d
  $iterm disconnect
  set master [expr {[llength $terms] == 1 ? "OR2x2_ASAP7_75t_$vt" : "OR3x1_ASAP7_75t_$vt"}]
  connect [find_inst "u_regport.reg_rdata\[$bit\]\$_DFF_P_"] D [gate $master [concat [list $old_d] $terms]]
  lappend read_d_pins [[$iterm getInst] getName]/D
}
utl::info FLW 812 "eco_status: read-data stage of [expr {[llength $added] - $cone_count - [dict size $flops]}] cells"

# Placement
# Each new cell starts at the mean of the pins it connects to, new cells' estimates included, and is
# then legalized with every released cell locked.
proc net_points {net skip} {
  global position
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} continue
    if {[dict exists $position $inst]} {
      lappend points [dict get $position $inst]
    } else {
      lappend points [centre $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
set position {}
set core [$block getCoreArea]
foreach inst $added {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend points {*}[net_points $net $inst]
      }
    }
    if {[llength $points]} {
      set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
      set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
      dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  set position [dict merge $position $next]
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

lassign [eco_legalize $added ${prefix}fill_] restored dropped refilled
set moved 0
foreach inst $added {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
}
utl::info FLW 813 [format "eco_status: %d cells legalized, at most %.1f um from their estimate" [llength $added] \
  [expr {double($moved) / $dbu}]]
utl::info FLW 814 "eco_status: $restored fill cells put back, $dropped under new cells removed, $refilled new"

# Clocks
# A new flop takes the clock of a released register that shares its clock in the new netlist. Its pin
# goes on the nearest leaf under the same root, reached through tree buffers alone, and a leaf takes at
# most three new flops so that they spread by location.
proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc root_leaves {net} {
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
set leaf_share 3
set leaf_load {}
set root_leaves {}
set clock_links {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $scan_flops]] {
  set reference [find_inst [dict get $scan_flops $inst]]
  set root [clock_root [[$reference findITerm CLK] getNet]]
  if {![dict exists $root_leaves $root]} {
    dict set root_leaves $root [root_leaves $root]
  }
  lassign [centre $inst] x y
  set best ""
  foreach leaf [dict get $root_leaves $root] {
    if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= $leaf_share} continue
    lassign [centre [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 815 "eco_status: no leaf left under [$root getName] for [$inst getName]"
  }
  dict incr leaf_load $best
  connect $inst CLK $best
  lappend clock_links [format "%s %s %.1f" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
utl::info FLW 816 "eco_status: [llength $clock_links] flops on [dict size $leaf_load] leaves"

# Scan
# The enable comes from the leaf of the scan_en tree at the nearest released scan flop. Each new flop
# goes into the nearest link of a core_clk chain between two rising-edge flops, never at a chain's head
# or tail; the insertion costs the least added wire.
set chains {}
set channel [open $::env(ECO_CHAINS_IN)]
gets $channel header
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position clock edge name
  dict lappend chains $chain [list $name $clock $edge]
}
close $channel

set scan_places {}
dict for {chain members} $chains {
  foreach member $members {
    set inst [find_inst [lindex $member 0]]
    dict set scan_places [lindex $member 0] [centre $inst]
  }
}

# Readers of a net past buffers and inverters, as the pin to move, the end pin reached and the number
# of inversions between them. The pin to move is the first one from which the way to the end serves
# nothing else, so that functional loads never follow the link. Timing repair of release 1.0 put
# hold buffers and inverter pairs on some links.
proc scan_paths {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [string match scan_chain* [$inst getName]]} {
      lappend found [list $iterm $iterm 0]
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set own [expr {[llength [$output getITerms]] == 2 && [llength [$output getBTerms]] == 0}]
    set invert [string match INV* $master]
    foreach path [scan_paths $output] {
      lassign $path first end inversions
      if {$own && [$first getNet] eq $output} {
        lappend found [list $iterm $end [expr {$inversions + $invert}]]
      } else {
        lappend found $path
      }
    }
  }
  return $found
}

set scan_links {}
set moved_scan_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $scan_flops]] {
  lassign [centre $inst] x y
  set best ""
  dict for {chain members} $chains {
    if {[lindex $members 0 1] ne "core_clk"} continue
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
      lassign [lindex $members $index] from_name - from_edge
      lassign [lindex $members [expr {$index + 1}]] to_name - to_edge
      if {$from_edge ne "rise" || $to_edge ne "rise"} continue
      lassign [dict get $scan_places $from_name] from_x from_y
      lassign [dict get $scan_places $to_name] to_x to_y
      set cost [expr {abs($x - $from_x) + abs($y - $from_y) + abs($x - $to_x) + abs($y - $to_y) \
        - abs($from_x - $to_x) - abs($from_y - $to_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 817 "eco_status: no core_clk chain link for [$inst getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set from [find_inst [lindex $members $index 0]]
  set to [find_inst [lindex $members [expr {$index + 1}] 0]]

  # The link's first pin after the earlier flop moves to the new flop's output, so that any hold
  # buffers of the link stay in front of the later flop.
  set from_net [[$from findITerm QN] getNet]
  set first ""
  foreach path [scan_paths $from_net] {
    lassign $path start end inversions
    if {[$end getInst] eq $to && [[$end getMTerm] getName] eq "SI" && $inversions % 2 == 0} {
      set first $start
    }
  }
  if {$first eq ""} {
    utl::error FLW 818 "eco_status: [$from getName] does not feed the scan input of [$to getName]"
  }
  set to_net [[$inst findITerm QN] getNet]
  touch $from_net
  $first disconnect
  $first connect $to_net
  touch $to_net
  connect $inst SI $from_net

  set enable_net ""
  set enable_distance ""
  foreach member $members {
    lassign [dict get $scan_places [lindex $member 0]] member_x member_y
    set distance [expr {abs($x - $member_x) + abs($y - $member_y)}]
    if {$enable_net eq "" || $distance < $enable_distance} {
      set enable_net [[[find_inst [lindex $member 0]] findITerm SE] getNet]
      set enable_distance $distance
    }
  }
  connect $inst SE $enable_net

  set name [string map {\\ {}} [$inst getName]]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list $name core_clk rise]]
  dict set scan_places $name [list $x $y]
  lappend scan_links "$chain [lindex $members $index 0] $name [lindex $members [expr {$index + 1}] 0]"
  lappend moved_scan_pins [$to getName]/SI
}
foreach link $scan_links {
  utl::info FLW 819 "eco_status: chain [lindex $link 0], [lindex $link 1] -> [lindex $link 2] -> [lindex $link 3]"
}

set record [open $::env(ECO_CHAINS_OUT) w]
puts $record $header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name clock edge
    puts $record "$chain\t$position\t$clock\t$edge\t$name"
    incr position
  }
}
close $record

# Cells left without a load by the edit go, with whatever fed only them.
set removed 0
set removed_names {}
while 1 {
  set idle {}
  dict for {inst -} [idle_cells] {
    if {![dict exists $idle_before $inst]} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    utl::info FLW 820 "eco_status: [$inst getName] has no load and goes"
    if {[lsearch -exact $added $inst] < 0} {
      lappend removed_names [$inst getName]
    }
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [dict keys $touched] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}
set record [open $::env(ECO_OUT)/removed.txt w]
foreach name [lsort $removed_names] {
  puts $record [string map {\\ {}} $name]
}
close $record

# the endpoints whose paths the edit made or moved, for the timing repair
set endpoints [open $::env(ECO_ENDPOINTS) w]
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    puts $endpoints "flop [$inst getName]"
    foreach pin {D SI} {
      puts $endpoints "new [$inst getName]/$pin"
    }
  }
}
foreach pin [concat $read_d_pins $recone_d_pins] {
  puts $endpoints "new $pin"
}
foreach pin $moved_scan_pins {
  puts $endpoints "link $pin"
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match ${prefix}* [$net getName]]} continue
    puts $endpoints "load [$net getName] [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
close $endpoints

# incremental routing of every net whose pins changed
lassign [eco_route [dict keys $touched] $prefix $::env(ECO_OUT)/edit_drc.rpt] rerouted routed
utl::info FLW 821 "eco_status: cells added [llength $added], cells removed [expr {$removed + $dropped}] ($removed logic,\
  $dropped fill), fill added $refilled, released nets rerouted $rerouted, new nets routed $routed"
write_db $::env(ECO_OUT_DB)
