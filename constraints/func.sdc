# ============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Lane clocks take the fastest period of the +200 ppm steering range.
create_clock -name clk_core -period 941.0   [get_ports clk_core]
create_clock -name lclk0    -period 999.8   [get_ports lclk0]
create_clock -name lclk1    -period 999.8   [get_ports lclk1]
create_clock -name lclk2    -period 999.8   [get_ports lclk2]
create_clock -name lclk3    -period 999.8   [get_ports lclk3]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 28.3  [get_clocks clk_core]
set_clock_uncertainty -setup 30.0  [get_clocks {lclk0 lclk1 lclk2 lclk3}]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Sign-off holds scan_en and scan_mode low in this mode. The flow leaves both
# free, so that it also repairs hold on the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A drive-4 buffer stands for the neighbouring block's output stage, clocks included.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# One input of the neighbouring block and a short channel route
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane's word counts from its own lclkN pin, which is forwarded with it,
# and not from the mean clock arrival. Hold at the input registers therefore
# needs about the lane tree's insertion delay on every lane input.
set_input_delay -clock lclk0 -max 450.0 [get_ports {lane0_data* lane0_strobe}]
set_input_delay -clock lclk0 -min   0.0 [get_ports {lane0_data* lane0_strobe}]
set_input_delay -clock lclk1 -max 450.0 [get_ports {lane1_data* lane1_strobe}]
set_input_delay -clock lclk1 -min   0.0 [get_ports {lane1_data* lane1_strobe}]
set_input_delay -clock lclk2 -max 450.0 [get_ports {lane2_data* lane2_strobe}]
set_input_delay -clock lclk2 -min   0.0 [get_ports {lane2_data* lane2_strobe}]
set_input_delay -clock lclk3 -max 450.0 [get_ports {lane3_data* lane3_strobe}]
set_input_delay -clock lclk3 -min   0.0 [get_ports {lane3_data* lane3_strobe}]

# ----------------------------------------------------------------------------
# Core interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 470.0 [get_ports sym_*]
set_input_delay  {*}$core_outside -min   0.0 [get_ports sym_*]
set_output_delay {*}$core_outside -max 400.0 [get_ports out_*]
set_output_delay {*}$core_outside -min   0.0 [get_ports out_*]
set_output_delay {*}$core_outside -max 510.0 [get_ports pll_*]
set_output_delay {*}$core_outside -min   0.0 [get_ports pll_*]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]

set_input_delay  {*}$apb_outside -max 4000.0 $apb_inputs
set_input_delay  {*}$apb_outside -min    0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000.0 $apb_outputs
set_output_delay {*}$apb_outside -min    0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The Gray write pointer and the writer's reset of each lane, and the buffer
# entries that the pointer qualifies, pass from lclkN into clk_core. Their
# data path is bounded without clock latency, and the unrelated clocks get no
# hold check.
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks lclk0] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks lclk0] -to [get_clocks clk_core]
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks lclk1] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks lclk1] -to [get_clocks clk_core]
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks lclk2] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks lclk2] -to [get_clocks clk_core]
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks lclk3] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks lclk3] -to [get_clocks clk_core]

# The configuration image with its toggle, and the snapshot request toggle,
# pass from pclk into clk_core. Bounded without clock latency, no hold check.
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks pclk] -to [get_clocks clk_core]

# The status snapshot with its acknowledge toggle passes from clk_core into
# pclk. Bounded without clock latency, no hold check.
set_max_delay 650.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_pins [get_ports {rst_core_n rst_apb_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}]

# The reset pins are asynchronous. Each one clears reset synchronizers in
# several domains, whose release is resynchronized there, so the pin paths are
# bounded like a crossing and have no hold check.
set_max_delay 650.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold                      -from $reset_pins
