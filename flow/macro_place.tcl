# SRAM row along the north edge, in data-flow order, each pin edge facing its unit's logic

# The kit's SRAMs have every signal pin on the left edge (M4), so R0 faces the pins west and MY east.
# The FFT's butterflies and twiddle products and the separator's reads follow their SRAMs to the east,
# while the IFFT's stages and the blender come before theirs, on the west.
# Each entry: role, master, regular expression on the instance name, orientation.
set sram_row {
  {overlap         fakeregfile_128x64 {^u_overlap\.}                MY}
  {fft_delay128    fakeregfile_64x64  {^u_fft\..*\.u_bf2i\.}       MY}
  {fft_delay64     fakeregfile_64x64  {^u_fft\..*\.u_bf2ii\.}      MY}
  {fft_twiddle     fakeram7_64x28     {^u_fft\.}                    MY}
  {separator_bank0 fakeram7_256x32    {^u_separator\.bank\[0\]}     MY}
  {separator_bank1 fakeram7_256x32    {^u_separator\.bank\[1\]}     R0}
  {calibration     fakeram_256x64     {^u_blender\.}                R0}
  {ifft_twiddle    fakeram7_64x28     {^u_ifft\.}                   R0}
  {ifft_delay64    fakeregfile_64x64  {^u_ifft\..*\.u_bf2ii\.}     R0}
  {ifft_delay128   fakeregfile_64x64  {^u_ifft\..*\.u_bf2i\.}      R0}
}

# Free width goes to the receive zone at the west end, the output zone at the east end and the
# channels that pin edges face, by these weights. Two backs meet across a narrow gap.
set weights {receive 3.0 output 1.5 one_edge 1.0 two_edges 2.0}
set halo $::env(MACRO_ROWS_HALO_X)
set back_gap [expr {2 * $halo + 0.54}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# find each macro by master and name
set taken {}
set row {}
foreach entry $sram_row {
  lassign $entry role master pattern orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || $inst in $taken} continue
    # Bus brackets in hierarchical names come escaped from the netlist.
    if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro_place: $role matches [llength $found] instances of $master"
  }
  set inst [lindex $found 0]
  lappend taken $inst
  lappend row [list $role $inst $orient]
}
set unplaced [expr {[llength [find_macros]] - [llength $row]}]
if {$unplaced != 0} {
  utl::error FLW 902 "macro_place: $unplaced macros have no place in the row"
}

# gaps: a macro facing west shares the gap before it, one facing east the gap after it
set gaps {}
set previous_east 0
foreach item $row {
  set east [expr {[lindex $item 2] eq "MY"}]
  set edges [expr {$previous_east + !$east}]
  lappend gaps [lindex {back one_edge two_edges} $edges]
  set previous_east $east
}
lset gaps 0 receive
lappend gaps output

set macro_width 0.0
foreach item $row {
  set macro_width [expr {$macro_width + [[[lindex $item 1] getMaster] getWidth] / double($dbu)}]
}
set weight_sum 0.0
set back_count 0
foreach gap $gaps {
  if {$gap eq "back"} {
    incr back_count
  } else {
    set weight_sum [expr {$weight_sum + [dict get $weights $gap]}]
  }
}
set free [expr {$core_urx - $core_llx - $macro_width - $back_count * $back_gap}]
if {$free < 0} {
  utl::error FLW 903 "macro_place: the row is [format %.1f [expr {-$free}]] um wider than the core"
}

# The lowest pin of fakeregfile_128x64 ends 24 nm from a VSS bar inside the macro. A via in the pin
# on an M5 track then reaches past the pin towards the bar and breaks the M4 end-of-line rule, which
# the router could not mend. So each macro moves by whole sites until the nearest M5 track outside
# its pin edge lies 0 to 16 nm from it: the way into a pin is then a via just outside the macro.
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_step
proc pin_edge_on_track {x width orient site dbu origin step} {
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
    set moved [expr {$x + $shift * $site}]
    if {$orient eq "MY"} {
      set edge [expr {round(($moved + $width) * $dbu)}]
      set outside [expr {($origin - $edge) % $step}]
    } else {
      set edge [expr {round($moved * $dbu)}]
      set outside [expr {($edge - $origin) % $step}]
    }
    if {$outside <= 16} {
      return $moved
    }
  }
  utl::error FLW 904 "macro_place: no site puts the pin edge near an M5 track"
}

# place west to east, tops on the core's top edge
set site 0.054
set row_height 0.27
set x $core_llx
foreach item $row gap [lrange $gaps 0 end-1] {
  lassign $item role inst orient
  if {$gap eq "back"} {
    set x [expr {$x + $back_gap}]
  } else {
    set x [expr {$x + $free * [dict get $weights $gap] / $weight_sum}]
  }
  set x [expr {$core_llx + round(($x - $core_llx) / $site) * $site}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [pin_edge_on_track $x $width $orient $site $dbu $track_origin $track_step]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_lly + floor(($core_ury - $height - $core_lly) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  utl::info FLW 900 "macro_place: $role [$inst getName] $orient at [format {%.3f %.3f} $x $y]"
  set x [expr {$x + $width}]
}
