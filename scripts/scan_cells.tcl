# ============================================================================
# scan_cells.tcl
# Scan flop selection and clock domain tracing
# ============================================================================

# The scan twin of a plain flop, or "" for a cell without one
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return "SDFH${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# The first stage of a sync_2ff stays a plain flop and out of the chains,
# so that no chain ends on it. Reset synchronizer flops have an asynchronous
# reset, which no scan flop has, so they never qualify. The flat database
# keeps no modules: the sync_2ff instances are found in the hierarchical
# netlist from synthesis.
proc flat_name {verilog_name} {
  string map {[ \\[ ] \\]} [string trimleft $verilog_name "\\"]
}

proc synchronizer_first_stages {} {
  set file [open [file join [file dirname $::env(SYNTH_ODB)] 1_2_yosys.v]]
  set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
  set children {}
  set first_stages {}
  set base_names {}
  set base ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\(\* hdlname = "([^"]+)" \*\)} $line -> base]} {
      continue
    }
    if {[regexp "^module $identifier" $line -> module]} {
      dict set base_names $module [expr {$base ne "" ? $base : $module}]
      set base ""
      continue
    }
    if {[regexp "^\\s+$identifier\\s+$identifier\\s*\\(\$" $line -> type instance]} {
      dict lappend children $module [list $type $instance]
      set base ""
      if {[string match "DFF*" $type] && [regexp {^\\?meta[\[$]} $instance]} {
        dict lappend first_stages $module $instance
      }
    }
  }
  close $file

  set found {}
  set pending [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {[lookup $base_names $module ""] eq "sync_2ff"} {
      foreach flop [lookup $first_stages $module {}] {
        dict set found "$path/[flat_name $flop]" 1
      }
    }
    foreach child [lookup $children $module {}] {
      lassign $child type instance
      if {[dict exists $base_names $type]} {
        set prefix [expr {$path eq "" ? "" : "$path/"}]
        lappend pending [list $type "$prefix[flat_name $instance]"]
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no sync_2ff first stages found in the netlist"
  }
  return $found
}

proc excluded_from_scan {inst} {
  if {![info exists ::first_stages]} {
    set ::first_stages [synchronizer_first_stages]
  }
  dict exists $::first_stages [$inst getName]
}

proc scan_candidates {block} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[scan_master_name [[$inst getMaster] getName]] ne "" && ![excluded_from_scan $inst]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The input port that drives a pin, traced back through buffers,
# inverters and clock gates; "" where the path meets other logic.
proc driving_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
