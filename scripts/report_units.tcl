# ============================================================================
# report_units.tcl
# Cells and area of each unit in a database
# ============================================================================

read_db $::env(UNITS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Unit of a cell
proc unit_of {name} {
  regsub -all {\\} $name {} name
  set slash [string first "/" $name]
  if {$slash >= 0} {
    set unit [string range $name 0 [expr {$slash - 1}]]
    regsub {\[\d+\]} $unit {[n]} unit
    return $unit
  }
  foreach {pattern unit} {
    clkbuf_*  "clock tree"    clkload*  "clock tree"
    hold*     "hold buffers"  input*    "port buffers"
    output*   "port buffers"  TAP_*     "taps"
    PHY_*     "taps"
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return "repair buffers and top level"
}

set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "FILL*" [$master getName]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict update units $unit entry {
    dict incr entry cells
    dict set entry area [expr {[expr {[dict exists $entry area] ? [dict get $entry area] : 0.0}] + $area}]
  }
}

set out [open $::env(UNITS_REPORT) w]
puts $out "Cells of each unit in $::env(UNITS_ODB), lane units counted over all four lanes"
puts $out [format "%-34s %8s %12s" unit cells "area um2"]
set cells 0
set area  0.0
foreach unit [lsort -dictionary [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $out [format "%-34s %8d %12.1f" $unit [dict get $entry cells] [dict get $entry area]]
  incr cells [dict get $entry cells]
  set area [expr {$area + [dict get $entry area]}]
}
puts $out [format "%-34s %8d %12.1f" total $cells $area]
close $out
puts [exec cat $::env(UNITS_REPORT)]
