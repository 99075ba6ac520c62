# ============================================================================
# floorplan.tcl
# Core outline, macro rows, lane fences and pins
# ============================================================================

source scripts/load.tcl
source scripts/scan_cells.tcl

read_libraries
read_db $::env(SYNTH_ODB)
read_constraints $::env(FLOW_SDC_FILES)
set_dont_use $::env(PLACE_DONT_USE_CELLS)
check_timing_setup

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc microns   {value}      { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu       {value}      { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Cells per unit after synthesis
# ----------------------------------------------------------------------------

set units {}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set slash [string first "/" $name]
  set unit  [expr {$slash < 0 ? "(top level)" : [string range $name 0 [expr {$slash - 1}]]}]
  dict update units $unit entry {
    dict incr entry cells
    dict incr entry flops [expr {[[$inst getMaster] isSequential] ? 1 : 0}]
    dict set entry area [expr {[lookup $entry area 0.0] + [instance_area $inst]}]
  }
}

file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/synth_units.txt w]
puts $report "Cells of each top-level instance in $::env(SYNTH_ODB)"
puts $report [format "%-30s %8s %8s %12s" instance cells flops "area um2"]
set total {cells 0 flops 0 area 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-30s %8d %8d %12.1f" $unit \
    [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
  foreach key {cells flops area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $entry $key]}]
  }
}
puts $report [format "%-30s %8d %8d %12.1f" total \
  [dict get $total cells] [dict get $total flops] [dict get $total area]]
close $report

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

foreach {tie pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie/$pin
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Plain flops become scan flops after the floorplan, so their extra area is
# counted now.
proc scan_growth {inst} {
  set scan_name [scan_master_name [[$inst getMaster] getName]]
  if {$scan_name eq "" || [excluded_from_scan $inst]} {
    return 0.0
  }
  set scan_master [[ord::get_db] findMaster $scan_name]
  set plain_master [$inst getMaster]
  return [expr {[microns [expr {[$scan_master getWidth] - [$plain_master getWidth]}]] \
                * [microns [$plain_master getHeight]]}]
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [instance_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [instance_area $inst]}]
    set scan_area [expr {$scan_area + [scan_growth $inst]}]
  }
}

