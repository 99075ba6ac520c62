# ============================================================================
# check_views_timing.tcl
# Port timing of the flat block or its model
# ============================================================================

# Runs in openroad for the flat block (CHECK_SIDE=flat) and in sta for the
# Liberty model in a wrapper (CHECK_SIDE=model), at one mode and corner.
# Each port's worst figures go to CHECK_TABLE in ps, counted from the clock
# edge at the block's clock pin, the way the model's arcs hold them:
#   setup, hold     data delay from the pin less the capture clock latency,
#                   plus the library check
#   c2q_max, c2q_min  arrival at an output from a register, launched at 0
#   in2out_max, in2out_min  arrival at an output less the input's arrival

set side    $::env(CHECK_SIDE)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set table   $::env(CHECK_TABLE)
set macros  $::env(CHECK_MACROS)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells of the corner for the three threshold voltages, with
# the release dates that the platform's configuration lists (its folder also
# holds a newer SIMPLE RVT FF library, which the flow does not read).
set pvt [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${pvt}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $vt library of $date at $pvt, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $library_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  read_db $::env(CHECK_ODB)
} else {
  read_liberty $::env(CHECK_MODEL_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design sandbank_tr_wrapper
}

# The mode's own constraints, as sign-off reads them. The wrapper has the
# block's port names, so the same file applies to it. The scan port
# constraints look for the chain registers, which the model hides, so the
# wrapper takes the scan budgets on the clocks of the model's arcs instead.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$side eq "flat"} {
  read_sdc constraints/scan_ports.sdc
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_BUDGETS)
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc ps {seconds} { sta::time_sta_ui $seconds }

set sram_cells {}
if {$side eq "flat"} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    dict set sram_cells [get_full_name $cell] 1
  }
  if {[dict size $sram_cells] == 0} {
    error "no SRAM macro found in the netlist"
  }
}

# 1 when the path's data pins or its endpoint belong to an SRAM macro
proc through_sram {path_end} {
  foreach pin [concat [[$path_end path] pins] [list [$path_end pin]]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[dict exists $::sram_cells [get_full_name [$pin instance]]]} {
      return 1
    }
  }
  return 0
}

proc end_clock {path_end} {
  set clock [$path_end target_clk]
  expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

# Keeps the worst figure of each port and kind: the largest, except for the
# minimum arrivals, where the smallest is the worst. A path end lives only
# until the next search, so its details are taken now.
proc keep {port kind value path_end} {
  set key [list $port $kind]
  set smaller_is_worse [string match *_min $kind]
  if {[dict exists $::worst $key]} {
    set held [lindex [dict get $::worst $key] 0]
    if {($smaller_is_worse && $value >= $held) || (!$smaller_is_worse && $value <= $held)} {
      return
    }
  }
  set sram [expr {$::side eq "flat" ? [through_sram $path_end] : 0}]
  dict set ::worst $key [list $value $sram [end_clock $path_end] [get_full_name [$path_end pin]]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set worst [dict create]
proc names {objects} { lsort -dictionary [lmap object $objects {get_full_name $object}] }
set inputs  [names [all_inputs]]
set outputs [names [all_outputs]]

# Inputs: checks at registers and arrivals at outputs, one filtered search
# a port, as the model maker does. The output ends of the APB read paths
# rank behind many register hold checks, hence the long list.
foreach port $inputs {
  if {$port in $clock_ports} {
    continue
  }
  set ends [find_timing_paths -from [get_ports $port] -path_delay min_max \
              -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $ends {
    set start [ps [[[$path_end path] start_path] arrival]]
    set data  [expr {[ps [$path_end data_arrival_time]] - $start}]
    set late  [expr {[$path_end min_max] eq "max"}]
    if {[$path_end is_output_delay]} {
      keep $port [expr {$late ? "in2out_max" : "in2out_min"}] $data $path_end
    } elseif {[$path_end is_check] && [$path_end target_clk] ne "NULL"} {
      set latency [ps [$path_end target_clk_delay]]
      set margin  [ps [$path_end margin]]
      if {$late} {
        keep $port setup [expr {$data - $latency + $margin}] $path_end
      } else {
        keep $port hold [expr {$latency - $data + $margin}] $path_end
      }
    }
  }
}

# Outputs: the worst register-launched path of each output pin. In the flat
# block the search starts at every register clock pin, because the APB read
# paths from the inputs rank ahead of the registers at apb_prdata. In the
# wrapper a search from the model's clock pins stops sta, so it takes enough
# paths an endpoint to pass the model's few input-to-output arcs. Those paths
# must not be made unique: the rise and the fall clock-to-output arc of the
# model pass the same pins, and a unique search keeps one of them, not
# always the worse. An endpoint that fills its path count fails the check.
set path_count 256
if {$side eq "flat"} {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay min_max \
              -group_path_count 100000 -endpoint_path_count 1]
} else {
  set ends [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
              -endpoint_path_count $path_count]
  set counts [dict create]
  foreach path_end $ends {
    dict incr counts "[get_full_name [$path_end pin]] [$path_end min_max]"
  }
  dict for {end count} $counts {
    if {$count >= $path_count} {
      error "$end: $count paths, the clock-to-output paths may lie beyond them"
    }
  }
}
foreach path_end $ends {
  if {![$path_end is_output_delay] || [[[[$path_end path] start_path] pin] is_top_level_port]} {
    continue
  }
  set port [get_full_name [$path_end pin]]
  set late [expr {[$path_end min_max] eq "max"}]
  keep $port [expr {$late ? "c2q_max" : "c2q_min"}] [ps [$path_end data_arrival_time]] $path_end
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set out [open $table w]
puts $out "side $side mode $mode corner $corner"
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign $key port kind
  lassign [dict get $worst $key] value sram clock end
  puts $out [format "figure %s %s %.2f %d %s %s" $port $kind $value $sram $clock $end]
}
foreach port [concat $inputs $outputs] {
  if {$port in $clock_ports} {
    puts $out "clock $port"
  } elseif {![dict exists $worst [list $port setup]] && ![dict exists $worst [list $port c2q_max]] \
            && ![dict exists $worst [list $port in2out_max]]} {
    puts $out "untimed $port"
  }
}
puts $out "end [dict size $worst]"
close $out

