# ============================================================================
# report.tcl
# Timing, area and picture of the placed design
# ============================================================================

source scripts/load.tcl

load_design $::env(BUILD_DIR)/4_repair.odb
set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement

proc unit_of {name} {
  set slash [string first "/" $name]
  expr {$slash < 0 ? "(top level)" : [string range $name 0 [expr {$slash - 1}]]}
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# One line a path: slack, logic depth (cells after the launching register),
# and the units of both ends. The full paths are in a second file.
proc summarize_paths {out title path_ends} {
  puts $out $title
  puts $out [format "%8s %5s  %-28s %-28s %s" "slack ps" depth "start unit" "end unit" "startpoint -> endpoint"]
  foreach path_end $path_ends {
    set depth 0
    foreach point [lrange [get_property $path_end points] 1 end] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%8.1f %5d  %-28s %-28s %s -> %s" [get_property $path_end slack] $depth \
      [unit_of $start] [unit_of $end] $start $end]
  }
  puts $out ""
}

foreach {corner delay check} {ss max setup ff min hold} {
  set scene [get_scenes $corner]
  set out [open $reports/worst_${check}_$corner.txt w]
  summarize_paths $out "Ten worst endpoints, $check at $corner" [lrange [find_timing_paths -path_delay $delay \
    -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
  summarize_paths $out "Worst path of each path group" [find_timing_paths -path_delay $delay \
    -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  close $out
  report_checks -path_delay $delay -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $reports/worst_${check}_${corner}_paths.txt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set cells 0
set area 0.0
set flavors {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [instance_area $inst]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
  dict incr units [unit_of [$inst getName]]
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set summary [open $reports/place_summary.txt w]
puts $summary "Placed and repaired design: $::env(BUILD_DIR)/4_repair.odb"
puts $summary [format "Standard cells %d (taps excluded), %.1f um2 of a %.1f um2 core" $cells $area $core_area]
foreach flavor {L R SL} {
  puts $summary [format "  %-3s %6d cells, %5.1f%%" $flavor [lookup $flavors $flavor 0] \
    [expr {100.0 * [lookup $flavors $flavor 0] / $cells}]]
}
foreach {corner delay check} {ss max setup ff min hold} {
  set path_ends [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $path_ends {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes [get_scenes $corner] -sort_by_slack] 0] slack]
  puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $corner $check $worst $total [llength $path_ends]]
}
puts $summary "Cells per top-level instance:"
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $summary [format "  %-30s %7d" $unit [dict get $units $unit]]
}

# Early static drop at SS: the platform's default activity for the cells,
# and the specification's power for each SRAM.
set macro_power {fakeram7_64x256 0.006 fakeram7_128x64 0.003}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner [get_scenes ss]
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -corner [get_scenes ss]
  set log [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $log -> drop]} {
    error "no drop reported for $net"
  }
  puts $summary [format "%s static drop at SS, placement estimate: %.2f%%" $net $drop]
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture [file normalize $reports/place.png]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -resolution 0.1 $picture
" false
