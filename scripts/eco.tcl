# ============================================================================
# eco.tcl
# Repair on extracted parasitics and incremental routing
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/6_route.odb
set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Extraction in this session would drop the router's patches, so the
# parasitics come from a session of their own.
foreach scene {ss ff} {
  read_spef -corner $scene $::env(BUILD_DIR)/6_route.spef
}
report_slacks "Routed, extracted"

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_slacks "After repair_design"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
report_slacks "After repair_timing"

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so that the routed wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name] && \
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

join_fences $block
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The wires of every net on a new, moved or resized cell are removed, and
# those nets are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed new, moved or resized cells, [dict size $touched] nets routed again"

global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Wires routed again
# ----------------------------------------------------------------------------

# ECO_FREE = all: the wires of every signal and clock net are removed and
# the router builds them again inside the guides that the database keeps, so
# that it computes pin access with no wire in place. On R22's routed
# database, the route of the freed nets alone (ECO_FREE = touched) stopped
# twice on DRT-1231 at data pins of lane 3's elastic entries, each time on a
# net that had not been freed before (run record R22).
if {$::env(ECO_FREE) eq "all"} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "ECO: wires of all $freed routed signal and clock nets removed, guides kept"
} elseif {$::env(ECO_FREE) eq "touched"} {

  # Read back from a routed database, the router computes pin access again
  # with every wire in place. The SE pin of a scan flop (SDFH*) has an M2 strap
  # across the cell and its only access point on M1 at the far end. The main
  # route often joins the strap directly on M2, which leaves that point free,
  # and other nets' M2 wires may then cover it. The router later stops with
  # DRT-1231 on such a pin, even with nothing changed (R06's database, lane 2).
  # The wires of every net on an SE pin are therefore removed, and those nets
  # are routed again through their access points.
  set scan_enable [dict create]
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set scan_enable [$net getName] $net
    }
  }
  foreach net [dict values $scan_enable] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: wires of [dict size $scan_enable] scan-enable nets removed"

  # Other pins can lose their access point the same way (an SI pin in R09).
  # The router names them when it stops (DRT-1231), and the stage is then run
  # again with their nets freed as well, listed in ECO_FREE_NETS.
  set free_file $reports/6_eco_free_nets.txt
  set freed 0
  if {[file exists $free_file]} {
    set file [open $free_file]
    foreach name [split [read $file] "\n"] {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO route: no net $name in $free_file"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    close $file
  }
  puts "ECO: wires of $freed nets from earlier attempts removed"
} else {
  error "ECO_FREE is $::env(ECO_FREE): all or touched"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A route that stops on a pin without access leaves the router's state
# broken for a second attempt in this session, so the stage ends with the
# pins named instead.
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc      $reports/6_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose         1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  set nets {}
  foreach pin $pins {
    regexp {Pin (\S+) does not} $pin -> name
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] > 0} {
    set file [open $free_file a]
    puts $file [join [lsort -unique $nets] "\n"]
    close $file
    puts "ECO: [llength $nets] nets added to $free_file for the next attempt"
  }
  error "ECO route: $message [join $pins {; }]"
}

set violations 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set file [open $reports/6_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "Router violations after the ECO route: $violations"

# A route that ends with violations fails the stage. Its database is kept
# under another name for a look at the markers.
if {$violations > 0} {
  write_db $::env(BUILD_DIR)/6_eco_violations.odb
  error "ECO route ends with $violations violations, see $reports/6_eco_drc.rpt"
}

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
  error "$open signal nets have no wires after the ECO route"
}

check_supplies
report_design_area
write_stage 6_eco.odb
