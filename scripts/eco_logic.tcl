# ============================================================================
# eco_logic.tcl
# Release 1.1 logic patched into the routed release 1.0
# ============================================================================

source scripts/load.tcl
source scripts/backend.tcl
source scripts/scan_cells.tcl
package require json

set ::clock_tree_built 1
load_design $::env(ECO_BASE_DB)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Nets of release 1.0 with wires, each of which has its extracted
# parasitics in ECO_BASE_SPEF
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Names and nets
# ----------------------------------------------------------------------------

# The database keeps the brackets of a flat name escaped.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  return $old
}

# The net behind a port's input buffer, or the port's own net
proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set ::nets [dict create]
set ::net_count 0
proc new_net {prefix} {
  set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[incr ::net_count]"]
  touch $net
  return $net
}

# A constant gets a tie cell of its own, placed with the cells it feeds.
set ::ties {}
proc tie_net {value} {
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create [ord::get_db_block] $master "eco_tie_[llength $::ties]"]
  set net [new_net eco_tie_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::ties $inst
  return $net
}

# The database net of a patch reference
proc resolve {reference} {
  if {[dict exists $reference const]} {
    return [tie_net [dict get $reference const]]
  }
  if {[dict exists $reference port]} {
    return [port_signal [dict get $reference port]]
  }
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![dict exists $::nets $name]} {
      dict set ::nets $name [new_net eco_net]
    }
    return [dict get $::nets $name]
  }
  set iterm [[find_inst [dict get $reference instance]] findITerm [dict get $reference pin]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin [dict get $reference pin] on [dict get $reference instance]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net eco_net]
    $iterm connect $net
  }
  touch $net
  return $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each is built as its scan twin under the register name of the new
# netlist, which equivalence matches by name.
set flops {}
foreach register [dict get $patch registers] {
  set name   [dict get $register name]
  set master [scan_master_name [dict get $register master]]
  if {$master eq ""} {
    error "ECO: register $name of [dict get $register master] has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: cannot create register $name"
  }
  [$inst findITerm QN] connect [new_net eco_q]
  lappend flops [list $inst $register]
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

set cells {}
set index 0
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master "eco_[incr index]"]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend cells $inst
}

