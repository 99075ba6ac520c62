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
# Procedures
# ----------------------------------------------------------------------------

# Slack in ps of the worst path that the options select, Inf without one
proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return Inf
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

proc same_footprint {master other} {
  set pins       [lsort [lmap term [$master getMTerms] {$term getName}]]
  set other_pins [lsort [lmap term [$other getMTerms] {$term getName}]]
  return [expr {[$master getWidth] == [$other getWidth] && \
                [$master getHeight] == [$other getHeight] && $pins eq $other_pins}]
}

# The next slower threshold flavour of a master (SL, L, R), or NULL
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
  if {$slower eq "NULL" || ![same_footprint $master $slower]} {
    return NULL
  }
  return $slower
}

# The next faster threshold flavour of a master (R, L, SL), or NULL
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set faster [[ord::get_db] findMaster $base[dict get {R L L SL} $flavour]]
  if {$faster eq "NULL" || ![same_footprint $master $faster]} {
    return NULL
  }
  return $faster
}

# A swap keeps the footprint and every pin shape, so the routed wires stay
# as they are and no routing is needed.
proc swap_master {inst master} {
  set old [$inst getMaster]
  if {![same_footprint $old $master]} {
    error "ECO swaps: [$master getName] has another footprint than [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "ECO swaps: [$inst getName] could not take [$master getName]"
  }
}

# ----------------------------------------------------------------------------
# Margins and record
# ----------------------------------------------------------------------------

set hold_margin  [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 2}]
set setup_target [expr {[info exists ::env(ECO_SWAP_SETUP_TARGET)] ? $::env(ECO_SWAP_SETUP_TARGET) : 1}]
set setup_margin [expr {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 5}]
set swap_limit   [expr {[info exists ::env(ECO_SWAP_LIMIT)] ? $::env(ECO_SWAP_LIMIT) : 200}]

file mkdir $::env(BUILD_DIR)/reports
set record [open $::env(BUILD_DIR)/reports/eco_swaps.txt w]
puts $record "Threshold-flavour swaps on 6_route.odb, setup target $setup_target ps at ss,\
  hold margin $hold_margin ps at ff, setup margin $setup_margin ps at ss. Slacks in ps:\
  for a setup swap, worst hold at ff through the cell and setup at ss on the endpoint;\
  for a hold swap, hold at ff on the endpoint and worst setup at ss through the cell."
puts $record ""
puts $record [format "%-6s %-22s %-22s %8s %8s %8s %8s  %s" \
  source from to "hold" "after" "setup" "after" "instance / endpoint"]

set swaps 0
proc record_swap {source inst old endpoint hold hold_after setup setup_after} {
  global record swaps
  incr swaps
  puts [format "ECO: %s %s -> %s (%s), endpoint %s, hold ff %.1f -> %.1f ps, setup ss %.1f -> %.1f ps" \
    [$inst getName] [$old getName] [[$inst getMaster] getName] $source $endpoint \
    $hold $hold_after $setup $setup_after]
  puts $record [format "%-6s %-22s %-22s %8.1f %8.1f %8.1f %8.1f  %s" \
    $source [$old getName] [[$inst getMaster] getName] $hold $hold_after $setup $setup_after \
    "[$inst getName] / $endpoint"]
  flush $record
}

# ----------------------------------------------------------------------------
# Listed swaps
# ----------------------------------------------------------------------------

# ECO_SWAPS may name a file of forced swaps, one cell and its new master a
# line. They go in ahead of the chosen ones.
set listed [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : {}}]
if {$listed ne ""} {
  set file [open $listed]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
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
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [sta::sta_to_db_inst [lindex $cell 0]] ne $inst} {
      error "ECO swaps: $name is not one cell to the timer"
    }
    set old  [$inst getMaster]
    set pins [get_pins -of_objects $cell]
    set ends [find_timing_paths -path_delay min -scenes ff -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "ECO swaps: no hold path at ff through $name"
    }
    set endpoint [[lindex $ends 0] pin]
    set hold  [path_slack -path_delay min -scenes ff -to $endpoint]
    set setup [path_slack -path_delay max -scenes ss -through $pins]
    swap_master $inst $master
    set pins [get_pins -of_objects $cell]
    record_swap listed $inst $old [get_full_name $endpoint] $hold \
      [path_slack -path_delay min -scenes ff -to $endpoint] \
      $setup [path_slack -path_delay max -scenes ss -through $pins]
  }
  puts "ECO: $swaps swaps listed in $listed"
  if {$swaps > 0} {
    report_slacks "After $swaps listed swaps"
  }
}

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------

