# ============================================================================
# enlarge_die.tcl
# Routed database with its die and core enlarged
# ============================================================================

source scripts/check_session.tcl

set fault_dir $::env(FAULT_DIR)
require_file $check_odb
read_db $check_odb
set block [ord::get_db_block]

# Die and core grow by 10% in width and height about the origin, with the
# margins between them kept. The cells stay where they are.
set scale 1.10
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [expr {round([$core dx] * $scale)}]
set height [expr {round([$core dy] * $scale)}]
set new_core [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]
set new_die  [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$new_core xMax] + [$die xMax] - [$core xMax]}] \
  [expr {[$new_core yMax] + [$die yMax] - [$core yMax]}]]
$block setDieArea  $new_die
$block setCoreArea $new_core

set units [$block getDbUnitsPerMicron]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$new_die dx]) / $units}] [expr {double([$new_die dy]) / $units}] \
  [expr {double([$new_core dx]) / $units}] [expr {double([$new_core dy]) / $units}]]
write_db $fault_dir/enlarged_die.odb
