# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan plan
# ============================================================================

source scripts/load.tcl
source scripts/scan_cells.tcl

read_db $::env(BUILD_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline is the one that 56% gives for the routed design. Before the
# clock tree and hold repair, which added 2.8 points in R09, the placed
# design is expected within one point of 56% less that growth. The routed
# utilization itself is judged by check_area.tcl. The die is held to the
# locked 29,600 um2.
set utilization_target    56.0
set utilization_tolerance 2.0
set utilization_growth    2.8
set placed_tolerance      1.0
set die_area_limit        29600.0
set aspect_range          {1.0 1.25}
set channel_min           10.0
set top_layer             M7
set chain_plan            {lclk0 2 lclk1 2 lclk2 2 lclk3 2 pclk 1 clk_core 11}
set chain_max             1000
set macro_rows            {north {u_cap_x u_fft_x0 u_fft_x1} south {u_cap_y u_fft_y0 u_fft_y1 u_tone}}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

check {abs($::env(CORE_UTILIZATION) - $utilization_target) <= $utilization_tolerance} \
  "setting CORE_UTILIZATION $::env(CORE_UTILIZATION) is $utilization_target +- $utilization_tolerance"
check {$::env(CORE_ASPECT_MIN) >= [lindex $aspect_range 0] && $::env(CORE_ASPECT_MAX) <= [lindex $aspect_range 1]} \
  "setting aspect range $::env(CORE_ASPECT_MIN) to $::env(CORE_ASPECT_MAX) within $aspect_range"
check {$::env(MACRO_CHANNEL) >= $channel_min} \
  "setting MACRO_CHANNEL $::env(MACRO_CHANNEL) is at least $channel_min um"
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "setting MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is $top_layer"
set settings_plan {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain count
  lappend settings_plan $domain $count
}
check {$settings_plan eq $chain_plan} "setting SCAN_CHAINS is $chain_plan"
check {$::env(SCAN_MAX_LENGTH) <= $chain_max} "setting SCAN_MAX_LENGTH at most $chain_max"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "FILLER*" [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
check {$unplaced == 0} "every instance placed ($unplaced not)"
set die [$block getDieArea]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set placed_target [expr {$utilization_target - $utilization_growth}]
check {abs($utilization - $placed_target) <= $placed_tolerance} \
  [format "placed utilization %.2f%% is %.1f +- %.0f" $utilization $placed_target $placed_tolerance]
check {$die_area <= $die_area_limit} \
  [format "die %.2f x %.2f um, %.1f um2 at most %.0f um2" [microns [$die dx]] [microns [$die dy]] \
    $die_area $die_area_limit]
check {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]} \
  [format "core %.2f x %.2f um, aspect %.3f within %s" [microns [$core dx]] [microns [$core dy]] $aspect $aspect_range]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
check {[dict size $macros] == 7} "7 macros ([dict size $macros] found)"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {edge units} $macro_rows {
  foreach unit $units {
    if {![dict exists $macros $unit]} {
      check 0 "macro in $unit"
      continue
    }
    set inst [dict get $macros $unit]
    set box [$inst getBBox]
    set name [$inst getName]

    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed in place"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set flush [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    check {$inside && $flush >= 0 && $flush < $row_height} "$name inside the core, flush with the $edge edge"

    # Pin edge: the side of the clock pin, and the logic on its signal pins
    set pin [[$inst findITerm clk] getBBox]
    set pin_side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set other_box [[$other getInst] getBBox]
          set sum [expr {$sum + ([$other_box xMin] + [$other_box xMax]) / 2.0}]
          incr count
        }
      }
    }
    set logic_x [expr {$count ? $sum / $count : 0}]
    set logic_side [expr {$logic_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    check {$pin_side eq $logic_side} [format "%s pins face %s, its logic lies %s (%.1f um)" \
      $name $pin_side $logic_side [microns $logic_x]]

    # Channel: clear width beyond the pin edge, over the macro's height
    set reach [expr {$pin_side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    dict for {other_unit other} $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$pin_side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
      } elseif {$pin_side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
      }
    }
    check {[microns $reach] >= $channel_min} [format "%s channel at its pin edge %.2f um" $name [microns $reach]]

    # Keep-out: no cell inside the halo
    set intruders 0
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo && \
          [$other_box yMax] > [$box yMin] - $halo && [$other_box yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
    check {$intruders == 0} "$name halo of $::env(MACRO_HALO) um clear ($intruders cells inside)"
  }
}

# ----------------------------------------------------------------------------
# Lane fences
# ----------------------------------------------------------------------------

# Four exclusive fences on the west edge, lane 0 at the top, each holding
# its lane's cells and nothing else.
set previous_top ""
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion lane$lane]
  if {$region eq "NULL"} {
    check 0 "fence lane$lane exists"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set members [[lindex [$region getGroups] 0] getInsts]
  set outside 0
  foreach inst $members {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || \
        [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE" && \
        [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && \
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      incr intruders
    }
  }
  set west [expr {[$box xMin] == [$core xMin]}]
  set ordered [expr {$previous_top eq "" || [$box yMax] <= $previous_top}]
  set previous_top [$box yMin]
  check {[$region getRegionType] eq "EXCLUSIVE" && $west && $ordered && $outside == 0 && $intruders == 0} \
    [format "fence lane%d on the west edge, y %.1f to %.1f: %d cells, %d outside, %d other cells inside" \
      $lane [microns [$box yMin]] [microns [$box yMax]] [llength $members] $outside $intruders]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc pin_side {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set lane_top {}
set wrong {}
set layer_limit [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $layer_limit} {
    incr high_pins
  }
  set side [pin_side $bterm $die]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(lclk|rst_lane|lane)([0-3])} $name -> kind lane]} {
    set ok [expr {$side eq "west"}]
    dict lappend lane_top $lane $y
  } elseif {[string match "sym_*" $name]} {
    set ok [expr {$side eq "east" && $y >= $mid_y}]
  } elseif {[string match "out_*" $name]} {
    set ok [expr {$side eq "east" && $y <= $mid_y}]
  } elseif {[string match "pll_phase*" $name]} {
    set ok [expr {$side eq "north" && $x >= $mid_x}]
  } else {
    set ok [expr {$side eq "south"}]
  }
  if {!$ok} {
    lappend wrong "$name on $side"
  }
}
check {[llength $wrong] == 0} "pins on their planned sides [lrange $wrong 0 4]"
set ordered 1
for {set lane 1} {$lane < 4} {incr lane} {
  if {[tcl::mathfunc::min {*}[dict get $lane_top [expr {$lane - 1}]]] <= \
      [tcl::mathfunc::max {*}[dict get $lane_top $lane]]} {
    set ordered 0
  }
}
check {$ordered} "lane pins in lane order, lane 0 at the top"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getTechVia] ne "NULL"} {
        set layer [[$wire getTechVia] getTopLayer]
      } else {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $layer_limit} {
        incr high_wires
      }
    }
  }
}
check {$high_pins == 0 && $high_wires == 0} \
  "pins and supply wires up to $top_layer ($high_pins pins, $high_wires wires above)"

