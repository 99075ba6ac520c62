# ============================================================================
# check_gray_buses.tcl
# Delay and bit-to-bit skew of each Gray write pointer
# ============================================================================

source scripts/check_session.tcl

set corner $check_corner
start_report gray_buses_$corner

set delay_limit 650.0
set skew_limit  200.0

# A fault case can tighten the skew limit, never loosen it.
set tighter_limit [lookup [array get ::env] CHECK_GRAY_SKEW_LIMIT ""]
if {$tighter_limit ne ""} {
  if {![string is double -strict $tighter_limit] || $tighter_limit <= 0 || $tighter_limit > $skew_limit} {
    error "CHECK_GRAY_SKEW_LIMIT is '$tighter_limit', not a limit above 0 and at most $skew_limit ps"
  }
  set skew_limit [expr {double($tighter_limit)}]
}

# The lane write pointers are the only Gray buses that cross clocks. The
# other synchronized crossings are single toggles.
set lanes {0 1 2 3}

# Pointer width from the elastic buffer depth, as the RTL derives it
set rtl [open rtl/sandbank_tr.v]
set text [read $rtl]
close $rtl
if {![regexp {parameter\s+ELASTIC_DEPTH\s*=\s*([0-9]+)} $text -> depth]} {
  error "ELASTIC_DEPTH not found in rtl/sandbank_tr.v"
}
set pointer_bits [expr {int(ceil(log(2 * $depth) / log(2)))}]

# ----------------------------------------------------------------------------
# Design in the func mode at one corner
# ----------------------------------------------------------------------------

# CHECK_SPEF=placement serves a database before routing: wires are then
# estimated from the placement, with the platform's layer settings.
# CHECK_EXTRA_SDC is read after the mode's constraints, for fault cases.
set estimated [expr {$check_spef eq "placement"}]
require_file $check_odb
if {!$estimated} {
  require_file $check_spef
}
read_corner_libraries $corner
read_db $check_odb

set constraints {constraints/func.sdc constraints/scan_ports.sdc}
set extra_sdc [lookup [array get ::env] CHECK_EXTRA_SDC ""]
if {$extra_sdc ne ""} {
  require_file $extra_sdc
  lappend constraints $extra_sdc
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints $constraints
if {$estimated} {
  set_parasitics_model
  estimate_parasitics -placement
} else {
  read_parasitics $check_spef
}

# The lane clocks share no period with clk_core, which the crossing's
# maximum delay does not need (STA-1010 on every path search).
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Derates that sign-off applies
# ----------------------------------------------------------------------------

# Sign-off takes its derates from the committed mode constraints. The global
# cell and net derates of each side must be one factor, so that a measured
# delay over its nominal gives it back exactly.
set derates {}
set sdc [open constraints/func.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
    dict set derates $side $kind $factor
  }
}
close $sdc
foreach side {early late} {
  foreach kind {cell net} {
    if {![dict exists $derates $side $kind]} {
      error "constraints/func.sdc sets no global $side $kind delay derate"
    }
  }
  if {[dict get $derates $side cell] != [dict get $derates $side net]} {
    error "constraints/func.sdc: $side cell and net derates differ, so no one factor can be checked"
  }
  dict set derates $side [dict get $derates $side cell]
}

# ----------------------------------------------------------------------------
# Delays of each bit
# ----------------------------------------------------------------------------

# Both delays count from the launching register's clock pin to the D pin of
# the synchronizer's first stage, clock latency excluded, as the crossing's
# maximum delay counts it. The crossing has no hold check, so its min paths
# are found among the unconstrained ones.
proc bit_delays {clock_pin data_pin} {
  # Read the clock arrivals first. An arrival query after a path search
  # leaves the found paths dangling, and reading their points then crashes.
  set starts [dict create \
    late  [get_property $clock_pin arrival_max_rise] \
    early [get_property $clock_pin arrival_min_rise]]

  set result {}
  foreach {side search} {late {-path_delay max} early {-path_delay min -unconstrained}} {
    set paths [find_timing_paths -from $clock_pin -to $data_pin {*}$search \
      -group_path_count 8 -endpoint_path_count 8]
    if {[llength $paths] == 0} {
      error "no $side path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
    }
    set delays {}
    foreach path $paths {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      lappend delays [expr {$arrival - [dict get $starts $side]}]
    }
    if {$side eq "late"} {
      dict set result late [tcl::mathfunc::max {*}$delays]
    } else {
      dict set result early [tcl::mathfunc::min {*}$delays]
    }
  }
  return $result
}

# Launching register of each bit. Registers of clk_core may also reach the
# first stage, such as a synchronous load, but no other clock may.
set bits {}
foreach lane $lanes {
  set stages [get_cells -hierarchical "lane_path\[$lane\].u_read/u_sync_gray/meta*"]
  if {[llength $stages] != $pointer_bits} {
    defect "lane $lane has [llength $stages] first synchronizer stages, not $pointer_bits"
  }
  foreach stage $stages {
    set name [get_full_name $stage]
    if {![regexp {/meta\[([0-9]+)\]} $name -> bit]} {
      error "no bit index in $name"
    }
    set data_pin [get_pins $name/D]
    if {[get_name [get_property [get_pins $name/CLK] clocks]] ne "clk_core"} {
      defect "$name is not clocked by clk_core"
    }

    set launches {}
    foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
      set clocks {}
      foreach clock [get_property $start clocks] {
        lappend clocks [get_name $clock]
      }
      if {$clocks eq "clk_core"} {
        continue
      }
      set launch ""
      if {$clocks eq "lclk$lane" && [get_property $start is_register_clock]} {
        set launch [get_full_name [get_cells -of_objects $start]]
        set clock_pin [get_full_name $start]
      }
      if {[string first "lane_path\[$lane\].u_rx/" $launch] != 0 || ![regexp {/(gray_q|lap_q)\[} $launch]} {
        defect "bit $bit of lane $lane is reached from [get_full_name $start] (clocks: [join $clocks " "]), not only from the lane's write pointer"
        continue
      }
      lappend launches $launch
    }
    if {[llength $launches] != 1} {
      defect "bit $bit of lane $lane has [llength $launches] launching registers on lclk$lane"
      continue
    }
    dict set bits $lane $bit [list [lindex $launches 0] $name $clock_pin]
  }
}

