# Power of one layout stage at SS in mode func under the workload's activity, by the groups of the
# release 1.2 baseline

proc fail {message} {
  puts stderr "power estimate: FAIL, $message"
  exit 1
}

set stage $::env(ESTIMATE_STAGE)
if {$stage ni {place cts grt route final}} {
  fail "stage '$stage' is none of place, cts, grt, route, final"
}
set inputs [list $::env(ESTIMATE_DB) $::env(ESTIMATE_SDC) $::env(ESTIMATE_RC) $::env(ESTIMATE_ACTIVITY) \
  {*}$::env(ESTIMATE_LIBS)]
if {$stage in {route final}} {
  if {![info exists ::env(ESTIMATE_SPEF)] || $::env(ESTIMATE_SPEF) eq ""} {
    fail "a routed database needs its SPEF (ESTIMATE_SPEF)"
  }
  lappend inputs $::env(ESTIMATE_SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
set started [clock milliseconds]

# design, constraints and parasitics
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source $::env(ESTIMATE_RC)
set_wire_rc -clock -layer M5
switch $stage {
  place - cts {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  grt {
    if {![grt::have_routes]} {
      fail "$::env(ESTIMATE_DB) holds no global route"
    }
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  }
  default {
    read_spef $::env(ESTIMATE_SPEF)
    set parasitics "read from $::env(ESTIMATE_SPEF)"
  }
}

# Activity file in an interpreter of its own
# The file ends with a loop that annotates every pin of its name. It runs here against empty lists, so
# that the annotation below can leave out the pins whose net has changed.
set reader [interp create]
interp eval $reader {
  namespace eval ::so {}
  proc get_pins {args} {}
  proc get_ports {args} {}
}
if {[catch {interp eval $reader [list source $::env(ESTIMATE_ACTIVITY)]} message]} {
  fail "$::env(ESTIMATE_ACTIVITY): $message"
}
array set activity [interp eval $reader {
  if {[array exists ::so::activity]} { array get ::so::activity }
}]
interp delete $reader
if {[array size activity] == 0} {
  fail "$::env(ESTIMATE_ACTIVITY) sets no activity"
}

set block [ord::get_db_block]

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc activity_key {iterm} {
  return "[plain [$iterm getInst]].[[$iterm getMTerm] getName]"
}

# Pins kept for annotation
# Cells that the workload's netlist does not hold, or that hold a name of it on another net (a repair
# buffer numbered anew), must take what the timer propagates. Every pin of one net carries one figure
# in that netlist, so a driver keeps its own where a load agrees with it, and loads that disagree are
# dropped. Where no load agrees, the driver is dropped as the renamed cell, unless it has one load only:
# the two cannot then be told apart, and both are left to the timer.
set signal_pins 0
set unknown_pins 0
set dropped_pins 0
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set figure ""
  set loads {}
  foreach iterm [$net getITerms] {
    incr signal_pins
    set key [activity_key $iterm]
    if {![info exists activity($key)]} {
      incr unknown_pins
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
      set figure $activity($key)
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [info exists activity([$bterm getName])]} {
      set figure $activity([$bterm getName])
    }
  }
  if {$figure eq ""} {
    lappend kept {*}$loads
    continue
  }
  set agreeing [lmap load $loads { expr {$activity([activity_key $load]) eq $figure ? $load : [continue]} }]
  set driven [expr {$driver ne ""}]
  if {[llength $agreeing] || ![llength $loads]} {
    if {$driven} {
      lappend kept $driver
    }
    lappend kept {*}$agreeing
    incr dropped_pins [expr {[llength $loads] - [llength $agreeing]}]
  } elseif {[llength $loads] > 1} {
    lappend kept {*}$loads
    incr dropped_pins $driven
  } else {
    incr dropped_pins [expr {1 + $driven}]
  }
}

# unconnected pins that the workload's netlist names
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[info exists activity([activity_key $iterm])]} {
      lappend kept $iterm
    } else {
      incr unknown_pins
    }
  }
}

# The file gives transitions a second, set_power_activity takes them per time unit. Pins are set in
# groups of one figure, which is many times faster than one call a pin.
set per_unit [sta::time_ui_sta 1.0]
set by_figure {}
foreach iterm $kept {
  dict lappend by_figure $activity([activity_key $iterm]) [sta::db_to_sta_pin $iterm]
}
dict for {figure pins} $by_figure {
  lassign $figure density duty
  set_power_activity -pins $pins -density [expr {$density * $per_unit}] -duty $duty
}
foreach port [all_inputs -no_clocks] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  }
}

set annotated [llength $kept]
set share [expr {$signal_pins ? 100.0 * $annotated / $signal_pins : 0.0}]
set annotation [format "%d of %d pins annotated (%.1f%%), %d not in the workload's netlist, %d on a changed net" \
  $annotated $signal_pins $share $unknown_pins $dropped_pins]