# Signal routing is judged after routing; a placed database has none.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
check {$routed == 0} "no signal routing yet, whose layers this check does not read ($routed nets)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port through a port buffer, SI
# and QN pins, to the scan_out port or its output buffer.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc trace_chain {block port limit} {
  set net [[$block findBTerm $port] getNet]
  set loads [next_loads $net]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set flops {}
  while {[llength $flops] <= $limit} {
    set next ""
    set ended [output_port $net]
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match "BUF*" $master] && [output_port [[$inst findITerm Y] getNet]] ne ""} {
        set ended [output_port [[$inst findITerm Y] getNet]]
      }
    }
    if {$next eq ""} {
      return [list $flops $ended]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops "a loop"]
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
set scan_flop_count [llength [scan_flops $block]]

set chained {}
set chains_by_domain {}
set chain_problems {}
foreach port $scan_inputs {
  set index [string range $port 8 end-1]
  lassign [trace_chain $block $port $scan_flop_count] flops ended
  if {$ended ne "scan_out\[$index\]" || [llength $flops] == 0} {
    lappend chain_problems "$port ends at '$ended' after [llength $flops] flops"
    continue
  }
  set domains [lsort -unique [lmap inst $flops {driving_port [$inst findITerm CLK]}]]
  if {[llength $domains] != 1} {
    lappend chain_problems "$port mixes domains $domains"
    continue
  }
  if {[llength $flops] > $chain_max} {
    lappend chain_problems "$port has [llength $flops] flops"
  }
  if {[excluded_from_scan [lindex $flops end]]} {
    lappend chain_problems "$port ends on a synchronizer's first stage"
  }
  dict incr chains_by_domain [lindex $domains 0]
  foreach inst $flops {
    dict incr chained [$inst getName]
  }
  puts [format "      chain %2s %-9s %4d flops" $index [lindex $domains 0] [llength $flops]]
}

set twice 0
dict for {name count} $chained {
  if {$count > 1} {
    incr twice
  }
}
check {[llength $scan_inputs] == 20 && [llength $chain_problems] == 0} \
  "20 chains from scan_in to scan_out, one domain each, at most $chain_max flops [lrange $chain_problems 0 3]"
set domain_counts {}
foreach {domain count} $chain_plan {
  lappend domain_counts $domain [lookup $chains_by_domain $domain 0]
}
check {$domain_counts eq $chain_plan} "chains per domain $domain_counts"
check {[dict size $chained] == $scan_flop_count && $twice == 0} \
  "every scan flop in one chain ([dict size $chained] of $scan_flop_count, $twice twice)"

set enable_faults 0
foreach inst [scan_flops $block] {
  if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
    incr enable_faults
  }
}
check {$enable_faults == 0} "every scan enable driven from scan_en ($enable_faults not)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
