# ============================================================================
# check_session.tcl
# Routed design at one corner, and the verdict of a check
# ============================================================================

if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/flow
}
source scripts/load.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set check_odb     [lookup [array get ::env] CHECK_ODB     build/flow/final.odb]
set check_spef    [lookup [array get ::env] CHECK_SPEF    build/flow/final.spef]
set check_corner  [lookup [array get ::env] CHECK_CORNER  ss]
set check_reports [lookup [array get ::env] CHECK_REPORTS build/flow/reports]

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

# The report file is written first with a FAIL line, so that a check which
# stops on an error never leaves a passing or an old report behind.
proc start_report {name} {
  set ::report_name  $name
  set ::report_file  [file join $::check_reports $name.txt]
  set ::report_lines {}
  set ::figure_lines {}
  set ::misses       {}
  file mkdir $::check_reports
  set out [open $::report_file w]
  puts $out "$name: stopped before its verdict, see the log"
  puts $out FAIL
  close $out
}

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

# A figure as a "key value" line, kept for the end of the report. Keys
# carry no colon.
proc figure {key value {format %.1f}} {
  lappend ::figure_lines [format "%-40s $format" $key $value]
}

# A figure with an upper limit
proc judge {key value limit {format %.1f}} {
  figure $key $value $format
  if {$value > $limit} {
    lappend ::misses [format "miss %s $format above %s" $key $value $limit]
  }
}

# A finding that fails the check whatever the figures
proc defect {message} {
  lappend ::misses "defect $message"
}

proc finish_report {} {
  set verdict [expr {[llength $::misses] == 0 ? "PASS" : "FAIL"}]
  foreach line $::figure_lines {
    say $line
  }
  foreach miss $::misses {
    say $miss
  }
  say $verdict
  set out [open $::report_file w]
  puts $out [join $::report_lines "\n"]
  close $out
  puts "Report: $::report_file"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

# One corner only. With both loaded, a view mixes the corners' latencies.
proc read_corner_libraries {corner} {
  switch -- $corner {
    ss      { set libraries $::env(WC_NLDM_LIB_FILES) }
    ff      { set libraries $::env(BC_NLDM_LIB_FILES) }
    default { error "CHECK_CORNER is '$corner', not ss or ff" }
  }
  foreach library $::env(ADDITIONAL_LIBS) {
    require_file $library
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners $corner
  foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

# A warning while the SPEF is read is a net or pin that the database
# lacks, so it fails the check. Every driver with a load must then be
# annotated. Unloaded drivers (the tree builder's dummy loads, unused SRAM
# outputs) carry no parasitics and are counted apart.
proc read_parasitics {spef} {
  utl::teeStringBegin
  set failed [catch {read_spef $spef} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $spef: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    error "parasitics: $warning"
  }

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  if {![regexp {Found ([0-9]+) unannotated drivers} $log -> unannotated] ||
      ![regexp {Found ([0-9]+) partially unannotated drivers} $log -> partial]} {
    error "report_parasitic_annotation: summary lines not found"
  }
  set listed 0
  set loaded {}
  foreach line [split $log "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr listed
    if {[driver_loads $name] > 0} {
      lappend loaded $name
    }
  }
  if {$listed != $unannotated + $partial} {
    error "report_parasitic_annotation: $listed drivers listed, $unannotated + $partial counted"
  }
  puts "Parasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partially annotated"
  if {[llength $loaded] > 0 || $partial > 0} {
    error "[llength $loaded] loaded drivers without parasitics (first: [lrange $loaded 0 4]), $partial partially annotated"
  }
}

# Loads on the net of a driver pin or an input port
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return $loads
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
