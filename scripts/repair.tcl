# ============================================================================
# repair.tcl
# Electrical and timing repair after placement, SS and FF
# ============================================================================

source scripts/load.tcl

load_design $::env(BUILD_DIR)/4_dpl.odb
set block [ord::get_db_block]

# New cells whose loads all lie in one lane fence join that fence, or the
# legalizer would move them outside it. Their driver may lie outside, as
# for the scan enable tree.
proc join_fences {block} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set groups {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set group [[$load getInst] getGroup]
        if {$group eq "NULL"} {
          incr outside
        } else {
          dict set groups [$group getName] $group
        }
      }
    }
    if {$outside == 0 && [dict size $groups] == 1} {
      [lindex [dict values $groups] 0] addInst $inst
      incr joined
    }
  }
  puts "Cells that joined a lane fence: $joined"
}

proc report_slacks {title} {
  puts "\n$title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

estimate_parasitics -placement
report_slacks "Before repair"

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
join_fences $block
legalize
estimate_parasitics -placement
report_slacks "After repair_design"

# ----------------------------------------------------------------------------
# Setup at SS, then hold at FF
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_slacks "After setup repair"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_slacks "After hold repair"

# ----------------------------------------------------------------------------
# Legal placement and checks
# ----------------------------------------------------------------------------

# Legalization moves some cells far enough to break a slew limit again, so
# the electrical repair runs once more on legal positions.
join_fences $block
legalize
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
join_fences $block
legalize
global_connect
check_supplies

estimate_parasitics -placement
check_timing_setup
report_slacks "Placed and repaired"
report_design_area

write_stage 4_repair.odb
