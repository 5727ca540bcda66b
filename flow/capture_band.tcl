# Capture bus: stage-1 registers kept in a region beside the west pins, stage-2 beside the east pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set fill 0.5

# Each side: the bus pins that set the region's height and the register name patterns.
set sides [dict create \
  west [list {cap_in_*} $::env(CAPTURE_STAGE1_CELLS)] \
  east [list {cap_out_*} $::env(CAPTURE_STAGE2_CELLS)]]

dict for {side spec} $sides {
  lassign $spec pins patterns

  # registers by name, and the clock gates that feed them
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
      }
    }
  }
  if {[dict size $members] == 0} {
    utl::error FLW 931 "capture_band: no register matches $patterns"
  }
  set registers [dict size $members]
  foreach inst [dict keys $members] {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set members [$driver getInst] 1
    }
  }

  # region: as high as the pins, wide enough for the registers at half density
  set low [$core yMax]
  set high [$core yMin]
  foreach bterm [$block getBTerms] {
    if {![string match $pins [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set area 0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {int(ceil($area / $fill / ($high - $low) / $site)) * $site}]
  if {$side eq "west"} {
    set x1 [$core xMin]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [$core xMax]
    set x1 [expr {$x2 - $width}]
  }

  # Other cells may share the region, so the port buffers still sit beside their pins.
  set region [odb::dbRegion_create $block capture_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $low $x2 $high
  set group [odb::dbGroup_create $region capture_$side]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  utl::info FLW 930 "capture_band: $registers registers and [expr {[dict size $members] - $registers}] clock gates\
    in [format {%.2f x %.2f} [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}]] um at the $side edge"
}
