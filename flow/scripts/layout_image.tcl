# Picture of a database for the run records, about 800 pixels wide
#
# ODB=file.odb IMAGE=file.png [WIRES=1] QT_QPA_PLATFORM=offscreen openroad -gui -no_splash THIS

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Cells are coloured by module. A placed picture leaves out the rails and pins, and a
# routed one shows the signal wires over the cells.
gui::set_display_controls "Misc/Module view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {![info exists ::env(WIRES)] || !$::env(WIRES)} {
  gui::set_display_controls "Layers/*" visible false
} else {
  gui::set_display_controls "Layers/M1" visible false
}

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 800 $::env(IMAGE)
exit
