set layout_only 1
source [file join $::env(FLOW_DIR) $::env(DESIGN) setup.tcl]
set stage $::env(PICTURE_STAGE)
read_def [file join $::env(RESULTS_DIR) $stage.def]

set image_dir [file join $::env(RESULTS_DIR) pictures]
file mkdir $image_dir

proc draw_pictures {stage image_dir} {
  set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
  gui::fit
  gui::clear_highlights -1
  gui::clear_selections

  # LAYOUT
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution [file join $image_dir $stage.png]

  # CELLS AND MACROS
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution [file join $image_dir $stage.cells.png]

  # POWER GRID ABOVE M4
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach layer {M5 M6 M7 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $resolution [file join $image_dir $stage.grid.png]

  # ESTIMATED CONGESTION
  if {$stage ni {floorplan pdn}} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution $resolution [file join $image_dir $stage.rudy.png]
  }
}

gui::show [list draw_pictures $stage $image_dir] false
