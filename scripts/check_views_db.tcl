# ============================================================================
# check_views_db.tcl
# Die and pin shapes of the final database
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { format %.4f [expr {double($value) / $::dbu}] }

set out [open $::env(CHECK_DUMP) w]
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

set count 0
foreach bterm [$block getBTerms] {
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set use       [$bterm getSigType]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "port %s %s %s %s %s %s %s %s" $name $direction $use \
        [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
      incr boxes
    }
  }
  if {$boxes == 0} {
    puts $out "port $name $direction $use - 0 0 0 0"
  }
  incr count
}
puts $out "end $count"
close $out