# The worst setup endpoint at ss is mended one cell at a time, the same way
# as hold below but one flavour faster, while it is below the setup target.
# The capture flop is a candidate too, since a faster flop has a shorter
# setup time. A swap must leave hold at ff through the cell above the hold
# margin.
while {1} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "ECO swaps: no setup path at ss"
  }
  set end   [lindex $ends 0]
  set setup [expr {1e12 * [$end slack]}]
  if {$setup >= $setup_target} {
    break
  }
  set endpoint [$end pin]
  set endpoint_name [get_full_name $endpoint]
  if {$swaps >= $swap_limit} {
    error [format "ECO swaps: %d swaps made, %s still at %.1f ps setup at ss" $swaps $endpoint_name $setup]
  }

  set cells [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    dict set cells [get_full_name [$pin instance]] [$pin instance]
  }

  set best {}
  foreach cell [dict values $cells] {
    set inst   [sta::sta_to_db_inst $cell]
    set old    [$inst getMaster]
    set faster [faster_master $old]
    if {$faster eq "NULL"} {
      continue
    }
    set pins [get_pins -of_objects $cell]
    set hold [path_slack -path_delay min -scenes ff -through $pins]
    swap_master $inst $faster
    set setup_after [path_slack -path_delay max -scenes ss -to $endpoint]
    set hold_after  [path_slack -path_delay min -scenes ff -through [get_pins -of_objects $cell]]
    swap_master $inst $old
    if {$setup_after <= $setup + 0.01 || $hold_after < $hold_margin} {
      continue
    }
    if {$best eq "" || $setup_after > [lindex $best 3]} {
      set best [list $inst $faster $hold $setup_after $hold_after]
    }
  }
  if {$best eq ""} {
    error [format "ECO swaps: no cell on the setup path to %s (%.1f ps at ss) can take a faster flavour\
      and keep %s ps of hold at ff" $endpoint_name $setup $hold_margin]
  }

  lassign $best inst faster hold setup_after hold_after
  set old [$inst getMaster]
  swap_master $inst $faster
  record_swap setup $inst $old $endpoint_name $hold $hold_after $setup $setup_after
}

# ----------------------------------------------------------------------------
# Chosen swaps
# ----------------------------------------------------------------------------

# The worst hold endpoint at ff is mended one cell at a time. Every cell of
# its data path is tried one flavour slower, from the launch flop to the
# last gate, leaving out the capture cell and any clock network cell. The
# swap that brings the endpoint closest to the margin wins, the one with
# the most setup slack left breaking a tie, and it must leave setup at ss
# through the cell above its margin.
while {1} {
  set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "ECO swaps: no hold path at ff"
  }
  set end  [lindex $ends 0]
  set hold [expr {1e12 * [$end slack]}]
  if {$hold >= $hold_margin} {
    break
  }
  set endpoint [$end pin]
  set endpoint_name [get_full_name $endpoint]
  if {$swaps >= $swap_limit} {
    error [format "ECO swaps: %d swaps made, %s still at %.1f ps hold at ff" $swaps $endpoint_name $hold]
  }

  set cells [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::is_clock $pin] || [$pin instance] eq [$endpoint instance]} {
      continue
    }
    dict set cells [get_full_name [$pin instance]] [$pin instance]
  }

  set best {}
  set best_score {}
  foreach cell [dict values $cells] {
    set inst   [sta::sta_to_db_inst $cell]
    set old    [$inst getMaster]
    set slower [slower_master $old]
    if {$slower eq "NULL"} {
      continue
    }
    set setup [path_slack -path_delay max -scenes ss -through [get_pins -of_objects $cell]]
    if {$setup < $setup_margin} {
      continue
    }
    swap_master $inst $slower
    set hold_after  [path_slack -path_delay min -scenes ff -to $endpoint]
    set setup_after [path_slack -path_delay max -scenes ss -through [get_pins -of_objects $cell]]
    swap_master $inst $old

    # A swap must gain at least 0.01 ps, so that the loop never stalls on
    # cells whose delay the endpoint barely sees.
    if {$hold_after <= $hold + 0.01 || $setup_after < $setup_margin} {
      continue
    }
    set score [list [expr {min($hold_after, $hold_margin)}] $setup_after]
    if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
      set best [list $inst $slower $setup $hold_after $setup_after]
      set best_score $score
    }
  }
  if {$best eq ""} {
    error [format "ECO swaps: no cell on the hold path to %s (%.1f ps at ff) can take a slower flavour\
      and keep %s ps of setup at ss" $endpoint_name $hold $setup_margin]
  }

  lassign $best inst slower setup hold_after setup_after
  set old [$inst getMaster]
  swap_master $inst $slower
  record_swap chosen $inst $old $endpoint_name $hold $hold_after $setup $setup_after
}
close $record

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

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
