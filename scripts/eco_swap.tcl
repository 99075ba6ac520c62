# ============================================================================
# eco_swap.tcl
# Threshold-flavour swaps on the routed database
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/6_route.odb
set block [ord::get_db_block]
foreach scene {ss ff} {
  read_spef -corner $scene $::env(BUILD_DIR)/6_route.spef
}
report_slacks "Routed, extracted"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A swap keeps the footprint and every pin shape, so the routed wires stay
# as they are and no routing is needed.
set file [open $::env(ECO_SWAPS)]
set swaps 0
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    error "ECO swaps: cannot read '$line'"
  }
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swaps: no cell $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO swaps: [$master getName] has another footprint than [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "ECO swaps: [$inst getName] could not take [$master getName]"
  }
  puts "ECO: [$inst getName] [$old getName] -> [$master getName]"
  incr swaps
}
close $file
if {$swaps == 0} {
  error "ECO swaps: $::env(ECO_SWAPS) lists no swap"
}

# The estimate here uses the routed parasitics, which the swaps leave as
# they are. Sign-off judges the result.
report_slacks "After $swaps swaps"
foreach {scene delay check} {ss max setup ff min hold} {
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}]
  if {$worst < 0} {
    error [format "ECO swaps leave %s at %s %.1f ps" $check $scene $worst]
  }
}
check_supplies
write_stage 6_swap.odb
