# Faulty copy of a database for the floorplan check: the tile's clk pin moves to the
# north edge, or at the top one SRAM is turned to R180.
#
# Run as: ODB=in.odb FAULT_ODB=out.odb openroad -exit -no_init -no_splash THIS

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {[$block getName] eq "fec_tile"} {
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name clk -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
  puts "floorplan fault: clk moved to the north edge at x = $x um"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      $inst setPlacementStatus $status
      puts "floorplan fault: [$inst getName] turned to R180"
      break
    }
  }
}

write_db $::env(FAULT_ODB)
