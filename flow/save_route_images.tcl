# Pictures of the routed design (IMAGE_KIND=routed) and of its global-route congestion
# (IMAGE_KIND=congestion), from the database IMAGE_ODB into IMAGE
#
# The routed picture leaves out the power grid, which would cover the signal wiring. The
# congestion map needs the global router's grid, which a database does not keep: global routing
# is run again on the stage's database (5_1_grt.odb) with the stage's layer settings (the
# platform's, then flow/grt_pre.tcl), and its usage is shown as a heat map over the macros.
# Overflow, if any, is shown rather than stopping the picture.

read_db $::env(IMAGE_ODB)
switch $::env(IMAGE_KIND) {
  routed {
    set controls {
      gui::set_display_controls {*} visible false
      gui::set_display_controls {Layers/*} visible true
      gui::set_display_controls {Nets/*} visible true
      gui::set_display_controls {Nets/Power} visible false
      gui::set_display_controls {Nets/Ground} visible false
      gui::set_display_controls {Instances/*} visible true
      gui::set_display_controls {Instances/Physical/*} visible false
      gui::set_display_controls {Shape Types/*} visible true
    }
  }
  congestion {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -allow_congestion
    set controls {
      gui::set_display_controls {*} visible false
      gui::set_display_controls {Instances/Macro} visible true
      gui::set_display_controls {Heat Maps/Routing Congestion} visible true
      gui::set_heatmap Routing ShowLegend 1
    }
  }
  default { error "save_route_images: IMAGE_KIND is routed or congestion, not $::env(IMAGE_KIND)" }
}
gui::show "
  $controls
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution 0.25 $::env(IMAGE)
" false