puts "power estimate: $annotation"
if {$annotated == 0} {
  fail "$::env(ESTIMATE_ACTIVITY) names no pin of $::env(ESTIMATE_DB)"
}
if {$share < $::env(ESTIMATE_MIN_ANNOTATED)} {
  fail "only [format %.1f $share]% of the pins annotated, under $::env(ESTIMATE_MIN_ANNOTATED)%"
}

# Clock network: from each clock's port through plain cells and clock gates to the registers and SRAMs
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $clock_cells $inst] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Power by group, in W as {switching internal leakage}
set groups {
  sram "SRAMs"
  clock "Clock network"
  tree "  tree buffers, inverters, mux"
  gate "  clock gates"
  pins "  flop clock pins"
  registers "Registers"
  logic "Combinational logic"
  hold "Hold buffers"
  lane "Lane delay and branch cells"
  tie "Ties"
  other "Taps, fill, decap"
}
foreach group [dict keys $groups] {
  set power($group) {0.0 0.0 0.0}
  set cells($group) 0
  set area($group) 0.0
}
foreach vt {R L SL} {
  set vt_leakage($vt) 0.0
  set vt_cells($vt) 0
}
set sram_mw $::env(ESTIMATE_SRAM_MW)
set scene [lindex [sta::scenes] 0]
set dbu [$block getDbUnitsPerMicron]
set flops {}
set hold_buffers {}

proc add_power {group switching internal leakage} {
  lassign $::power($group) old_switching old_internal old_leakage
  set ::power($group) [list [expr {$old_switching + $switching}] [expr {$old_internal + $internal}] \
    [expr {$old_leakage + $leakage}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain $inst]
  set cell [$master getName]
  if {[$master isBlock]} {
    set group sram
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match DECAP* $cell]
            || [$master getType] eq "CORE_SPACER" || [string match FILLER* $cell]} {
    set group other
  } elseif {[string match TIE* $cell]} {
    set group tie
  } elseif {[string match ICG* $cell]} {
    set group gate
  } elseif {[$master isSequential]} {
    set group registers
    lappend flops $inst
  } elseif {[string match hold* $name]} {
    set group hold
    lappend hold_buffers $inst
  } elseif {[string match rx?_lane_delay* $name] || [string match rx?_capture_clock* $name]} {
    set group lane
  } elseif {[dict exists $clock_cells $inst]} {
    set group tree
  } else {
    set group logic
  }
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
  if {$group eq "sram"} {
    if {![dict exists $sram_mw $cell]} {
      fail "no specified power for SRAM $cell"
    }
    set internal [expr {$internal + 1e-3 * [dict get $sram_mw $cell]}]
  }
  if {$group eq "registers"} {
    set flop_internal($inst) $internal
  }
  add_power $group $switching $internal $leakage
  incr cells($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$group ni {sram tie other} && [regexp {_(R|L|SL)$} $cell -> vt]} {
    set vt_leakage($vt) [expr {$vt_leakage($vt) + $leakage}]
    incr vt_cells($vt)
  }
}

# Flop clock pins: every flop again with no edges at CLK and its duty kept, so that its leakage state
# stays. The difference moves from the registers to the clock network. All CLK pins change at once,
# because each change has the timer propagate the activity again.
set quiet_by_duty {}
foreach inst $flops {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL"} {
    fail "[plain $inst] ([[$inst getMaster] getName]) has no CLK pin"
  }
  dict lappend quiet_by_duty [lindex [get_property $pin activity] 1] $pin
}
dict for {duty pins} $quiet_by_duty {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set drives {}
foreach inst $flops {
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] quiet
  set clock_pin [expr {$flop_internal($inst) - $quiet}]
  add_power registers 0 [expr {-$clock_pin}] 0
  add_power pins 0 $clock_pin 0
  if {![regexp {x(\d+)_} [[$inst getMaster] getName] -> drive]} {
    fail "no drive strength in the name of [[$inst getMaster] getName]"
  }
  if {![dict exists $drives $drive]} {
    dict set drives $drive 0
    dict set drive_power $drive 0.0
  }
  dict incr drives $drive
  dict set drive_power $drive [expr {[dict get $drive_power $drive] + $clock_pin}]
}
foreach part {tree gate pins} {
  add_power clock {*}$power($part)
}
set cells(clock) [expr {$cells(tree) + $cells(gate)}]
set area(clock) [expr {$area(tree) + $area(gate)}]

