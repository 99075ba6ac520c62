# ============================================================================
# eco_moved.tcl
# Start cells that the ECO's routed repair moved
# ============================================================================

# The routed repair of 1.0 legalizes each cell that it resizes, so a resized
# start cell can leave its place. Such cells join the frozen exceptions.

set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START_ODB)
set places [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set final [odb::dbDatabase_create]
odb::read_db $final $::env(ECO_FINAL_ODB)
set moved {}
foreach inst [[[$final getChip] getBlock] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && \
      [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name [[$inst getMaster] getName]"
  }
}

set file [open $::env(ECO_MOVED) w]
foreach line $moved {
  puts $file $line
}
close $file
puts "Start cells moved by the repair: [llength $moved], listed in $::env(ECO_MOVED)"
