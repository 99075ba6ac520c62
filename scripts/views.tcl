# ============================================================================
# views.tcl
# Hand-off timing model, abstract and constraints
# ============================================================================

# One corner and one mode a session: with two corners loaded, a timing
# model takes the slow corner's clock-to-output at the fast one too.
source $::env(BUILD_DIR)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEW_DIR)
file mkdir $views

define_corners $corner
set libraries [expr {$corner eq "ss" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The model would count the clock ports' driving cell into every arc, and
# set_drive does not take it off again, so the mode's constraints are read
# from a copy whose driving cell leaves the clock ports out.
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count == 0} {
  error "constraints/$mode.sdc sets no driving cell on \[all_inputs\]"
}
set copy [open $views/${mode}_${corner}_model.sdc w]
puts $copy $text
close $copy

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $views/${mode}_${corner}_model.sdc
read_sdc constraints/scan_ports.sdc
read_spef $::env(BUILD_DIR)/final.spef
file delete $views/${mode}_${corner}_model.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name sandbank_tr_${mode}_${corner} $views/sandbank_tr_${mode}_${corner}.lib
write_sdc -no_timestamp $views/sandbank_tr_${mode}.sdc
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sandbank_tr.lef
}
