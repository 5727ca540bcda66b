# Timing repair of the saturation-status ECO: new paths, the scan links it moved and the released
# paths whose drivers gained its loads, at SS and FF

source [file join [file dirname [info script]] eco_place.tcl]
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_

set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
source $::env(ECO_RC)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing

# cells and nets of the edited layout
set old_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set old_insts $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets $net 1
}

# new flops and the new loads on released nets, as the edit step listed them
set new_flops {}
set new_loads {}
set new_ends {}
set channel [open $::env(ECO_ENDPOINTS)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    flop { dict set new_flops [lindex $line 1] 1 }
    load { dict lappend new_loads [lindex $line 1] [lindex $line 2] }
    new { dict set new_ends [string map {\\ {}} [lindex $line 1]] 1 }
  }
}
close $channel

# Released endpoints that the new loads slowed
# A released endpoint whose setup at SS lost more than half a ps on the edited layout and now stands
# under the release's signed-off worst slack gets a buffer in front of the new loads on every net of
# its fan-in that gained some. The buffer stands at the driver, so the released net sees one small
# pin where its route already runs.
proc end_slacks {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  close $channel
  if {![dict size $slacks]} {
    utl::error FLW 846 "eco_repair: no endpoint slack in $file"
  }
  return $slacks
}
set released [end_slacks $::env(ECO_BEFORE)/func.slow.core_clk.setup.ends]
set edited [end_slacks $::env(ECO_EDITED)/func.slow.core_clk.setup.ends]
set isolated {}
dict for {pin slack} $edited {
  if {![dict exists $released $pin] || [dict exists $new_ends $pin] || $slack >= $::env(ECO_SETUP_LIMIT)} continue
  if {$slack >= [dict get $released $pin] - 0.5} continue
  set nets {}
  foreach cell [get_fanin -to [get_pins $pin] -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $new_loads [$net getName]]} {
        dict set isolated [$net getName] 1
        lappend nets [$net getName]
      }
    }
  }
  utl::info FLW 843 [format "eco_repair: %s at %+.1f ps, released %+.1f ps, new loads on %d nets" $pin $slack \
    [dict get $released $pin] [llength [lsort -unique $nets]]]
}
foreach name [lsort [dict keys $isolated]] {
  set net [$block findNet $name]
  set pins {}
  foreach load [dict get $new_loads $name] {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    lappend pins [sta::db_to_sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
  }
  set box [[$net getFirstOutput] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name ${prefix}isolate -net_name ${prefix}isolate_net
}
utl::info FLW 844 "eco_repair: new loads buffered on [dict size $isolated] released nets"

# Released cells and nets are kept, so that repair sizes and buffers only the ECO's own cells and nets.
# The scan links that new flops feed end on their new output nets, so the hold of those links is
# repaired there too.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match ${prefix}* [$inst getName]] \
    || [dict exists $new_flops [$inst getName]]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![string match ${prefix}* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Cells that repair added take the ECO's prefix, as do their nets. Repair may also move an ECO cell
# off the site grid when it resizes it, so every ECO cell whose master, place or orientation changed
# is legalized again with the rest locked. A released cell that changed stops the step.
set movable {}
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $old_insts $inst]} {
    lassign [dict get $old_insts $inst] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    if {![string match ${prefix}* [$inst getName]] && ![dict exists $new_flops [$inst getName]]} {
      utl::error FLW 845 "eco_repair: released cell [$inst getName] changed from $master at $location"
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  } else {
    if {![string match ${prefix}* [$inst getName]]} {
      $inst rename ${prefix}repair_[incr added]
    } else {
      incr added
    }
  }
  lappend movable $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
}
set count 0
foreach net [$block getNets] {
  if {![dict exists $old_nets $net] && ![string match ${prefix}* [$net getName]]} {
    $net rename ${prefix}repair_net_[incr count]
  }
}
utl::info FLW 840 "eco_repair: $added cells added and $resized resized, [llength $movable] to legalize"

lassign [eco_legalize $movable ${prefix}repair_fill_] restored dropped refilled
utl::info FLW 841 "eco_repair: $restored fill cells put back, $dropped removed, $refilled new"
lassign [eco_route [dict keys $touched] $prefix $::env(ECO_OUT)/repair_drc.rpt] rerouted routed
utl::info FLW 842 "eco_repair: cells added $added, resized $resized, fill removed $dropped, fill added $refilled,\
  released nets rerouted $rerouted, new nets routed $routed"
write_db $::env(ECO_OUT_DB)
