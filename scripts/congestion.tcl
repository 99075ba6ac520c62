# ============================================================================
# congestion.tcl
# Routing congestion estimate of a placed database
# ============================================================================

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# RUDY spreads each net's wire over its bounding box and compares it with
# the routing capacity, from the placement alone.
set die     [$block getDieArea]
set west    [list 0 0 60.0 [expr {double([$die yMax]) / $dbu}]]
set picture [file normalize $::env(CONGESTION_PNG)]
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/*} visible false
  gui::set_heatmap RUDY ShowNumbers 0
  gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
  gui::fit
  save_image -area {$west} -resolution 0.05 $picture
  save_image -resolution 0.1 [string map {.png _die.png} $picture]
" false
