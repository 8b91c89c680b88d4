foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the controller's corner of the ECO layout: cells, the new gates and the
# touched nets alone, without the other wires, the supply mesh and the fill
proc picture_view {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  foreach name $::env(PICTURE_INSTS) {
    select -type Inst -name $name -highlight 0
  }
  foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 1
  }
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show picture_view false
