# Scan flops in place of the plain ones, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flop has a twin of the same edge, drive and Vt; no other register kind may remain.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $name]} {
    lappend plain $inst
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    utl::error FLW 911 "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
}

# The database can't swap masters of unlike pins, so each flop is made anew under its own name.
foreach inst $plain {
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
utl::info FLW 910 "scan_swap: [llength $plain] flops now scan flops"
