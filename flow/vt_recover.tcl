# SLVT cells of the routed design raised to RVT or LVT where setup at SS keeps its margin

set margin $::env(VT_SETUP_MARGIN)
if {![string is double -strict $margin] || $margin < 0} {
  error "VT_SETUP_MARGIN '$margin' is not a margin in ps"
}

foreach lib $::env(VT_LIBS) {
  read_liberty $lib
}
read_db $::env(VT_DB)
source $::env(VT_RC)
set_wire_rc -clock -layer M5
read_spef $::env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/lanes.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Standard-cell leakage in mW: report_power's groups without the macros.
proc cell_leakage {} {
  sta::with_output_to_variable text { report_power }
  set total 0.0
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      set total [expr {$total + $leakage * 1e3}]
      incr found
    }
  }
  if {$found != 3} {
    error "report_power gave $found of the three standard-cell groups"
  }
  return $total
}

proc flavour {master} {
  if {![regexp {_(R|L|SL)$} [$master getName] -> vt]} {
    return ""
  }
  return $vt
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[flavour $master] eq "SL"} {
      incr slvt
    }
  }
  list $slvt $cells [expr {100.0 * $slvt / $cells}]
}

# clock cells
# Every cell between a clock port and a register or macro clock pin, traced back from those pins. A clock
# gate is passed through its clock input only, and the clock muxes' select logic comes along, which
# costs a few cells and keeps the trace simple.
set clock_cells {}
set pins {}
foreach pin [all_registers -clock_pins] {
  lappend pins [sta::sta_to_db_pin $pin]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
}
set seen {}
while {[llength $pins]} {
  set pins [lassign $pins pin]
  if {[dict exists $seen $pin]} continue
  dict set seen $pin 1
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    if {[$master isBlock] || ([$master isSequential] && !$gate)} continue
    dict set clock_cells $inst 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {$gate && [[$input getMTerm] getSigType] ne "CLOCK"} continue
      lappend pins $input
    }
  }
}

# lane cells
# Every cell from a lane pin to its capture flops, the flops included, found by trace as well as by name.
set lane_cells {}
dict for {band ports} $lane_ports {
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $lane_cells $inst]} continue
        dict set lane_cells $inst 1
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# candidates, largest slack first
set kept_names {rxa_lane_delay* rxb_lane_delay* rx?_capture_clock* *_port port_buffer*}
set excluded [dict create name 0 dont_touch 0 clock 0 lane 0]
set left {}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[flavour $master] ne "SL"} continue
  set name [$inst getName]
  set reason ""
  foreach pattern $kept_names {
    if {[string match $pattern $name]} {
      set reason name
      break
    }
  }
  if {$reason ne ""} {
    # left out by name
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {[dict exists $clock_cells $inst]} {
    set reason clock
  } elseif {[dict exists $lane_cells $inst]} {
    set reason lane
  }
  if {$reason ne ""} {
    dict incr excluded $reason
    dict set left $inst $reason
    continue
  }
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$value eq "" || ![string is double -strict $value]} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  # an untimed cell has no path to lose margin on
  if {$slack eq ""} {
    set slack 1e30
  }
  lappend candidates [list $inst $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

lassign [slvt_share] slvt cells share
set leakage_before [cell_leakage]
set worst_before [sta::worst_slack -max]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
set floor [expr {min($margin, $worst_before)}]
utl::info FLW 980 [format "vt_recover: %d SLVT cells of %d (%.1f%%), %d candidates, left out: %s" \
  $slvt $cells $share [llength $candidates] $excluded]
utl::info FLW 981 [format "vt_recover: before, worst setup %.1f ps, %d slew and %d capacitance violations, cell leakage %.4f mW" \
  $worst_before $slew_before $capacitance_before $leakage_before]

# The design's worst slack guards the neighbours too: a swap also loads the cell's drivers and slows
# every path through them.
proc swap_holds {inst target} {
  global margin floor slew_before capacitance_before
  set original [$inst getMaster]
  $inst swapMaster $target
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$value eq "" || ![string is double -strict $value]} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {($slack eq "" || $slack >= $margin) && [sta::worst_slack -max] >= $floor
      && [sta::max_slew_violation_count] <= $slew_before
      && [sta::max_capacitance_violation_count] <= $capacitance_before} {
    return 1
  }
  $inst swapMaster $original
  return 0
}

# swaps
set swaps {}
set counts {}
set refused 0
foreach item $candidates {
  lassign $item inst slack
  set master [$inst getMaster]
  set done 0
  foreach vt {R L} {
    set target [$db findMaster [regsub {_SL$} [$master getName] _$vt]]
    if {$target eq "NULL"} {
      error "[$inst getName]: no $vt twin of [$master getName]"
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      error "[$inst getName]: [$target getName] has another footprint than [$master getName]"
    }
    if {[swap_holds $inst $target]} {
      lappend swaps [$inst getName] [$target getName]
      if {[$master isSequential]} {
        set class flop
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set class buffer
      } else {
        set class logic
      }
      dict incr counts "$class $vt"
      set done 1
      break
    }
  }
  if {!$done} {
    incr refused
    dict set left $inst timing
  }
}

# results
set channel [open $::env(VT_SWAPS) w]
foreach {name master} $swaps {
  puts $channel "$name $master"
}
close $channel

lassign [slvt_share] slvt cells share
set leakage_after [cell_leakage]
foreach class {flop buffer logic} {
  foreach vt {R L} {
    if {![dict exists $counts "$class $vt"]} {
      dict set counts "$class $vt" 0
    }
  }
  utl::info FLW 982 [format "vt_recover: %-6s to RVT %5d, to LVT %5d" $class \
    [dict get $counts "$class R"] [dict get $counts "$class L"]]
}
utl::info FLW 983 [format "vt_recover: %d cells swapped, %d kept at SLVT for timing, %d SLVT cells of %d (%.1f%%)" \
  [expr {[llength $swaps] / 2}] $refused $slvt $cells $share]
set kept [dict create name 0.0 dont_touch 0.0 clock 0.0 lane 0.0 timing 0.0]
set scene [sta::cmd_scene]
dict for {inst reason} $left {
  set leakage [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2]
  dict set kept $reason [expr {[dict get $kept $reason] + $leakage * 1e3}]
}
set figures [lmap {reason value} $kept { format "%s %.4f" $reason $value }]
utl::info FLW 985 "vt_recover: leakage of the cells left at SLVT in mW, [join $figures {, }]"
utl::info FLW 984 [format "vt_recover: after, worst setup %.1f ps, %d slew and %d capacitance violations, cell leakage %.4f mW" \
  [sta::worst_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $leakage_after]
write_db $::env(VT_OUT_DB)
