# Receive lanes and clock arrivals, shared by the clock-tree, lane and clock report steps

set lane_ports {
  rxa {rxa_data[0] rxa_data[1] rxa_data[2] rxa_data[3] rxa_frame rxa_data[4] rxa_data[5] rxa_data[6] rxa_data[7]}
  rxb {rxb_data[0] rxb_data[1] rxb_data[2] rxb_data[3] rxb_frame rxb_data[4] rxb_data[5] rxb_data[6] rxb_data[7]}
}

# The flops that a port reaches through buffers alone: the lane's capture flops.
proc lane_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend flops $inst
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

# The net that feeds a lane's capture flops.
proc lane_net {port} {
  [[lindex [lane_flops $port] 0] findITerm D] getNet
}

# Arrival at a pin midway between early and late, in ps, for each clock edge that reaches it:
# a list of {edge transition time}. The scene is named only where several are loaded.
proc pin_arrivals {pin scene} {
  set options [expr {[llength [sta::scenes]] > 1 ? [list -scene $scene] : {}}]
  sta::with_output_to_variable text { report_arrival {*}$options -digits 4 $pin }
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\)(.*)$} $line -> clock edge rest]} continue
    foreach {whole transition early late} [regexp -all -inline {([rf]) (-?[0-9.]+):(-?[0-9.]+)} $rest] {
      lappend found [list $clock $edge $transition [expr {($early + $late) / 2.0}]]
    }
  }
  return $found
}

# Latency of a register's active edge at its clock pin: the rising transition there.
proc clock_latency {iterm clock scene} {
  foreach item [pin_arrivals [sta::db_to_sta_pin $iterm] $scene] {
    lassign $item name edge transition time
    if {$name ne $clock || $transition ne "r"} continue
    # a falling clock edge counts from the half period
    if {$edge eq "v"} {
      set time [expr {$time - [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 1]]}]
    }
    return $time
  }
  return ""
}

# Data arrival at a capture flop's D, counted from the port, averaged over both transitions.
proc lane_data_delay {port flop scene} {
  set start {}
  foreach item [pin_arrivals [sta::db_to_sta_pin [[ord::get_db_block] findBTerm $port]] $scene] {
    dict set start [lrange $item 0 2] [lindex $item 3]
  }
  set delays {}
  foreach item [pin_arrivals [sta::db_to_sta_pin [$flop findITerm D]] $scene] {
    set key [lrange $item 0 2]
    if {[dict exists $start $key]} {
      lappend delays [expr {[lindex $item 3] - [dict get $start $key]}]
    }
  }
  expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Data minus clock at each capture flop of a lane: a list of {flop difference}.
proc lane_offsets {port clock scene} {
  lmap flop [lane_flops $port] {
    list $flop [expr {[lane_data_delay $port $flop $scene] - [clock_latency [$flop findITerm CLK] $clock $scene]}]
  }
}

# Rising-edge registers of a clock and their latency, as the port budgets count them: no macro, no
# clock gate.
proc clock_sinks {clock scene} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set latency [clock_latency $iterm $clock $scene]
    if {$latency ne ""} {
      dict set found $iterm $latency
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on paths from data inputs or to outputs, as db instances.
proc port_registers {inputs outputs} {
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set found [sta::sta_to_db_inst [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    dict set found [sta::sta_to_db_inst [$pin instance]] 1
  }
  return $found
}
