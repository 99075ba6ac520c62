# ============================================================================
# pdn.tcl
# Power grid: rails, core straps and macro straps
# ============================================================================

source scripts/load.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 rails under the rows, M5 and M6 straps over the whole core, and
# M7 straps that carry the supply in. The M6-M7 vias get an explicit cut
# pitch: the default array sets them 34 nm apart, below the 45 nm that the
# rule deck asks.
set m7_pitch $::env(PDN_M7_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] \
  -pitch $m7_pitch -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs take their supply on M4 rails across their full width. M5
# straps at a finer pitch cross each macro and join the rails to the M6
# straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies floorplan
write_stage 3_pdn.odb
