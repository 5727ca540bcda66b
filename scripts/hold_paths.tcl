# Every hold path of one mode at one corner in full, read as sign-off reads the design, for hold_parts.py

set ::env(CHECK_REFERENCE_PINS) 1
source [file join [file dirname [info script]] load_design.tcl]

report_checks -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -format full -digits 4 \
  > $::env(CHECK_RAW).part
file rename -force $::env(CHECK_RAW).part $::env(CHECK_RAW)
