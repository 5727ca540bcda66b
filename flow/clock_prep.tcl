# Clock roots, port buffers, capture branches and SRAM clock pins, ahead of the tree builder

source $::env(FLOW_DIR)/lanes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M5 and above, far below the platform's estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point inside the core, the given distance in from the edge at a pin.
proc inside {place inset} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $place x y
  list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
}

proc microns {place} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $place { expr {double($value) / $dbu} }
}

# port buffers, and clock muxes amid their loads
# Each functional clock enters a root mux whose other input is scan_clk. Beside its pin, the weak mux
# drove the long way into the tree (40 ps at SS on rxb_clk). Each mux goes to the middle of the
# registers and gates that it clocks instead, and the strong port buffer at the pin drives the way
# there. The tree builder would buffer each of the mux's two clock pins on its own, so the nets up to
# the mux are kept as they are and the trees start at the mux output.
set fast_mux [$db findMaster OA222x2_ASAP7_75t_SL]
set muxes {}
foreach port {core_clk mem_clk rxa_clk rxb_clk} {
  set bterm [$block findBTerm $port]
  set mux [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]]
  if {[llength $mux] != 1 || ![string match OA222* [[$mux getMaster] getName]]} {
    utl::error FLW 940 "clock_prep: $port reaches [llength $mux] cells, not one root mux"
  }
  $mux swapMaster $fast_mux
  set xs {}
  set ys {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  $mux setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  lappend muxes $mux
}

# mux selects
# The muxes' select is constant under case analysis in both modes, so no repair sees its slew, and with the
# muxes amid their loads one INVx1 drove all four across the die (0.50 ns at SS against the 0.32 ns limit).
# A strong buffer at the driver and one beside each mux take the shared select nets.
set selects {}
foreach mux $muxes {
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
    dict lappend selects $net $iterm
  }
}
dict for {net pins} $selects {
  if {[llength $pins] < 2} continue
  set kept {}
  lappend kept [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [sta::db_to_sta_net $net] \
    -location [microns [[[$net getFirstOutput] getInst] getLocation]] -buffer_name mux_select -net_name mux_select]
  foreach iterm $pins {
    lappend kept [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::db_to_sta_pin $iterm] \
      -location [microns [[$iterm getInst] getLocation]] -buffer_name mux_select -net_name mux_select]
  }
  foreach buffer $kept {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
  }
  utl::info FLW 945 "clock_prep: select [$net getName] of [llength $pins] clock muxes buffered"
}
foreach port {core_clk mem_clk rxa_clk rxb_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$bterm getNet] \
    -location [microns [inside [pin_centre $bterm] $dbu]] -buffer_name ${port}_port -net_name ${port}_port]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}

# a buffer at each data port, kept from here on
# Placement repair can turn a port buffer into an inverter, and later repairs split the nets of
# buffered ports, so each port gets its buffer back where needed and keeps it and its net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    set buffer [sta::db_to_sta_inst [lindex $cells 0]]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::db_to_sta_net $net] \
      -location [microns [inside [pin_centre $bterm] $dbu]] -buffer_name port_buffer -net_name port_buffer]
    utl::info FLW 944 "clock_prep: [$bterm getName] gets [get_full_name $buffer]"
  }
  set_dont_touch $buffer
  set_dont_touch [sta::db_to_sta_net [$bterm getNet]]
}

# clock gates in SLVT
# A gate sits in every gated branch. In RVT, under LVT tree buffers, the rx trees came to 176 ps at SS.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    incr gates
  }
}
utl::info FLW 943 "clock_prep: $gates clock gates now ICGx2_ASAP7_75t_SL"

# capture branches
# Each band's 18 capture flops hang on one buffer under the root, the falling-edge nine behind one
# inverter, so that all lanes see the same clock path and can be matched to it.
set branch_buffer BUFx6f_ASAP7_75t_SL
dict for {band ports} $lane_ports {
  set loads {}
  set inverters {}
  set xs {}
  set ys {}
  foreach port $ports {
    foreach flop [lane_flops $port] {
      set clock_pin [$flop findITerm CLK]
      set driver [[[$clock_pin getNet] getFirstOutput] getInst]
      if {[string match INV* [[$driver getMaster] getName]]} {
        if {![dict exists $loads [$driver findITerm A]]} {
          $driver swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
          lappend inverters $driver
          dict set loads [$driver findITerm A] 1
        }
      } else {
        dict set loads $clock_pin 1
      }
      set box [$flop getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set place [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
  set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins [lmap iterm [dict keys $loads] { sta::db_to_sta_pin $iterm }] \
    -location $place -buffer_name ${band}_capture_clock -net_name ${band}_capture_clock]
  set_dont_touch $buffer
  foreach inverter $inverters {
    set_dont_touch [sta::db_to_sta_inst $inverter]
  }
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  utl::info FLW 941 "clock_prep: $band capture branch drives [llength [dict keys $loads]] pins"
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops.
# Their pins leave the root net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
utl::info FLW 942 "clock_prep: [llength $::sram_clock_pins] SRAM clock pins off the tree"

detailed_placement
