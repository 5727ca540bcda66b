# Lane Vt swaps and hold ECO on the routed design, ahead of the fill cells

# lane swaps
# The hold timing in ECO_DIR was taken with these swaps in place, so they come first.
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(ECO_DIR)/lane_swaps.txt]
set swapped 0
while {[gets $channel line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "lane swap $name to $master: no such instance or master"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch $kept
  incr swapped
}
close $channel
utl::info FLW 978 "eco: $swapped lane cells swapped"

# hold misses
# Delay buffers go before each pin that misses the margin in either mode at either corner, as read from
# the extracted timing of the routed design.
set margin $::env(ECO_HOLD_MARGIN)
set misses {}
foreach file [glob -nocomplain $::env(ECO_DIR)/*.hold.ends] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} continue
    if {$slack >= $margin} continue
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  close $channel
}
if {![dict size $misses]} {
  utl::info FLW 970 "eco: every hold check of the routed design meets the margin of $margin ps"
  return
}

global_route -start_incremental

# Only the new buffers may move, so the rest of the routing stands.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# One BUFx2 adds about 8 ps at FF, the least of any corner.
set step 8.0
set added {}
set dbu [$block getDbUnitsPerMicron]
dict for {name slack} $misses {
  set pin [sta::find_pin $name]

  # The capture-bus regions at the west and east edges are full, and a buffer outside their group may
  # not stay inside them, so the buffers of a register there start 1 um beyond the region's inner side.
  set location {}
  set load [sta::sta_to_db_inst [$pin instance]]
  if {[$load getGroup] ne "NULL"} {
    set box [lindex [[[$load getGroup] getRegion] getBoundaries] 0]
    set x [expr {[$box xMin] <= [[$block getCoreArea] xMin] ? [$box xMax] + $dbu : [$box xMin] - $dbu}]
    set y [lindex [$load getLocation] 1]
    set location [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  }
  for {set count [expr {int(ceil(($margin - $slack) / $step))}]} {$count > 0} {incr count -1} {
    lappend added [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin {*}$location -buffer_name hold_eco \
      -net_name hold_eco]
  }
  utl::info FLW 971 [format "eco: %s at %+.1f ps" $name $slack]
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# the nets of the new buffers lose their old wires and are routed again
set touched {}
foreach buffer $added {
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
utl::info FLW 972 "eco: [llength $added] buffers on [dict size $misses] pins, [dict size $touched] nets routed again"
