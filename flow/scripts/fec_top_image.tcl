# Layout picture of a fec_top database for the run records
#
# Run as: IMAGE_ODB=file.odb IMAGE_PNG=file.png openroad -exit -no_init THIS
# (with QT_QPA_PLATFORM=offscreen where there is no display)

if {![gui::enabled]} {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
  exit
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Placed databases show cells only, routed ones their signal wires as well.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}

gui::fit
save_image -width 800 $::env(IMAGE_PNG)
