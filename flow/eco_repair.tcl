# Timing repair of the saturation-status ECO: new paths and the scan links it moved, at SS and FF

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
set prefix eco_

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
source $::env(ECO_RC)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing

# new flops, as the edit step listed them
set new_flops {}
set channel [open $::env(ECO_ENDPOINTS)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "flop"} {
    dict set new_flops [lindex $line 1] 1
  }
}
close $channel

# Released cells and nets are kept, so that repair sizes and buffers only the ECO's own cells and nets.
# The scan links that new flops feed end on their new output nets, so the hold of those links is
# repaired there too.
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[string match ${prefix}* [$inst getName]] || [dict exists $new_flops [$inst getName]]} {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
foreach net [$block getNets] {
  if {![string match ${prefix}* [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts $inst 1
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets $net 1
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

# Cells that repair added take the ECO's prefix, as do their nets. They and the resized cells are
# legalized, and every net on them is routed again.
set movable {}
set touched {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $old_insts $inst]} {
    if {![dict exists $before $inst] || [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    $inst rename ${prefix}repair_[incr added]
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
  if {![dict exists $old_nets $net]} {
    $net rename ${prefix}repair_net_[incr count]
  }
}
utl::info FLW 840 "eco_repair: $added cells added and $resized resized"

lassign [eco_legalize $movable ${prefix}repair_fill_] restored dropped refilled
utl::info FLW 841 "eco_repair: $restored fill cells put back, $dropped removed, $refilled new"
lassign [eco_route [dict keys $touched] $prefix $::env(ECO_OUT)/repair_drc.rpt] rerouted routed
utl::info FLW 842 "eco_repair: cells added $added, resized $resized, fill removed $dropped, fill added $refilled,\
  nets rerouted [expr {$rerouted + $routed}]"
write_db $::env(ECO_OUT_DB)
