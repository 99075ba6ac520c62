# ============================================================================
# scan_ports.sdc
# Scan chain ports, read after the mode's constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Chains are built per clock domain, so each scan port is timed on the clock
# of the register at its end of the chain. The chains are stitched after
# placement, and until then a scan port reaches no register and gets no delay.

set ::scan_register_clock [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict set ::scan_register_clock [get_full_name $register] [get_name $clock]
  }
}

# The clock of the registers at a scan port's end of its chain, or nothing
# where there is no register or more than one clock.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells -trace_arcs all]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells -trace_arcs all]
  }
  set clocks {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::scan_register_clock $name]} {
      lappend clocks [dict get $::scan_register_clock $name]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [lindex $clocks 0]
}

# ----------------------------------------------------------------------------
# Scan inputs and outputs
# ----------------------------------------------------------------------------

# The tester's own timing lies outside the block. Each end of a chain gets
# 300 ps, so that the shift paths also fit the functional period at which the
# flow times them.
set scan_outside [dict create]
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [chain_clock $port]
  if {$clock eq ""} {
    continue
  }
  if {![dict exists $scan_outside $clock]} {
    dict set scan_outside $clock [at_mean_arrival $clock]
  }
  set outside [dict get $scan_outside $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$outside -max 300.0 $port
    set_input_delay  {*}$outside -min   0.0 $port
  } else {
    set_output_delay {*}$outside -max 300.0 $port
    set_output_delay {*}$outside -min   0.0 $port
  }
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Sign-off holds scan_en and scan_mode constant by case analysis. The flow
# leaves them free so that it builds and repairs their fan-out trees. There
# they start on a virtual clock of their own, so that no bound between two
# clocks applies to them, and reach the registers of every clock within
# 900 ps, with no hold check.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set test_controls [get_ports {scan_en scan_mode}]
  create_clock -name scan_control -period [get_property [get_clocks clk_core] period]
  set_input_delay -clock scan_control 0.0 $test_controls
  set_max_delay 900.0 -from $test_controls
  set_false_path -hold -from $test_controls
}
