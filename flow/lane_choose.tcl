# Lane Vt swaps for the ECO, chosen from the trials at SS and FF

read_db $::env(LANE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# trials and the cells they name, from each corner's file
set centres {}
set corners {}
foreach file $::env(LANE_TRIALS) {
  set channel [open $file]
  set complete 0
  while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
      trial {
        lassign $line - band corner clock_vt count data_vt centre
        dict set centres $band [list $clock_vt $count $data_vt] $corner $centre
        dict set corners $corner 1
      }
      branch {
        lassign $line - band name master
        dict set branches $band $name
      }
      chain {
        dict set chains [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
      }
      end {
        set complete 1
      }
      default {
        error "$file: unreadable line '$line'"
      }
    }
  }
  close $channel
  if {!$complete} {
    error "$file is incomplete"
  }
}
if {[lsort [dict keys $corners]] ne {FF SS}} {
  error "lane trials cover [dict keys $corners], expected SS and FF"
}

# The choice brings the band's mean centre nearest 0 at the worse of SS and FF. Within 0.5 ps of the
# best, fewer swapped cells win, since a smaller change moves less of what sign-off has seen.
set swaps {}
dict for {band trials} $centres {
  set best {}
  dict for {choice figures} $trials {
    if {[dict size $figures] != 2} {
      error "$band trial $choice lacks a corner"
    }
    lassign $choice clock_vt count data_vt
    set worst [tcl::mathfunc::max {*}[lmap centre [dict values $figures] { expr {abs($centre)} }]]
    set cells [expr {($clock_vt ne "SL") + ($data_vt ne "SL") * $count * [dict size [dict get $chains $band]]}]
    lappend best [list $worst $cells $choice $figures]
  }
  set best [lsort -real -index 0 $best]
  set limit [expr {[lindex $best 0 0] + 0.5}]
  set chosen [lindex [lsort -integer -index 1 [lmap item $best { if {[lindex $item 0] > $limit} continue; set item }]] 0]
  lassign $chosen worst cells choice figures
  lassign $choice clock_vt count data_vt
  set before [dict get $trials {SL 0 SL}]

  set branch [$block findInst [dict get $branches $band]]
  if {$clock_vt ne "SL"} {
    regsub {_(R|L|SL)$} [[$branch getMaster] getName] _$clock_vt master
    lappend swaps [$branch getName] $master
  }
  dict for {port chain} [dict get $chains $band] {
    foreach {name master} [lrange $chain 0 [expr {2 * $count - 1}]] {
      lappend swaps $name [regsub {_(R|L|SL)$} $master _$data_vt]
    }
  }
  set change [expr {$clock_vt eq "SL" ? "capture branch kept" : "capture branch to $clock_vt"}]
  if {$count == 0} {
    append change ", lane buffers kept"
  } elseif {$count == 1} {
    append change ", first delay buffer of each lane to $data_vt"
  } else {
    append change ", first $count delay buffers of each lane to $data_vt"
  }
  utl::info FLW 976 [format "lane_choose: %s %s, centre %+.1f ps at SS and %+.1f at FF, was %+.1f and %+.1f" \
    $band $change [dict get $figures SS] [dict get $figures FF] [dict get $before SS] [dict get $before FF]]
}

# swap list for the fill step, and the design with the swaps for the hold timing
set channel [open $::env(LANE_SWAPS) w]
foreach {name master} $swaps {
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "lane swap $name to $master: no such instance or master"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch $kept
  puts $channel "$name $master"
}
close $channel
utl::info FLW 977 "lane_choose: [expr {[llength $swaps] / 2}] cells swapped"
write_db $::env(LANE_OUT_DB)
