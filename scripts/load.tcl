# ============================================================================
# load.tcl
# Libraries, database and constraints for each stage
# ============================================================================

# Library lists derived by the platform from ASAP7_USE_VT
source $::env(BUILD_DIR)/platform.tcl

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The standard cells come first, so that the session keeps their units
# (ps, fF). The macros have a typical view only, which serves both corners,
# so its second reading is reported as a library that exists (STA-1140).
# The platform's newer fast RVT SIMPLE library lacks the arcs of a few
# XOR, XNOR and half-adder cells of the slow one (STA-1111).
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners ss ff
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
}

proc load_design {database} {
  read_libraries
  read_db $database
  read_constraints $::env(FLOW_SDC_FILES)
  set_parasitics_model
  set_dont_use $::env(PLACE_DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the constraints are read fails the stage: it is almost
# always an object that a constraint names and the netlist lacks. The
# derates are the constraints' own.
proc read_constraints {files} {
  utl::teeStringBegin
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading constraints: $message"
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    error "constraints: $warning"
  }

}

# Clock nets are estimated on M5, whose resistance is a third of the
# platform's average for clocks.
proc set_parasitics_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers, loops and generated clocks.
# Ports without a delay are left to the constraints' own checks: reset and
# scan ports carry none by design. Endpoints that match WAIVE_UNCONSTRAINED
# (a list of patterns, empty by default) are reported and let pass.
proc check_timing_setup {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set waivers [expr {[info exists ::env(WAIVE_UNCONSTRAINED)] ? $::env(WAIVE_UNCONSTRAINED) : {}}]
  set heading ""
  set failures 0
  set waived 0
  foreach line [split $log "\n"] {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && [string match "*unconstrained endpoint*" $heading]} {
      set match 0
      foreach pattern $waivers {
        if {[string match $pattern $item]} {
          set match 1
        }
      }
      if {$match} {
        incr waived
      } else {
        incr failures
      }
    } elseif {[regexp {^\s} $line]} {
      incr failures
    } else {
      set heading $line
      if {![string match "*unconstrained endpoint*" $line]} {
        incr failures
      }
    }
  }
  if {$waived > 0} {
    puts "check_setup: $waived unconstrained endpoints waived by WAIVE_UNCONSTRAINED ($waivers)"
  }
  if {$failures > 0} {
    error "check_setup reports $failures problems"
  }
}

# Every supply pin on a net, and each supply net one connected grid. Ahead
# of placement only the fixed cells (macros, taps) are judged on the grid.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Legalization with the placement padding. Fences are filled to about 62%
# without padding, so their cells go unpadded. A cell that was placed inside
# a fence it does not belong to must leave it, past the macros next to
# lanes 0 and 3, so the search may span the die (in um).
proc legalize {} {
  set pad $::env(PLACE_PAD)
  set_placement_padding -global -left $pad -right $pad
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      dpl::set_padding_inst $inst 0 0
    }
  }
  detailed_placement -max_displacement {200 200}
  optimize_mirroring
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
}

proc write_stage {database} {
  write_db $::env(BUILD_DIR)/$database
}

# A dictionary entry, or a default where the key is absent
proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Instance area in um2
proc instance_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
