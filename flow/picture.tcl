# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -resolution 0.1 $::env(PICTURE_PNG)
