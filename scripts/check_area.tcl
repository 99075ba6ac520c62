# ============================================================================
# check_area.tcl
# Outline, utilization, cell count and SLVT share
# ============================================================================

source scripts/check_session.tcl

start_report area
require_file $check_odb
read_db $check_odb
set block [ord::get_db_block]

set slvt_limit         35.0
set utilization_target 56.0
set die_area_limit     29600.0
set aspect_range       {1.0 1.25}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

# Fillers (and decaps, the same LEF class) are counted apart and take no
# share of the used area. Tap cells count as standard-cell area, as in the
# floorplan's sizing, but not as cells.
set count {cell 0 tap 0 fill 0 macro 0}
set area  {cell 0.0 tap 0.0 fill 0.0 macro 0.0}
set flavor_count {L 0 R 0 SL 0}
set flavor_area  {L 0.0 R 0.0 SL 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[string match "CORE*" [$master getType]]} {
    set class cell
  } else {
    error "[$inst getName] is of class [$master getType], which this check does not count"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
  if {$class ne "cell"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    error "[$master getName] has no threshold flavor in its name"
  }
  dict incr flavor_count $flavor
  dict set flavor_area $flavor [expr {[dict get $flavor_area $flavor] + $size}]
}
if {$unplaced > 0} {
  defect "$unplaced instances are not placed"
}
if {[dict get $count cell] == 0} {
  error "no standard cells in $check_odb"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_height / $core_width}]
set die_area    [expr {$die_width * $die_height}]

set standard    [expr {[dict get $area cell] + [dict get $area tap]}]
set macros      [dict get $area macro]
set utilization [expr {100.0 * ($standard + $macros) / $core_area}]
set free_share  [expr {100.0 * $standard / ($core_area - $macros)}]

# The core that the target utilization gives for these cells, at the
# present aspect and margins
set target_area   [expr {($standard + $macros) / ($utilization_target / 100.0)}]
set target_width  [expr {sqrt($target_area / $aspect)}]
set target_height [expr {$target_width * $aspect}]
set margin_x      [expr {$die_width - $core_width}]
set margin_y      [expr {$die_height - $core_height}]

set cells [dict get $count cell]
set slvt_count_share [expr {100.0 * [dict get $flavor_count SL] / $cells}]
set slvt_area_share  [expr {100.0 * [dict get $flavor_area SL] / [dict get $area cell]}]

figure die_width_um                [expr {$die_width}]   %.2f
figure die_height_um               [expr {$die_height}]  %.2f
judge  die_area_um2                $die_area $die_area_limit
figure core_width_um               $core_width           %.2f
figure core_height_um              $core_height          %.2f
figure core_area_um2               $core_area
figure core_aspect                 $aspect               %.3f
figure cell_count                  $cells                %d
figure cell_area_um2               [dict get $area cell]
figure tap_count                   [dict get $count tap] %d
figure tap_area_um2                [dict get $area tap]
figure filler_count                [dict get $count fill] %d
figure macro_count                 [dict get $count macro] %d
figure macro_area_um2              $macros
figure utilization_pct             $utilization          %.2f
figure utilization_free_pct        $free_share           %.2f
figure target_utilization_pct      $utilization_target
figure target_core_area_um2        $target_area
figure target_core_width_um        $target_width         %.2f
figure target_core_height_um       $target_height        %.2f
figure target_die_width_um         [expr {$target_width + $margin_x}]  %.2f
figure target_die_height_um        [expr {$target_height + $margin_y}] %.2f
figure target_die_area_um2          [expr {($target_width + $margin_x) * ($target_height + $margin_y)}]
figure die_area_limit_um2          $die_area_limit
foreach flavor {L R SL} {
  set name [dict get {L lvt R rvt SL slvt} $flavor]
  figure ${name}_cells             [dict get $flavor_count $flavor] %d
  figure ${name}_area_um2          [dict get $flavor_area $flavor]
}
judge  slvt_share_count_pct        $slvt_count_share $slvt_limit %.2f
figure slvt_share_area_pct         $slvt_area_share      %.2f

# A lower utilization means a larger die than the target asks for
if {$utilization < $utilization_target} {
  lappend ::misses [format "miss utilization_pct %.2f below %.1f" $utilization $utilization_target]
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  lappend ::misses [format "miss core_aspect %.3f outside %s to %s" $aspect {*}$aspect_range]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

say ""
say "Area of $check_odb"
say [format "%-34s %17s %17s" "" "now" "at [format %.0f $utilization_target]%"]
say [format "%-34s %7.2f x %7.2f %7.2f x %7.2f" "core, width x height (um)" \
  $core_width $core_height $target_width $target_height]
say [format "%-34s %7.2f x %7.2f %7.2f x %7.2f" "die, width x height (um)" \
  $die_width $die_height [expr {$target_width + $margin_x}] [expr {$target_height + $margin_y}]]
say [format "%-34s %17.1f %17.1f" "core area (um2)" $core_area $target_area]
say [format "%-34s %17.1f %17.1f" "die area (um2)" $die_area \
  [expr {($target_width + $margin_x) * ($target_height + $margin_y)}]]
say [format "%-34s %16.2f%% %16.2f%%" "(cells + taps + macros) / core" $utilization $utilization_target]
say [format "%-34s %16.2f%%" "(cells + taps) / (core - macros)" $free_share]
say [format "%-34s %17d" "standard cells (no taps, no fill)" $cells]
say [format "%-34s %17.1f" "standard-cell area (um2)" [dict get $area cell]]
say [format "%-34s %17.1f" "tap area (um2)" [dict get $area tap]]
say [format "%-34s %17.1f" "macro area (um2), [dict get $count macro] macros" $macros]
say [format "%-34s %16.2f%% of cells, %.2f%% of their area" "SLVT share" $slvt_count_share $slvt_area_share]
say "Utilization must be at least [format %.0f $utilization_target]% and the die area at most [format %.0f $die_area_limit] um2."
say "The SLVT limit applies to the share of cells, and the aspect (core height / width)"
say "to $aspect_range."
say ""
finish_report
