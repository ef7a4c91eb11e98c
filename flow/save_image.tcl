# Picture of the placed layout

read_db $::env(RESULTS_DIR)/3_place.odb

# Show cells, macros and strip fences without the power grid, which would cover them
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Regions} visible true
  save_image -resolution 0.25 $::env(IMAGE)
" false
