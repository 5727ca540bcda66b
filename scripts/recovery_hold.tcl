# Pins that the hold buffers delay and their worst hold path, one mode at one corner, as raw lines for
# recovery_baseline.py

source [file join [file dirname [info script]] load_design.tcl]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves every gated
# register unclocked in shift. scan_en feeds no clock path but through those gates, so it is freed here.
if {$::env(CHECK_MODE) eq "shift" && [llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

set raw [open $::env(CHECK_RAW) w]
puts $raw "session $::env(CHECK_CORNER) $::env(CHECK_MODE) $::env(CHECK_DEF) $parasitics"
set block [ord::get_db_block]
set hold_cells $::env(BASELINE_HOLD_CELLS)

# Names as the timer prints them, without the DEF's escapes.
proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_hold {inst} {
  string match $::hold_cells [plain $inst]
}

proc pin_name {iterm} {
  return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Endpoint pins behind a hold buffer, each as {name kind master via pin}: through further hold buffers to the
# first other loads, and where such a load is a plain cell, the timing endpoints of its fan-out.
proc delayed_pins {buffer} {
  set found {}
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list [$bterm getName] port - - [sta::find_pin [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_hold $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isBlock]} {
        lappend found [list [pin_name $iterm] macro [$master getName] - [sta_pin $iterm]]
      } elseif {[$master isSequential]} {
        set kind [expr {[string match ICG* [$master getName]] ? "gate" : "flop"}]
        lappend found [list [pin_name $iterm] $kind [$master getName] - [sta_pin $iterm]]
      } else {
        foreach pin [get_fanout -from [sta_pin $iterm] -endpoints_only -flat] {
          if {[$pin is_top_level_port]} {
            lappend found [list [get_full_name $pin] port - [$master getName] $pin]
            continue
          }
          set end [sta::sta_to_db_pin $pin]
          set end_master [[$end getInst] getMaster]
          set kind [expr {[$end_master isBlock] ? "macro" : [string match ICG* [$end_master getName]] ? "gate" : "flop"}]
          lappend found [list [pin_name $end] $kind [$end_master getName] [$master getName] $pin]
        }
      }
    }
  }
  return $found
}

# The worst hold path to a pin, from the timer's own report: a list of {slack launch capture crpr
# uncertainty margin arrival launch_cell launch_delay buffers launch_clock capture_clock start}, in ps,
# or an empty list where no path ends there.
proc hold_path {pin} {
  with_output_to_variable text [list report_checks -path_delay min -to $pin -format full_clock_expanded -digits 3]
  set section launch
  set start ""
  set launch ""
  set launch_cell -
  set launch_delay ""
  set capture ""
  set clocks {}
  set buffers 0.0
  set crpr 0.0
  set uncertainty 0.0
  set margin ""
  set arrival ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> - - clock]} {
      lappend clocks $clock
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} break
    # The summary under the report gives the arrival again, negated.
    if {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> arrival]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> delay time name cell]} {
      set owner [string range $name 0 [expr {[string last / $name] - 1}]]
      if {$section eq "launch"} {
        if {$launch_delay eq "" && $launch ne "" && $owner eq $start} {
          set launch_delay $delay
        } elseif {$launch eq "" && $owner eq $start} {
          set launch $time
          set launch_cell $cell
        } elseif {[string match $::hold_cells $owner]} {
          set buffers [expr {$buffers + $delay}]
        }
      } elseif {$margin eq ""} {
        set capture $time
      }
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*\S)\s*$} $line -> delay time label]} continue
    switch -glob -- $label {
      "clock network delay*" {
        if {$section eq "launch"} {
          set launch $time
        } else {
          set capture $time
        }
      }
      "input external delay" {
        set launch [expr {$time - $delay}]
        set launch_delay $delay
        set launch_cell port
      }
      "clock uncertainty" {
        set uncertainty $delay
      }
      "clock reconvergence pessimism" {
        set crpr [expr {-$delay}]
      }
      "library hold time" - "output external delay" {
        set margin $delay
      }
    }
  }
  if {$slack eq ""} {
    return {}
  }
  if {$launch eq "" || $capture eq "" || $margin eq "" || $arrival eq "" || [llength $clocks] != 2} {
    error "unreadable hold report to [get_full_name $pin]:\n$text"
  }
  if {$launch_delay eq ""} {
    set launch_delay 0.0
  }
  list $slack $launch $capture $crpr $uncertainty $margin $arrival $launch_cell $launch_delay $buffers \
    {*}$clocks $start
}

# hold buffers and the pins they delay
set ends {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set pins [delayed_pins $inst]
  if {![llength $pins]} {
    error "hold buffer [plain $inst] delays no pin"
  }
  foreach item $pins {
    lassign $item name kind master via pin
    puts $raw "delays [plain $inst] $name $via"
    dict set ends $name [list $kind $master $pin]
  }
}

# each pin's worst hold path
dict for {name item} $ends {
  lassign $item kind master pin
  set path [hold_path $pin]
  if {![llength $path]} {
    puts $raw "endpoint $name $kind $master none"
  } else {
    puts $raw "endpoint $name $kind $master [join $path]"
  }
}

puts $raw "end"
close $raw
