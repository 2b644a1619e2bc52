# Layout picture of a stage

# Shows macros, standard cells and pins without the power grid, at 0.6 um a
# pixel (about 550 x 370 pixels for the block). A routed stage (drt, final)
# shows its signal and clock wires on M2 to M7 as well.
proc show_signal_wires {} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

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
  if {$::env(ORB_STAGE) in {drt final}} {
    show_signal_wires
  }
  save_image -resolution 0.6 $::env(ORB_PICTURE)
}

# The GUI runs without a display with QT_QPA_PLATFORM=offscreen.
read_db $::env(ORB_BUILD)/$::env(ORB_STAGE)/orb_top.odb
gui::show "save_layout_picture" false
