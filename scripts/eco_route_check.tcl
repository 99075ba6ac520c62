# ============================================================================
# eco_route_check.tcl
# Whether the routed logic patch needs the routed repair of release 1.0
# ============================================================================

# The logic patch repairs its cones before its route. When the routed and
# extracted patch meets setup and hold in both corners with no slew or
# capacitance violation, in the flow's own timing, the routed repair (and
# its second detailed route of the whole block) is left out, and the routed
# patch goes to the finish stage as it is. Otherwise the routed repair of
# release 1.0 runs on it. The decision goes to ECO_ROUTE_DECISION as
# "finish" or "repair".

source scripts/load.tcl
source scripts/backend.tcl

set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/6_route.odb
foreach scene {ss ff} {
  read_spef -corner $scene $::env(BUILD_DIR)/6_route.spef
}
# The flow's bound on the scan controls (scan_ports.sdc) serves only to
# build their fan-out trees; sign-off holds both ports constant in each mode,
# so no path starts there. The trees are judged on slew and capacitance.
set_false_path -from [get_ports {scan_en scan_mode}]
report_slacks "Routed logic patch, extracted, scan controls static"

set misses {}
foreach scene {ss ff} {
  foreach {check delay} {setup max hold min} {
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $delay]}]
    if {$worst < 0} {
      lappend misses [format "%s %s %.1f ps" $check $scene $worst]
    }
  }
}

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set log [utl::teeStringEnd]
set electrical [regexp -all {\(VIOLATED\)} $log]
if {$electrical > 0} {
  lappend misses "$electrical slew or capacitance violations"
}

set decision [expr {[llength $misses] == 0 ? "finish" : "repair"}]
set file [open $::env(ECO_ROUTE_DECISION) w]
puts $file $decision
foreach miss $misses {
  puts $file $miss
}
close $file
if {$decision eq "finish"} {
  puts "ECO route check: setup, hold, slew and capacitance met; no routed repair"
} else {
  puts "ECO route check: routed repair needed: [join $misses {; }]"
}