set tap_master  [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site        [$tap_master getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set tap_area    [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
# Lane fences hold the write side of lane n (lclkN) and its reset
# synchronizer on the west edge, lane 0 at the top, next to its pins. The
# read side of each lane (its pointer logic and word mux, in clk_core) has a
# region of its own beside the fence, so that only the selected word leaves
# the lane.
proc unit_members {block prefixes what} {
  set members {}
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "no cells found for $what"
  }
  return $members
}

proc lane_members {block lane} {
  unit_members $block [list [format {lane_path\[%d\].u_rx/} $lane] [format {lane_reset\[%d\].u_write_} $lane]] \
    "lane $lane"
}

proc read_members {block lane} {
  unit_members $block [list [format {lane_path\[%d\].u_read/} $lane]] "the read side of lane $lane"
}

set lane_area {}
set read_area {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach kind {lane read} {
    set area 0.0
    foreach inst [${kind}_members $block $lane] {
      set area [expr {$area + [instance_area $inst] + [scan_growth $inst]}]
    }
    lappend ${kind}_area $area
  }
}

# A macro row, west to east: a channel at each pin edge (wider where two
# pin edges face each other) and two halos between backs. A last macro
# whose back faces east may end at the core edge. Returns each macro with
# its x offset, then the row width.
proc macro_by_unit {block unit} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "$unit/" [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no macro found in $unit"
}

proc row_layout {block row} {
  set x 0.0
  set previous fence
  set layout {}
  foreach entry $row {
    lassign [split $entry :] unit pins
    set inst [macro_by_unit $block $unit]
    set facing [expr {($previous eq "east") + ($pins eq "west")}]
    if {$previous eq "fence"} {
      set gap [expr {$pins eq "west" ? $::env(MACRO_CHANNEL) : $::env(MACRO_HALO)}]
    } elseif {$facing == 2} {
      set gap $::env(MACRO_CHANNEL_SHARED)
    } elseif {$facing == 1} {
      set gap $::env(MACRO_CHANNEL)
    } else {
      set gap [expr {2 * $::env(MACRO_HALO)}]
    }
    set x [snap_up [expr {$x + $gap}] $::site_width]
    lappend layout [list $inst $pins $x]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    set previous $pins
  }
  return [list $layout [expr {$x + ($previous eq "east" ? $::env(MACRO_CHANNEL) : 0.0)}]]
}

set north_layout [row_layout $block $::env(MACRO_ROW_NORTH)]
set south_layout [row_layout $block $::env(MACRO_ROW_SOUTH)]
set rows_width [expr {max([lindex $north_layout 1], [lindex $south_layout 1])}]

# The outline is the one that 56% utilization gives for the frozen design,
# with the core snapped down to the site and row grid.
set core_width  [snap_down [expr {$::env(DIE_WIDTH) - 2 * $::env(CORE_MARGIN)}] $site_width]
set core_height [snap_down [expr {$::env(DIE_HEIGHT) - 2 * $::env(CORE_MARGIN)}] $row_height]
set aspect [expr {$core_height / $core_width}]
if {$aspect < $::env(CORE_ASPECT_MIN) || $aspect > $::env(CORE_ASPECT_MAX)} {
  error [format "aspect %.3f is outside %s to %s" $aspect $::env(CORE_ASPECT_MIN) $::env(CORE_ASPECT_MAX)]
}
set taps [expr {$core_height / $row_height * (ceil($core_width / $::env(TAP_DISTANCE)) + 2)}]

set core_lx [snap_up $::env(CORE_MARGIN) $site_width]
set core_ly [snap_up $::env(CORE_MARGIN) $row_height]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_lx}]
set die_uy  [expr {$core_uy + $core_ly}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_parasitics_model

puts [format "Core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
puts [format "Cells %.1f um2, scan growth %.1f um2, taps about %.1f um2, macros %.1f um2" \
  $cell_area $scan_area [expr {$taps * $tap_area}] $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# In R0 a macro's pins are on its west edge, and MY turns them east. In the
# north row each macro is mirrored in y as well (MX, R180), which brings its
# clock and address pins next to the middle band.
# Mirrored in y, a macro's M4 pins can fall between the routing tracks,
# and detailed routing then stops on them (DRT-0255). Such a macro is moved
# down by the pins' offset from the nearest track below.
proc pin_track_offset {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set box    [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($center - [lindex $tracks 0]) % $pitch}]
  }
  return 0
}

# The macro rows end at the east edge of the core, and the lane column
# takes the rest of the width.
set lane_edge [expr {$core_ux - [snap_up $rows_width $site_width]}]
set lane_width [expr {$lane_edge - $core_lx}]
puts [format "Lane column %.3f um wide" $lane_width]
set macros {}
foreach edge {north south} layout [list $north_layout $south_layout] {
  foreach entry [lindex $layout 0] {
    lassign $entry inst pins offset
    set height [microns [[$inst getMaster] getHeight]]
    if {$edge eq "north"} {
      set y [expr {$core_ly + [snap_down [expr {$core_height - $height}] $row_height]}]
      set orient [expr {$pins eq "west" ? "MX" : "R180"}]
    } else {
      set y $core_ly
      set orient [expr {$pins eq "west" ? "R0" : "MY"}]
    }
    $inst setOrient $orient
    $inst setLocation [dbu [expr {$lane_edge + $offset}]] [dbu $y]
    set shift [pin_track_offset $block $inst]
    if {$shift != 0} {
      $inst setLocation [dbu [expr {$lane_edge + $offset}]] [expr {[dbu $y] - $shift}]
    }
    $inst setPlacementStatus FIRM
    lappend macros [list $inst $pins $edge]
  }
}

# Legal placement: inside the core, on the site grid, pins on tracks, two halos
# apart, and with the pins on the side planned.
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set placed {}
foreach entry $macros {
  lassign $entry inst pins
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    error "macro $name is off the site grid"
  }
  if {[pin_track_offset $block $inst] != 0} {
    error "macro $name has its pins off the routing tracks"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_side [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax]) ? "west" : "east"}]
  if {$pin_side ne $pins} {
    error "macro $name has its pins $pin_side, planned $pins"
  }
  set apart [dbu [expr {2 * $halo}]]
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $apart && [$other_box xMin] < [$box xMax] + $apart && \
        [$box yMin] < [$other_box yMax] + $apart && [$other_box yMin] < [$box yMax] + $apart} {
      error "macros $name and [$other getName] are closer than two halos"
    }
  }
  lappend placed $inst
  puts [format "%-26s %-4s at (%8.3f, %8.3f), pins %s" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] $pins]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of each base name in bit order
proc ports {block names} {
  set found {}
  foreach base $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string first "$base\[" $name] == 0} {
        lappend bits $name
      }
    }
    if {[llength $bits] == 0} {
      error "no port $base"
    }
    lappend found {*}[lsort -dictionary $bits]
  }
  return $found
}