# Hold buffers by the pin that they delay: through further hold buffers to the first other load, and
# past a plain cell to the timing endpoints behind it. A buffer that delays pins of several classes
# counts in the first class of this list.
set classes {
  sram "At SRAM inputs"
  capture "At capture-bus inputs (cap_in_*)"
  scan "At scan inputs (SI)"
  data "At other D pins"
  other "Other pins"
}
proc pin_class {inst pin} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {$pin eq "SI"} {
      return scan
    }
    if {$pin eq "D"} {
      return [expr {[string match u_capture_bus.stage1_* [plain $inst]] ? "capture" : "data"}]
    }
  }
  return other
}
foreach class [dict keys $classes] {
  set held($class) 0
  set held_pins($class) {}
}
foreach buffer $hold_buffers {
  set found {}
  set nets [lmap iterm [$buffer getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      lappend found [list other [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match hold* [plain $inst]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        set pin [[$iterm getMTerm] getName]
        lappend found [list [pin_class $inst $pin] "[plain $inst]/$pin"]
      } else {
        set from [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach end [get_fanout -from $from -endpoints_only -flat] {
          if {[$end is_top_level_port]} {
            lappend found [list other [get_full_name $end]]
            continue
          }
          set end_iterm [sta::sta_to_db_pin $end]
          set pin [[$end_iterm getMTerm] getName]
          lappend found [list [pin_class [$end_iterm getInst] $pin] "[plain [$end_iterm getInst]]/$pin"]
        }
      }
    }
  }
  if {![llength $found]} {
    fail "hold buffer [plain $buffer] delays no pin"
  }
  foreach class [dict keys $classes] {
    set pins [lmap item $found { expr {[lindex $item 0] eq $class ? [lindex $item 1] : [continue]} }]
    if {[llength $pins]} {
      incr held($class)
      lappend held_pins($class) {*}$pins
      break
    }
  }
}

# report
set report [open $::env(ESTIMATE_REPORT) w]
puts $report "Power estimate of $::env(ESTIMATE_DB) (stage $stage) at SS, mode func"
puts $report "Parasitics $parasitics, clocks [expr {$stage eq {place} ? {ideal} : {propagated}}]"
puts $report "Activity $::env(ESTIMATE_ACTIVITY): $annotation"
puts $report ""

proc mw {watts} {
  format %.3f [expr {1e3 * $watts}]
}
proc row {label args} {
  format "%-36s%s" $label [join [lmap value $args { format %13s $value }] ""]
}

set standard {0.0 0.0 0.0}
foreach group {clock registers logic hold lane tie} {
  set standard [lmap sum $standard part $power($group) { expr {$sum + $part} }]
}
set total [lmap sum $standard part $power(sram) { expr {$sum + $part} }]

puts $report "Power by group (mW)"
puts $report [row "" switching internal leakage total cells area_um2]
dict for {group label} $groups {
  lassign $power($group) switching internal leakage
  puts $report [row $label [mw $switching] [mw $internal] [mw $leakage] [mw [expr {$switching + $internal + $leakage}]] \
    $cells($group) [format %.1f $area($group)]]
}
set standard_cells 0
set standard_area 0.0
foreach group {clock registers logic hold lane tie} {
  incr standard_cells $cells($group)
  set standard_area [expr {$standard_area + $area($group)}]
}
lassign $standard switching internal leakage
puts $report [row "Standard cells" [mw $switching] [mw $internal] [mw $leakage] \
  [mw [expr {$switching + $internal + $leakage}]] $standard_cells [format %.1f $standard_area]]
lassign $total switching internal leakage
puts $report [row "Total" [mw $switching] [mw $internal] [mw $leakage] [mw [expr {$switching + $internal + $leakage}]]]
puts $report ""
puts $report "SRAM internal power holds the specified figure of each macro. Standard cells leave out taps, fill"
puts $report "and decap. Ties, taps, fill and decap have no power in Liberty."
puts $report ""

puts $report "Leakage by Vt (standard cells without ties)"
puts $report [row "" RVT LVT SLVT]
puts $report [row "Leakage, mW" [mw $vt_leakage(R)] [mw $vt_leakage(L)] [mw $vt_leakage(SL)]]
puts $report [row "Cells" $vt_cells(R) $vt_cells(L) $vt_cells(SL)]
set vt_all [expr {max($vt_cells(R) + $vt_cells(L) + $vt_cells(SL), 1)}]
puts $report [row "Share of the cells" {*}[lmap vt {R L SL} { format %.1f%% [expr {100.0 * $vt_cells($vt) / $vt_all}] }]]
puts $report ""

puts $report "Hold buffers by the pin that they delay"
puts $report [row "" buffers "pins delayed"]
set held_total 0
dict for {class label} $classes {
  puts $report [row $label $held($class) [llength [lsort -unique $held_pins($class)]]]
  incr held_total $held($class)
}
puts $report [row "Total" $held_total]
puts $report ""

puts $report "Flops by drive strength"
puts $report [row "" flops share "CLK pins mW"]
foreach drive [lsort -integer [dict keys $drives]] {
  set count [dict get $drives $drive]
  puts $report [row "x$drive" $count [format %.1f%% [expr {100.0 * $count / [llength $flops]}]] \
    [mw [dict get $drive_power $drive]]]
}
puts $report [row "Total" [llength $flops] "" [mw [lindex $power(pins) 1]]]
close $report

puts "power estimate: standard cells [mw [tcl::mathop::+ {*}$standard]] mW, total [mw [tcl::mathop::+ {*}$total]] mW,\
  [expr {([clock milliseconds] - $started) / 1000}] s, written to $::env(ESTIMATE_REPORT)"
