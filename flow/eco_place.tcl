# Legalization and routing of ECO cells on a routed layout, shared by the ECO steps

# New cells are legalized with every other cell locked. The fill cells give way first. Each one that
# does not overlap a new cell is put back under its own name, and the gaps get new fill named by
# fill_prefix. Returns the counts of fill cells put back, removed and added.
proc eco_legalize {added fill_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fillers {}
  set filler_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      dict set filler_masters [[$inst getMaster] getName] 1
      odb::dbInst_destroy $inst
    }
  }
  set new {}
  foreach inst $added {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set taken {}
  foreach inst $added {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  foreach item $fillers {
    lassign $item name master_name x y orient
    set master [$db findMaster $master_name]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + [$master getWidth] && $x < [lindex $span 1]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $fill_prefix [lsort [dict keys $filler_masters]]
  set refilled 0
  foreach inst [$block getInsts] {
    if {[string match ${fill_prefix}* [$inst getName]]} {
      incr refilled
    }
  }

  # supplies of the new cells and fill, by the rules of the power grid
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  list $restored $dropped $refilled
}

# The touched nets lose their wires and are routed again. A violation left by the router stops the
# step. Returns the counts of released nets rerouted and new nets routed.
proc eco_route {touched new_prefix drc_report} {
  set old 0
  set new 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[string match ${new_prefix}* [$net getName]]} {
      incr new
    } else {
      incr old
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
      if {[string match violation* [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  if {$violations > 0} {
    utl::error FLW 830 "eco: the router left $violations violations, listed in $drc_report"
  }
  list $old $new
}
