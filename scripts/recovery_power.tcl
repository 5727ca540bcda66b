# Cells, flop clock-pin power and clock-gate activity of the routed slice under the workload's activity,
# as raw lines for recovery_baseline.py

source [file join [file dirname [info script]] load_design.tcl]

# activity as the power check annotated it
namespace eval ::so {}
source $::env(BASELINE_ACTIVITY)
set annotated [array size ::so::activity]
if {$annotated == 0} {
  error "$::env(BASELINE_ACTIVITY) sets no activity"
}

# Names as the timer and the power check print them, without the DEF's escapes.
proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc activity {inst pin} {
  set key "[plain $inst].$pin"
  if {![info exists ::so::activity($key)]} {
    error "no activity annotated on $key"
  }
  return $::so::activity($key)
}

# the clocks that reach a pin, as one word
proc clock_names {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  expr {[llength $names] ? [join $names ,] : "-"}
}

set raw [open $::env(CHECK_RAW) w]
puts $raw "session $::env(CHECK_CORNER) $::env(CHECK_MODE) $::env(CHECK_DEF) $parasitics"
puts $raw "activity $annotated"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]

# Cells of the clock trees, from each clock's port through plain cells and clock gates to the registers and
# SRAMs. The trace follows the netlist, because the power check's SRAM views pass the clock on to their read data.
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
    if {[dict exists $clock_cells [plain $inst]] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set clock_cells [plain $inst] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# every cell, its area and its kind
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match DECAP* [$master getName]]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    set kind fill
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    lappend gates $inst
  } elseif {[$master isSequential]} {
    set kind flop
    if {[$inst findITerm CLK] eq "NULL"} {
      error "$name ([$master getName]) has no CLK pin"
    }
    lappend flops $inst
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock
  } else {
    set kind logic
  }
  puts $raw [format "cell %s %s %.5f %s" $name [$master getName] $area $kind]
}

# Flop power as annotated, then with no clock edges at the CLK pins. The difference is the clock pin's
# internal power. The duty stays as annotated, so the leakage states do not move.
foreach inst $flops {
  set power($inst) [lrange [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0 2]
}
foreach inst $flops {
  lassign [activity $inst CLK] density duty
  sta::set_power_pin_activity [sta::find_pin "[$inst getName]/CLK"] 0 $duty
}
foreach inst $flops {
  lassign $power($inst) internal switching leakage
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] quiet_internal
  puts $raw [format "flop %s %s %.6e %.6e %.6e %.6e" [plain $inst] [clock_names [sta::find_pin "[$inst getName]/CLK"]] \
    $internal $switching $leakage [expr {$internal - $quiet_internal}]]
}

# The flops and SRAMs behind each gate, through buffers and inverters of its tree: a list of
# {flops srams gates} by name.
proc gated_loads {gate} {
  set flops {}
  set srams {}
  set inner {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend srams [plain $inst]
      } elseif {[string match ICG* [$master getName]]} {
        lappend inner [plain $inst]
      } elseif {[$master isSequential]} {
        lappend flops [plain $inst]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $flops $srams $inner
}

# clock gates: the clock they gate, clock and gated clock edges, enable duty, and their loads
foreach gate $gates {
  lassign [activity $gate CLK] clock_density
  lassign [activity $gate GCLK] gated_density
  lassign [activity $gate ENA] - enable_duty
  lassign [gated_loads $gate] gated_flops gated_srams inner_gates
  puts $raw [format "gate %s %s %.6e %.6e %.6f %d %d %d" [plain $gate] [clock_names [sta::find_pin "[$gate getName]/CLK"]] \
    $clock_density $gated_density $enable_duty [llength $gated_flops] [llength $gated_srams] [llength $inner_gates]]
  foreach flop $gated_flops {
    puts $raw "behind $flop [plain $gate]"
  }
  foreach inner $inner_gates {
    puts $raw "behind $inner [plain $gate]"
  }
}

puts $raw "end"
close $raw
