# Setup and hold, one mode at one corner: the placed design on estimated wires and ideal clocks, a
# design with its tree on estimated or global-route wires, or a routed one on extracted parasitics

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(TIMING_RC)
set_wire_rc -clock -layer M5
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# Behind the tree, port budgets count from its mean arrival, which needs the parasitics first.
if {[info exists ::env(TIMING_SPEF)] || [info exists ::env(TIMING_TREE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(TIMING_SDC)
}

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set prefix $::env(TIMING_OUT)/$mode.$corner

# Worst and total negative slack of each path group, from one line per endpoint.
proc group_slack {group delay file} {
  report_checks -path_delay $delay -path_group $group -group_path_count 1000000 -format end > $file
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end slack]} continue
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  close $channel
  set worst ""
  set total 0.0
  set failing 0
  foreach slack [dict values $slacks] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total [dict size $slacks] $failing
}

check_setup -verbose > $prefix.check_setup.txt

set summary [open $prefix.summary w]
set groups [lmap clock [all_clocks] { get_name $clock }]
foreach group $groups {
  foreach delay {max min} check {setup hold} {
    lassign [group_slack $group $delay $prefix.$group.$check.ends] worst total ends failing
    if {$worst eq ""} {
      set line [format "%-6s %-5s %-9s %-6s no timed ends" $mode $corner $group $check]
    } else {
      set line [format "%-6s %-5s %-9s %-6s worst %8.1f ps  TNS %10.1f ps  %6d ends, %5d failing" \
        $mode $corner $group $check $worst $total $ends $failing]
    }
    puts $summary $line
    puts $line
  }
}

# Liberty's and the SDC's limits on slew, capacitance and fanout
set line [format "%-6s %-5s limits           %d slew, %d capacitance and %d fanout violations" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary $line
puts $line
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
close $summary

# the failing setup paths, start and end points first, then the worst in full
report_failing_paths -format tsv -file $prefix.failing.tsv
report_checks -path_delay max -group_path_count 20 -slack_max 0 -fields {fanout capacitance slew} > $prefix.paths.txt
