# ============================================================================
# extract.tcl
# Parasitics of a routed database
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(EXTRACT_DB)
extract_routed $::env(BUILD_DIR)/$::env(EXTRACT_SPEF)
report_slacks "Extracted: $::env(EXTRACT_DB)"
