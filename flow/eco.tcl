# Lane and Vt swaps, ahead of the hold ECO on the routed design and the fill cells

# lane and Vt swaps
# The hold timing in ECO_DIR was taken with these swaps in place, so they come first.
set block [ord::get_db_block]
set db [ord::get_db]
foreach {kind list} {lane lane_swaps.txt Vt vt_swaps.txt} {
  set channel [open $::env(ECO_DIR)/$list]
  set swapped 0
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      error "$list: unreadable line '$line'"
    }
    lassign $line name master
    set inst [$block findInst $name]
    set target [$db findMaster $master]
    if {$inst eq "NULL" || $target eq "NULL"} {
      error "$kind swap $name to $master: no such instance or master"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $target
    $inst setDoNotTouch $kept
    incr swapped
  }
  close $channel
  utl::info FLW 978 "eco: $swapped cells swapped from $list"
}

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

# Delay cells for the capture-bus inputs
# Their stage-1 flops need up to some 45 ps at FF, which took four or five BUFx2 a pin. The kit's hold-buffer
# cells give it in one or two. The platform bars every xp cell, so the bar is lifted for these three here
# only. Their delays are the least that a trial on the placed design gave at FF.
set delay_cells {HB2xp67_ASAP7_75t_R 18.0 HB3xp67_ASAP7_75t_R 27.0 HB4xp67_ASAP7_75t_R 37.0}
unset_dont_use [lmap {cell delay} $delay_cells { get_lib_cells */$cell }]
set delay_plans {}
foreach {first first_delay} $delay_cells {
  lappend delay_plans [list $first_delay $first]
  foreach {second second_delay} $delay_cells {
    lappend delay_plans [list [expr {$first_delay + $second_delay}] $first $second]
  }
}
set delay_plans [lsort -real -index 0 $delay_plans]
set capture_pattern $::env(CAPTURE_STAGE1_CELLS)
set added {}
set dbu [$block getDbUnitsPerMicron]
dict for {name slack} $misses {
  set pin [sta::find_pin $name]

  # An output port's net is kept, so its buffers go ahead of the port buffer.
  if {$pin eq "NULL"} {
    error "eco: hold endpoint $name is no pin"
  }
  if {[$pin is_top_level_port]} {
    set pin [sta::db_to_sta_pin [[[[[$block findBTerm $name] getNet] getFirstOutput] getInst] findITerm A]]
  }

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
  set cells {}
  if {[string match $capture_pattern [$load getName]] && [string match */D [get_full_name $pin]]} {
    foreach plan $delay_plans {
      if {[lindex $plan 0] >= $margin - $slack} {
        set cells [lrange $plan 1 end]
        break
      }
    }
  }
  if {![llength $cells]} {
    set cells [lrepeat [expr {int(ceil(($margin - $slack) / $step))}] BUFx2_ASAP7_75t_R]
  }
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  foreach cell $cells {
    lappend added [insert_buffer -buffer_cell $cell -load_pins $pin {*}$location -buffer_name hold_eco \
      -net_name hold_eco]
  }
  $load setDoNotTouch $kept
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
