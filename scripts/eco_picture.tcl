# ============================================================================
# eco_picture.tcl
# Routed ECO layout with the added cells marked
# ============================================================================

read_db $::env(BUILD_DIR)/final.odb

# added cells: the copied cones (eco_*) and the new registers
set registers {}
set file [open $::env(BUILD_DIR)/reports/eco_registers.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] > 0} {
    lappend registers [lindex $line 0]
  }
}
close $file

gui::show "
  gui::fit
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/*} visible false
  select -type Inst -name eco_* -highlight 0
  foreach name [list $registers] {
    select -type Inst -name \$name -highlight 1
  }
  save_image -resolution 0.5 [file normalize $::env(BUILD_DIR)/reports/eco_route.png]
" false
