# Floorplan picture of a placed or routed level for the README
#
# ODB=file.odb IMAGE=file.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash THIS

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cells only, no wires, rails or fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Module view" visible true

# hardened tiles and SRAMs in colours of their own
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set group [expr {[$master getName] eq "fec_tile" ? 2 : 1}]
  select -type Inst -name [$inst getName] -highlight $group
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 600 $::env(IMAGE)
exit
