# Layout picture of a stage

# Shows macros, standard cells and pins without the power grid and wires, at
# 0.6 um a pixel (about 550 x 370 pixels for the placed block).
proc save_layout_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.6 $::env(ORB_PICTURE)
}

# The GUI runs without a display with QT_QPA_PLATFORM=offscreen.
read_db $::env(ORB_BUILD)/$::env(ORB_STAGE)/orb_top.odb
gui::show "save_layout_picture" false
