# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location within each clock domain
# ============================================================================

source scripts/load.tcl
source scripts/scan_cells.tcl

read_libraries
read_db $::env(BUILD_DIR)/4_gpl.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [scan_flops $block] {
  set root [driving_port [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

set plan {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain count
  dict set plan $domain $count
}
foreach domain [dict keys $domains] {
  if {![dict exists $plan $domain]} {
    error "scan flops in domain $domain, which has no chains"
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The net behind a port's input buffer, or the port's own net
proc port_signal {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The pin or port that a scan output is driven into: the input of its
# output buffer, or the port itself
proc scan_out_sink {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  return $bterm
}

# A pin moves to a new net. A tie cell left without loads is removed.
proc move_to_net {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A domain is cut into vertical slices of equal count, one chain each. A
# chain climbs the west half of its slice and comes down the east half,
# snaking across 4 um strips, so that both ends lie near the south edge
# where the scan ports are.
proc center {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

proc snake {insts direction} {
  set strip [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    set row [expr {[center $inst y] / $strip}]
    set x [center $inst x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 -[expr {$direction eq "up" ? "increasing" : "decreasing"}] $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

set scan_enable [port_signal $block scan_en]
set chain 0
set report {}
dict for {domain count} $plan {
  if {![dict exists $domains $domain]} {
    error "no scan flops in domain $domain"
  }
  set flops [dict get $domains $domain]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "domain $domain needs chains of $length flops with $count chains"
  }
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [center $inst x] $inst}]] {lindex $entry 1}]

  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $by_x [expr {$slice * $length}] [expr {($slice + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] up] \
                      [snake [lrange $members $half end] down]]

    set previous [port_signal $block "scan_in\[$chain\]"]
    foreach inst $order {
      move_to_net [$inst findITerm SI] $previous
      move_to_net [$inst findITerm SE] $scan_enable
      set previous [[$inst findITerm QN] getNet]
    }
    move_to_net [scan_out_sink $block "scan_out\[$chain\]"] $previous

    lappend report [format "chain %2d  %-9s %5d flops  %s ... %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

set expected [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chain != $expected} {
  error "$chain chains stitched, $expected scan inputs"
}
puts [join $report "\n"]

# The scan inputs drove nothing until now, so they get their port buffers
# here. A pin may lie in front of a macro, so the buffer starts at the
# chain's first flop, where there is room. They are built in odb:
# insert_buffer crashes on this flat database (makeNewInstName).
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < $chain} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$index]
  set buffered [odb::dbNet_create $block scan_input_$index]
  foreach load $loads {
    move_to_net $load $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}
global_connect

write_stage 4_stitch.odb
