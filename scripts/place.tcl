# ============================================================================
# place.tcl
# Timing-driven global placement, and detailed placement
# ============================================================================

source scripts/load.tcl


if {$::env(PLACE_STEP) eq "global"} {
  load_design $::env(BUILD_DIR)/3_scan.odb

  global_placement \
    -timing_driven \
    -routability_driven \
    -density   $::env(PLACE_DENSITY) \
    -pad_left  $::env(PLACE_PAD) \
    -pad_right $::env(PLACE_PAD)

  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_stage 4_gpl.odb

} else {
  load_design $::env(BUILD_DIR)/4_stitch.odb

  legalize

  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_stage 4_dpl.odb
}
