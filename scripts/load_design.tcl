# One corner's view of the layout and one mode's constraints, for the project's own reports

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  read_db $::env(CHECK_DEF)
} else {
  read_def $::env(CHECK_DEF)
}

proc read_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    return $::env(CHECK_SPEF)
  }
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  return estimated
}

# With CHECK_REFERENCE_PINS set, the SDC's port budgets name their reference registers, which needs the
# parasitics first. The reports leave it unset: those pins move no clock arrival, finding them costs a
# minute, and the SDC's set_load is then read before the SPEF, as it must be to reach the extracted nets.
if {[info exists ::env(CHECK_REFERENCE_PINS)] && $::env(CHECK_REFERENCE_PINS)} {
  set ::clock_tree_built 1
  set parasitics [read_parasitics]
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set parasitics [read_parasitics]
}

# Early and late arrival of one source edge of a clock (^ or v) at a pin, in ps, as
# {rise_early rise_late fall_early fall_late} with "---" where that transition never arrives.
proc edge_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock [string map {^ \\^} $edge]]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {--- --- --- ---}
  }
  list $rise_early $rise_late $fall_early $fall_late
}

# Latency from the ideal edge at the clock's pin, early and late, of whichever transition the edge
# brings to the sink. A sink that sees both transitions of one edge sits behind a non-unate cell,
# which has no place in these trees, so it stops the report.
proc sink_latency {pin clock edge origin} {
  lassign [edge_arrival $pin $clock $edge] rise_early rise_late fall_early fall_late
  if {$rise_early ne "---" && $fall_early ne "---"} {
    error "[get_full_name $pin] sees both transitions of $clock $edge"
  }
  if {$rise_early ne "---"} {
    return [list [expr {$rise_early - $origin}] [expr {$rise_late - $origin}]]
  }
  if {$fall_early ne "---"} {
    return [list [expr {$fall_early - $origin}] [expr {$fall_late - $origin}]]
  }
  return {}
}
