# ------------------------------------------------------------------
# layout_images.tcl    pictures of a saved stage for review
# ------------------------------------------------------------------

# Run under an X server, for instance xvfb-run, with IMAGE_DB and
# IMAGE_PREFIX set. The GUI saves images only from its own event loop,
# hence the script handed to gui::show.
read_db $::env(IMAGE_DB)
set ::image_prefix $::env(IMAGE_PREFIX)

gui::show {
  gui::fit
  set block [ord::get_db_block]
  set resolution [expr {[ord::dbu_to_microns [[$block getBBox] getDY]] / 600.0}]

  # ---- placement ---------------------------------------------------
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::image_prefix.placement.png

  # ---- grid --------------------------------------------------------
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $resolution $::image_prefix.grid.png
} false
