# Setup and hold of the placed design, one mode at one corner, with estimated wires and ideal clocks

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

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
close $summary

# the failing setup paths, start and end points first, then the worst in full
report_failing_paths -format tsv -file $prefix.failing.tsv
report_checks -path_delay max -group_path_count 20 -slack_max 0 -fields {fanout capacitance slew} > $prefix.paths.txt
