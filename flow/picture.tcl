foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the signal layers, without the supply mesh
proc picture_view {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
gui::show picture_view false