foreach entry $flops {
  lassign $entry inst register
  dict for {pin reference} [dict get $register pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

# A changed register pin moves to its new cone. A changed output port moves
# the input of its output buffer, or the port itself where it has none.
set released {}
set moved_registers 0
set moved_ports 0
foreach endpoint [dict get $patch endpoints] {
  if {[dict exists $endpoint new] && [dict get $endpoint new]} {
    continue
  }
  set net [resolve [dict get $endpoint source]]
  if {[dict exists $endpoint port]} {
    set bterm [$block findBTerm [dict get $endpoint port]]
    set sink ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    }
    if {$sink eq ""} {
      set old [$bterm getNet]
      touch $old
      $bterm disconnect
      $bterm connect $net
      touch $net
    } else {
      set old [move_pin $sink $net]
    }
    incr moved_ports
  } else {
    set iterm [[find_inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
    set old [move_pin $iterm $net]
    incr moved_registers
  }
  lappend released [$old getName]
}
puts "ECO: $moved_registers register pins and $moved_ports output ports moved to new cones"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# Only the cones that lost a load are swept, from the released nets back
# towards their start points. Registers, macros, clock tree cells and cells
# without signal pins always stay.
set tree {}
foreach port {lclk0 lclk1 lclk2 lclk3 pclk clk_core} {
  foreach inst [tree_cells [[$block findBTerm $port] getNet]] {
    dict set tree [$inst getName] 1
  }
}

proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $released
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $tree [$driver getName]] ||
      [string match "ICG*" [$master getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [loaded $other]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    dict unset ::touched [$other getName]
    odb::dbNet_destroy $other
  }
  foreach other $inputs {
    touch $other
    lappend pending [$other getName]
  }
}
set file [open $reports/eco_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $file [join $entry " "]
}
close $file
puts "ECO: [llength $removed] dead gates removed, listed in $reports/eco_removed.txt"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the pins it connects to. Cells that
# see only other new cells take their place from those in later passes.
set fresh [concat $cells $::ties [lmap entry $flops {lindex $entry 0}]]
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $fresh {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $before [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          set box [$neighbour getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $fresh {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO: no placed neighbour for [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# The next scan element after a net: an SI pin, reached through buffers,
# or "" where the chain leaves for a scan output.
proc next_scan_pin {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The neighbour is the nearest scan register on the same clock source in
# the old netlist, which gives the same domain and the same gating. The new
# register takes its clock leaf and scan enable, and follows it in its
# chain. A neighbour that ends its chain is passed over, so that the scan
# outputs keep their buffers.
set clock_groups [dict get $patch clock_groups]
set candidates [dict create]
dict for {source names} $clock_groups {
  set list {}
  foreach name $names {
    set inst [$block findInst [odb_name $name]]
    if {$inst ne "NULL" && [string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend list $inst
    }
  }
  dict set candidates $source $list
}

set chain_report {}
foreach entry $flops {
  lassign $entry inst register
  set source [dict get $register clock]
  set ranked [lsort -integer -index 0 [lmap other [dict get $candidates $source] {list [distance $inst $other] $other}]]
  set neighbour ""
  foreach pair $ranked {
    set other [lindex $pair 1]
    set next [next_scan_pin [[$other findITerm QN] getNet]]
    if {$next ne ""} {
      set neighbour $other
      break
    }
  }
  if {$neighbour eq ""} {
    error "ECO: no scan neighbour for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  touch [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch [[$neighbour findITerm SE] getNet]
  [$inst findITerm SI] connect [[$neighbour findITerm QN] getNet]
  touch [[$neighbour findITerm QN] getNet]
  move_pin $next [[$inst findITerm QN] getNet]
  lappend chain_report [list [$inst getName] [$neighbour getName] [[$next getInst] getName] \
    [expr {[distance $inst $neighbour] / double($dbu)}]]
}

# Every chain traced again from its scan input, with its length
proc trace_chains {block} {
  set chains {}
  set index 0
  while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set members {}
    set pin [next_scan_pin [$bterm getNet]]
    while {$pin ne ""} {
      set inst [$pin getInst]
      if {[llength $members] > 2 * $::env(SCAN_MAX_LENGTH)} {
        error "ECO: chain $index does not end"
      }
      lappend members [$inst getName]
      set pin [next_scan_pin [[$inst findITerm QN] getNet]]
    }
    lappend chains $members
    incr index
  }
  return $chains
}

set chains [trace_chains $block]
set file [open $reports/eco_chains.txt w]
set total 0
set index 0
foreach members $chains {
  puts $file "chain $index [llength $members]"
  foreach name $members {
    puts $file "  $name"
  }
  if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
    error "ECO: chain $index holds [llength $members] registers, above SCAN_MAX_LENGTH"
  }
  incr total [llength $members]
  incr index
}
close $file
set scan_total [llength [scan_flops $block]]
puts "ECO: [llength $chains] chains trace $total of $scan_total scan registers, order in $reports/eco_chains.txt"
if {$total != $scan_total} {
  error "ECO: [expr {$scan_total - $total}] scan registers lie on no chain"
}

set file [open $reports/eco_registers.txt w]
foreach entry $chain_report {
  puts $file [format "%-48s after %-48s before %-48s %6.1f um" {*}$entry]
}
close $file

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Every cell of release 1.0 is locked, so that only the new ones move and
# the routed wires stay where they are. The new cells join no lane fence:
# the read regions have no room left for the occupancy logic, so cells that
# start inside one are moved out of it, which takes a wider search.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement {200 200}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $fresh {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] is not placed"
  }
}

# ----------------------------------------------------------------------------
# Repair before the route
# ----------------------------------------------------------------------------

# The new cones come as synthesis mapped them: on R15's first route they
# missed setup at SS by 313 ps, and the routed repair that followed needed a
# second detailed route of the whole block (about 45 minutes each). They are
# therefore repaired here, in both corners, so that one route serves the
# patch and its repair. Every net of release 1.0 that the patch leaves as it
# was keeps its extracted parasitics; the nets of new cells, moved pins and
# removed gates are estimated from the placement.
foreach inst $fresh {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
# The extracted parasitics of the nets of release 1.0 that are neither
# touched nor gone, and placement estimates for all other nets, read as one
# file (read_spef replaces every net's parasitics of its corner)
proc read_kept_parasitics {wired} {
  set block [ord::get_db_block]
  set changed_file  $::env(BUILD_DIR)/reports/6_eco_logic_spef_changed.txt
  set estimate_spef $::env(BUILD_DIR)/6_eco_logic_estimate.spef
  set merged_spef   $::env(BUILD_DIR)/6_eco_logic_merged.spef
  set file [open $changed_file w]
  foreach name $wired {
    if {[dict exists $::touched $name] || [$block findNet $name] eq "NULL"} {
      puts $file $name
    }
  }
  close $file
  # The estimate is written one file a corner, named with the corner.
  estimate_parasitics -placement -spef_file $estimate_spef
  foreach scene {ss ff} {
    set estimate [file rootname $estimate_spef]_$scene.spef
    set merged   [file rootname $merged_spef]_$scene.spef
    puts [exec python3 scripts/spef_merge.py $changed_file $::env(ECO_BASE_SPEF) $estimate $merged]
    read_spef -corner $scene $merged
    file delete $estimate $merged
  }
}
# The scan controls' flow-only bound (scan_ports.sdc) built their trees in
# release 1.0; sign-off holds both ports constant, and the repair here keeps
# to the paths that sign-off times. Slew and capacitance of the trees stay
# under repair_design.
set_false_path -from [get_ports {scan_en scan_mode}]
read_kept_parasitics $wired
report_slacks "Patched and placed"

set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Start cells are never removed here, so that the frozen comparison lists
# only the dead gates as removed.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_LOGIC_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_LOGIC_HOLD_MARGIN) -skip_buffer_removal
set_dont_use $::env(HOLD_DELAY_CELLS)
report_slacks "Patched and repaired, its estimate"

set dead [dict create]
foreach entry $removed {
  dict set dead [lindex $entry 0] 1
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![dict exists $dead $name]} {
    error "ECO: the repair removed start cell $name"
  }
}

# Legal placement of the cells that the repair added, resized or moved;
# every other cell is locked.
set locked {}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
    continue
  }
  if {[dict exists $placed_cells $name] && \
      [dict get $placed_cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend repaired $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement -max_displacement {200 200}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $repaired {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh $inst
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "ECO: the repair added, resized or moved [llength $repaired] cells"
read_kept_parasitics $wired
report_slacks "Patched, repaired and legal, its estimate"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Nets of every new cell, every moved pin, every removed gate and every cell
# of the repair
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $rerouted nets routed again"

global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco_logic_congestion.rpt

# The scan-enable nets and the nets of earlier attempts are freed as in the
# routed repair, against pins that lose their access point (DRT-1231).
set scan_enable [dict create]
foreach inst [scan_flops $block] {
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set scan_enable [$net getName] $net
  }
}
foreach net [dict values $scan_enable] {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: wires of [dict size $scan_enable] scan-enable nets removed"

set free_file $reports/6_eco_logic_free_nets.txt
set freed 0
if {[file exists $free_file]} {
  set file [open $free_file]
  foreach name [split [read $file] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name in $free_file"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  close $file
}
puts "ECO: wires of $freed nets from earlier attempts removed"

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc      $reports/6_eco_logic_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose         1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  set nets {}
  foreach pin $pins {
    regexp {Pin (\S+) does not} $pin -> name
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] > 0} {
    set file [open $free_file a]
    puts $file [join [lsort -unique $nets] "\n"]
    close $file
    puts "ECO: [llength $nets] nets added to $free_file for the next attempt"
  }
  error "ECO route: $message [join $pins {; }]"
}

set violations 0
if {[file exists $reports/6_eco_logic_drc.rpt]} {
  set file [open $reports/6_eco_logic_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "Router violations after the ECO logic route: $violations"
if {$violations > 0} {
  write_db $::env(BUILD_DIR)/6_eco_logic_violations.odb
  error "ECO logic route ends with $violations violations, see $reports/6_eco_logic_drc.rpt"
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open signal nets have no wires after the ECO logic route"
}

# ----------------------------------------------------------------------------
# Lists for the frozen comparison
# ----------------------------------------------------------------------------

set file [open $reports/eco_frozen.txt w]
puts $file "# removed: gates of the replaced release 1.0 cones that drive nothing after the patch"
foreach entry [lsort -index 0 $removed] {
  puts $file "removed [lindex $entry 0]"
}
puts $file "# added_flop: release 1.1 registers, scan twins on the clock leaf of their nearest register"
foreach entry $flops {
  puts $file "added_flop [[lindex $entry 0] getName]"
}
puts $file "# cells_added: cone cells, tie cells and registers of the patch"
puts $file "cells_added [llength $fresh]"
puts $file "# nets_rerouted: nets with a changed pin, freed and routed again"
puts $file "nets_rerouted $rerouted"
close $file

check_supplies
report_design_area
write_stage 6_route.odb
