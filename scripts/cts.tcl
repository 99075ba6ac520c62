# ============================================================================
# cts.tcl
# Clock trees, SRAM clocks and timing repair
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

load_design $::env(BUILD_DIR)/4_repair.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_slacks "Placed"

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the clock net here
# and joined to a leaf of the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[string match "fakeram7_*" [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}
if {[llength $srams] != 7} {
  error "expected 7 SRAMs, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of a tree: nets below the root net that reach a register
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match "BUF*" [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

# Each SRAM takes the leaf whose buffer stands nearest to its clock pin.
foreach entry $srams {
  lassign $entry inst net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [leaf_nets $net] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$net getName] for [$inst getName]"
  }
  $pin connect $nearest
  puts [format "%-18s clk on %-28s buffer %.1f um away" [$inst getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
}

repair_clock_nets

# ----------------------------------------------------------------------------
# Lane trees in their fences
# ----------------------------------------------------------------------------

# Tree buffers join no group, and the legalizer would move them out of the
# exclusive lane fences. Every buffer of lane n's tree joins fence lane<n>.
for {set lane 0} {$lane < 4} {incr lane} {
  set group [$block findGroup lane$lane]
  set joined 0
  foreach inst [tree_cells [[$block findBTerm lclk$lane] getNet]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Lane $lane tree: $joined buffers joined fence lane$lane"
}

# Leaf buffers of clk_core that the tree builder put inside a read region
# join it the same way, or the legalizer finds no room for them outside.
join_fences $block

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
set_placement_padding -global -left 0 -right 0

# ----------------------------------------------------------------------------
# Propagated clocks and timing repair
# ----------------------------------------------------------------------------

# The constraints are read again with the tree in place, so that the port
# budgets count from the clock arrival at the registers.
# The virtual clock of the scan controls is deleted first, because reading
# the constraints again would ask to propagate it and warn.
set ::clock_tree_built 1
delete_clock [get_clocks scan_control]
read_constraints $::env(FLOW_SDC_FILES)
estimate_parasitics -placement
report_slacks "Clock trees built"
report_clock_trees $::env(BUILD_DIR)/reports/cts_clocks_built.txt

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_slacks "After setup repair"

# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair may use them, and then needs far fewer cells than with buffers.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
report_slacks "After hold repair"

# ----------------------------------------------------------------------------
# Legal placement and checks
# ----------------------------------------------------------------------------

join_fences $block
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
check_lane_trees $block
global_connect
check_supplies

estimate_parasitics -placement
check_timing_setup
report_slacks "Clock trees and repair"
report_clock_trees $::env(BUILD_DIR)/reports/cts_clocks.txt
report_design_area

write_stage 5_cts.odb
