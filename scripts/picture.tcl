# ============================================================================
# picture.tcl
# Picture of the routed layout
# ============================================================================

read_db $::env(BUILD_DIR)/final.odb
gui::show "
  gui::fit
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -resolution 0.5 [file normalize $::env(BUILD_DIR)/reports/route.png]
" false
