# ============================================================================
# route.tcl
# Global routing, and detailed routing
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set ::clock_tree_built 1

# Each overflowing global cell is a marker in the congestion report, which
# holds at most 20,000 of them. The database is kept for a look at the
# congestion map.
proc check_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "Congestion markers: $overflow"
  if {$overflow > 0} {
    write_db $::env(BUILD_DIR)/6_grt_congested.odb
    error "global route leaves overflow in $overflow global cells, see $report"
  }
}

# Repaired cells are legalized, the lane fences kept, and the nets that
# moved are routed again. repair_design puts some repeaters on the routes
# over the SRAMs, from where the legalizer's default reach of 500 sites and
# 100 rows finds no free row, so the reach is widened to 100 um each way.
proc legalize_and_reroute {block report} {
  global_route -start_incremental
  join_fences $block
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  detailed_placement -max_displacement {100 100}
  set_placement_padding -global -left 0 -right 0
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  check_overflow $report
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_design $::env(BUILD_DIR)/5_cts.odb
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  # Signals on M2 to M7 and clocks from M4 up (load.tcl), with the
  # platform's capacity reduction on every layer.
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
  file delete $reports/6_congestion.rpt
  global_route -allow_congestion -verbose \
    -congestion_iterations  $::env(GLOBAL_ROUTE_ITERATIONS) \
    -congestion_report_file $reports/6_congestion.rpt
  check_overflow $reports/6_congestion.rpt

  estimate_parasitics -global_routing
  report_slacks "Global route"

  # --------------------------------------------------------------------------
  # Repair on the routes
  # --------------------------------------------------------------------------

  # Routed wires come out longer than the placement estimate, most of all
  # on the lane crossings and the scan enable tree.
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  legalize_and_reroute $block $reports/6_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  report_slacks "After repair_design"

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  legalize_and_reroute $block $reports/6_congestion_repair_timing.rpt

  # --------------------------------------------------------------------------
  # Timing and clocks on the routes
  # --------------------------------------------------------------------------

  check_placement -verbose
  check_lane_trees $block
  global_connect
  check_supplies

  estimate_parasitics -global_routing
  check_timing_setup
  report_slacks "Global route, repaired"
  report_clock_trees $reports/grt_clocks.txt
  foreach {scene delay name} {ss max setup ff min hold} {
    report_checks -path_delay $delay -scenes [get_scenes $scene] -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $reports/grt_${name}_$scene.txt
  }
  report_design_area

  write_stage 6_grt.odb

} else {
  load_design $::env(BUILD_DIR)/6_grt.odb
  set block [ord::get_db_block]
  if {![grt::have_routes]} {
    error "6_grt.odb holds no global routes"
  }
  check_macro_pins $block

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------

  # The ASAP7 technology LEF states no antenna rules and the library has no
  # diode cell, so repair_antennas has nothing to work with. check_antennas
  # runs after detailed routing all the same.

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  detailed_route \
    -output_drc     $reports/6_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose        1

  # The count is reported here and judged at sign-off.
  set violations 0
  if {[file exists $reports/6_route_drc.rpt]} {
    set file [open $reports/6_route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "Router violations after detailed route: $violations"

  check_antennas -report_file $reports/6_antennas.rpt

  # Every signal net with two or more pins carries wires.
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "$open signal nets have no wires"
  }

  report_design_area
  write_stage 6_route.odb
}
