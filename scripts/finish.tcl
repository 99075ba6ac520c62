# ============================================================================
# finish.tcl
# Filler cells, final checks and the final views
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(FINISH_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the routed wires.
filler_placement $::env(FILL_MASTERS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_supplies

report_design_area

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Cells without signal pins (taps, fillers) stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}

write_db      $::env(BUILD_DIR)/final.odb
write_def     $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [dict keys $physical] $::env(BUILD_DIR)/final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the written views.
extract_routed $::env(BUILD_DIR)/final.spef
report_slacks "Routed, extracted"
report_clock_trees $::env(BUILD_DIR)/reports/final_clocks.txt
