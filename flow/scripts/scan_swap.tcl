# Scan flop swap, after the floorplan

# ASAP7 has no scan twin of DFFHQx4, so that cell is kept out of synthesis and every
# flop arrives here as DFFHQN. Each becomes the SDFH of the same drive and threshold
# voltage, with QN unchanged. SE goes to scan_en now, so that placement and repair see
# its load, and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 901 "scan swap: $swapped flops replaced by SDFH"
