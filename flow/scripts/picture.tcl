# PLACEMENT PICTURE
# Standard cells are drawn only in the detailed view. The keep-out shows through its routing obstructions.
read_db $::env(PICTURE_ODB)

proc save_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$size / $::env(PICTURE_PIXELS)}] $::env(PICTURE_FILE)
}

gui::show save_picture false
