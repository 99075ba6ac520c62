# ============================================================================
# check_gray_buses.tcl
# Delay and bit-to-bit skew of each Gray write pointer
# ============================================================================

source scripts/check_session.tcl

set corner $check_corner
start_report gray_buses_$corner
open_corner

set delay_limit 650.0
set skew_limit  200.0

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
# Delay of each bit
# ----------------------------------------------------------------------------

# The delay counts from the launching register's clock pin to the D pin of
# the synchronizer's first stage, clock latency excluded, as the crossing's
# maximum delay counts it. Only late paths exist here, because the crossing
# has no hold check.
proc bit_delay {launch_clock_pin data_pin} {
  set start [get_property $launch_clock_pin arrival_max_rise]
  set paths [find_timing_paths -from $launch_clock_pin -to $data_pin -path_delay max \
    -group_path_count 4 -endpoint_path_count 4]
  if {[llength $paths] == 0} {
    error "no timed path from [get_full_name $launch_clock_pin] to [get_full_name $data_pin]"
  }
  set delay {}
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend delay [expr {$arrival - $start}]
  }
  return [tcl::mathfunc::max {*}$delay]
}

set rows {}
foreach lane $lanes {
  set stages [get_cells -hierarchical "lane_path\[$lane\].u_read/u_sync_gray/meta*"]
  if {[llength $stages] != $pointer_bits} {
    defect "lane $lane has [llength $stages] first synchronizer stages, not $pointer_bits"
  }
  set delays {}
  foreach stage $stages {
    set name [get_full_name $stage]
    if {![regexp {/meta\[([0-9]+)\]} $name -> bit]} {
      error "no bit index in $name"
    }
    set data_pin [get_pins $name/D]
    if {[get_name [get_property [get_pins $name/CLK] clocks]] ne "clk_core"} {
      defect "$name is not clocked by clk_core"
    }

    set launches [get_fanin -to $data_pin -flat -startpoints_only -only_cells]
    if {[llength $launches] != 1} {
      defect "bit $bit of lane $lane has [llength $launches] launching registers"
      continue
    }
    set launch [get_full_name [lindex $launches 0]]
    if {[string first "lane_path\[$lane\].u_rx/" $launch] != 0 ||
        ![regexp {/(gray_q|lap_q)\[} $launch]} {
      defect "bit $bit of lane $lane starts at $launch, not at the lane's write pointer"
      continue
    }
    set launch_clock_pin [get_pins $launch/CLK]
    if {[get_name [get_property $launch_clock_pin clocks]] ne "lclk$lane"} {
      defect "$launch is not clocked by lclk$lane"
    }

    set delay [bit_delay $launch_clock_pin $data_pin]
    dict set delays $bit $delay
    lappend rows [format "%-4s %3d  %-42s %-46s %8.1f" $lane $bit $launch $name $delay]
    figure lane${lane}_gray_bit${bit}_delay_${corner}_ps $delay
  }
  if {[dict size $delays] == 0} {
    continue
  }
  set values [dict values $delays]
  set longest  [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  judge lane${lane}_gray_delay_${corner}_ps $longest $delay_limit
  judge lane${lane}_gray_skew_${corner}_ps  [expr {$longest - $shortest}] $skew_limit
}
figure gray_buses        [llength $lanes] %d
figure gray_bits_per_bus $pointer_bits %d

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

say ""
say "Gray write pointers of $check_odb with $check_spef, [string toupper $corner], func constraints"
say "Delay in ps from the launching clock pin to the first synchronizer stage's D, latest"
say "transition, clock latency excluded. Skew is the spread of the bits' delays in one lane."
say [format "%-4s %3s  %-42s %-46s %8s" lane bit "launching register" "first synchronizer stage" delay]
foreach row $rows {
  say $row
}
say ""
finish_report