# Spread pins evenly over an edge from lo to hi (um), each on a track.
proc place_side {block side lo hi names} {
  set tech [ord::get_db_tech]
  set die  [$block getDieArea]
  if {$side in {west east}} {
    set layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set layer [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set width [microns [$layer getWidth]]
  set count [llength $names]
  set step  [expr {($hi - $lo) / $count}]
  if {$step < 2 * [microns $pitch]} {
    error "$count pins do not fit on the $side edge from $lo to $hi"
  }
  set index 0
  foreach name $names {
    set along [dbu [expr {$lo + ($index + 0.5) * $step}]]
    set along [microns [expr {$first + round(double($along - $first) / $pitch) * $pitch}]]
    set half 0.1
    switch $side {
      west  { set location [list $half $along];                               set size [list 0.2 $width] }
      east  { set location [list [expr {[microns [$die xMax]] - $half}] $along]; set size [list 0.2 $width] }
      south { set location [list $along $half];                               set size [list $width 0.2] }
      north { set location [list $along [expr {[microns [$die yMax]] - $half}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# West: one band for each lane, lane 0 at the top. Lanes 0 and 3 take the
# height of the macro rows with their halos, and lanes 1 and 2 share the
# middle.
proc snap_row {y direction} {
  set offset [expr {$y - $::core_ly}]
  set offset [expr {$direction eq "down" ? [snap_down $offset $::row_height] : [snap_up $offset $::row_height]}]
  expr {$::core_ly + $offset}
}

set north_bottom $core_uy
set south_top    $core_ly
foreach entry $macros {
  lassign $entry inst pins edge
  set box [$inst getBBox]
  if {$edge eq "north"} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  }
}
set upper_edge  [snap_row [expr {$north_bottom - $halo}] down]
set lower_edge  [snap_row [expr {$south_top + $halo}] up]
set middle_edge [snap_row [expr {($upper_edge + $lower_edge) / 2.0}] down]
set lane_bands [list [list $upper_edge $core_uy] [list $middle_edge $upper_edge] \
                     [list $lower_edge $middle_edge] [list $core_ly $lower_edge]]

for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $lane_bands $lane] bottom top
  set data [ports $block lane${lane}_data]
  set names [concat [lrange $data 0 47] [ports $block [list lane${lane}_strobe lclk$lane rst_lane${lane}_n]] \
                    [lrange $data 48 end]]
  place_side $block west $bottom $top $names
}

# East: symbols in the north half, the aligned word in the south half
set middle [expr {($core_ly + $core_uy) / 2.0}]
place_side $block east $middle $core_uy [ports $block {sym_valid sym_dec sym_soft}]
place_side $block east $core_ly $middle [ports $block {out_data out_valid out_strobe}]

# North: the phase word above the north-east corner
set north_end [expr {$lane_edge + [lindex $north_layout 1]}]
place_side $block north $north_end $core_ux [ports $block pll_phase]

# South: scan in the west part, the core clock in the middle, APB in the
# east part
set core_mid [expr {($core_lx + $core_ux) / 2.0}]
place_side $block south $core_lx [expr {$core_mid - 4.0}] \
  [ports $block {scan_in scan_out scan_en scan_mode}]
place_side $block south [expr {$core_mid - 1.0}] [expr {$core_mid + 1.0}] [ports $block clk_core]
place_side $block south [expr {$core_mid + 1.0}] [expr {$core_mid + 4.0}] [ports $block rst_core_n]
place_side $block south [expr {$core_mid + 4.0}] $core_ux \
  [ports $block {pclk rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata \
                 apb_prdata apb_pready apb_pslverr apb_irq}]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no side"
  }
}

# ----------------------------------------------------------------------------
# Lane fences
# ----------------------------------------------------------------------------

# Each fence and read region is sized for its cells after scan, with the
# hold buffers that the lane's paths take (LANE_HOLD_GROWTH), at the density
# LANE_DENSITY. Beside a macro row the read region ends at the lane column's
# edge and the fence takes the rest, while lanes 1 and 2 extend into the
# middle band as far as they need. A lane's port buffers join its fence, so
# that they stay between the pins and the lane's registers.
set growth [expr {1.0 + $::env(LANE_HOLD_GROWTH)}]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $lane_bands $lane] bottom top
  set height [expr {$top - $bottom}]
  set read_width [snap_up [expr {[lindex $read_area $lane] * $growth / ($height * $::env(LANE_DENSITY))}] $site_width]
  set fence_width [snap_up [expr {[lindex $lane_area $lane] * $growth / ($height * $::env(LANE_DENSITY))}] $site_width]
  if {$lane == 0 || $lane == 3} {
    set fence_edge [expr {$lane_edge - $read_width}]
  } else {
    set fence_edge [expr {$core_lx + $fence_width}]
  }

  set members [lane_members $block $lane]
  foreach port [ports $block [list lane${lane}_data lane${lane}_strobe rst_lane${lane}_n]] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        lappend members $inst
      }
    }
  }
  foreach name [list lane$lane read$lane] lx [list $core_lx $fence_edge] \
          ux [list $fence_edge [expr {$fence_edge + $read_width}]] \
          cells [list $members [read_members $block $lane]] {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $lx] [dbu $bottom] [dbu $ux] [dbu $top]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
      $group addInst $inst
      set area [expr {$area + [instance_area $inst] + [scan_growth $inst]}]
    }
    set density [expr {$area * $growth / (($ux - $lx) * $height)}]
    puts [format "Region %-6s x %7.3f to %7.3f, y %7.3f to %7.3f: %4d cells, %6.1f um2 with scan flops, %.2f with hold buffers" \
      $name $lx $ux $bottom $top [llength $cells] $area $density]
    if {$density > $::env(LANE_DENSITY) + 0.05} {
      error "region $name would be filled to [format %.2f $density]"
    }
  }
}

write_stage 2_floorplan.odb