# An estimate needs every cell of the bus placed
if {$estimated} {
  dict for {lane lane_bits} $bits {
    dict for {bit names} $lane_bits {
      foreach name [lrange $names 0 1] {
        if {![[sta::sta_to_db_inst [get_cells $name]] isPlaced]} {
          defect "$name is not placed, so the wires of bit $bit of lane $lane cannot be estimated"
        }
      }
    }
  }
}

# Measured with the constraints as read
dict for {lane lane_bits} $bits {
  dict for {bit names} $lane_bits {
    lassign $names launch stage clock_pin
    set delays [bit_delays [get_pins $clock_pin] [get_pins $stage/D]]
    dict set bits $lane $bit [concat $names [dict get $delays late] [dict get $delays early]]
  }
}

# ----------------------------------------------------------------------------
# Derates in the session
# ----------------------------------------------------------------------------

# Every bit is timed again without derates. Each delay over its nominal must
# be the constraints' derate, or the session did not apply it.
unset_timing_derate
set ratios {early {} late {}}
dict for {lane lane_bits} $bits {
  dict for {bit values} $lane_bits {
    lassign $values launch stage clock_pin late early
    set nominal [bit_delays [get_pins $clock_pin] [get_pins $stage/D]]
    foreach {side delay} [list late $late early $early] {
      set ratio [expr {$delay / [dict get $nominal $side]}]
      dict lappend ratios $side $ratio
      if {abs($ratio - [dict get $derates $side]) > 0.001} {
        defect [format "bit %d of lane %d: %s delay %.1f ps is %.4f of its nominal, not the derate %s of constraints/func.sdc" \
          $bit $lane $side $delay $ratio [dict get $derates $side]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Bus delay and skew
# ----------------------------------------------------------------------------

# The delay is the latest late arrival of any bit. The skew is that less
# the earliest early arrival of any bit, so that the steps of a pointer
# arrive in order. The late arrivals' spread is listed and not judged.
set bit_rows {}
set bus_rows {}
foreach lane $lanes {
  if {![dict exists $bits $lane]} {
    continue
  }
  set lates   {}
  set earlies {}
  foreach bit [lsort -integer [dict keys [dict get $bits $lane]]] {
    lassign [dict get $bits $lane $bit] launch stage clock_pin late early
    lappend lates $late
    lappend earlies $early
    lappend bit_rows [format "%-4s %3d  %-42s %-46s %8.1f %8.1f" $lane $bit $launch $stage $late $early]
    figure lane${lane}_gray_bit${bit}_late_${corner}_ps  $late
    figure lane${lane}_gray_bit${bit}_early_${corner}_ps $early
  }
  set latest    [tcl::mathfunc::max {*}$lates]
  set earliest  [tcl::mathfunc::min {*}$earlies]
  set skew      [expr {$latest - $earliest}]
  set spread    [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
  set result    [expr {$latest <= $delay_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  lappend bus_rows [format "%-4s %8.1f %8.1f %8.1f %8.1f   %s" $lane $latest $earliest $skew $spread $result]
  judge  lane${lane}_gray_delay_${corner}_ps       $latest $delay_limit
  figure lane${lane}_gray_earliest_${corner}_ps    $earliest
  judge  lane${lane}_gray_skew_${corner}_ps        $skew $skew_limit
  figure lane${lane}_gray_late_spread_${corner}_ps $spread
}
figure gray_buses        [llength $lanes] %d
figure gray_bits_per_bus $pointer_bits %d
foreach side {late early} {
  if {[llength [dict get $ratios $side]] > 0} {
    figure gray_${side}_derate_min [tcl::mathfunc::min {*}[dict get $ratios $side]] %.4f
    figure gray_${side}_derate_max [tcl::mathfunc::max {*}[dict get $ratios $side]] %.4f
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

say ""
say "Gray write pointers of $check_odb with [expr {$estimated ? "wires estimated from the placement" : $check_spef}],\
[string toupper $corner], func mode ([join $constraints " "])"
say "Delay in ps from the launching clock pin to the first synchronizer stage's D, clock latency"
say "excluded. Late is the latest arrival of the max paths with the late derate, early the"
say "earliest of the min paths with the early derate."
say [format "%-4s %3s  %-42s %-46s %8s %8s" lane bit "launching register" "first synchronizer stage" late early]
foreach row $bit_rows {
  say $row
}
say ""
say "Bus delay is the latest late arrival ([format %g $delay_limit] ps limit), skew that less the earliest early"
say "arrival ([format %g $skew_limit] ps limit). The late spread is the skew without the early arrivals."
if {$tighter_limit ne ""} {
  say "The skew limit is tightened from 200 ps by CHECK_GRAY_SKEW_LIMIT."
}
say [format "%-4s %8s %8s %8s %8s   %s" lane delay earliest skew spread result]
foreach row $bus_rows {
  say $row
}
say ""
finish_report
