# ============================================================================
# config.mk
# Flow settings for sandbank_tr on ASAP7
# ============================================================================

# Read by the project's Makefile and, as DESIGN_CONFIG, by the stock flow
# for synthesis. Comments stay on their own lines, because make keeps the
# blanks ahead of a trailing comment in the value.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = sandbank_tr
export DESIGN_NICKNAME  = sandbank_tr
export PLATFORM         = asap7
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the Makefile passes this list
# on the command line. DFFHQx4 has no scan twin.
export SYNTH_DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Timing, every stage after synthesis
# ----------------------------------------------------------------------------

# WAIVE_UNCONSTRAINED, given on the command line only, lists patterns of
# unconstrained endpoints that a run lets pass. CI leaves it empty.
export FLOW_SDC_FILES          = $(PROJECT_DIR)/constraints/func.sdc \
                                 $(PROJECT_DIR)/constraints/scan_ports.sdc
export PLACE_DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline of release 2.0 comes from its first synthesis (run R19): the
# gated elastic entries lose their hold multiplexers, and the cells with scan
# flops fell from 9,037 to 8,360 um2. With the growth of R13 from scan netlist
# to routing (1.053) they route at about 8,800 um2, and with 112 um2 of taps
# and 6,113 um2 of macros a core of 26,566 um2 gives 56.6%. The lane column
# sets the width: lanes 0 and 3 need 17.7 um beside the macro rows at the
# fence density, so the core is 157.68 x 168.48 um (aspect 1.068).
export CORE_UTILIZATION        = 56
export DIE_WIDTH               = 162.00
export DIE_HEIGHT              = 172.80
export CORE_ASPECT_MIN         = 1.00
export CORE_ASPECT_MAX         = 1.25
export CORE_MARGIN             = 2.16

# Macro rows, west to east, each macro with the side that carries its pins.
# The two banks of an FFT engine face each other, with the engine between.
export MACRO_ROW_NORTH         = u_cap_x:east u_fft_x0:east u_fft_x1:west
export MACRO_ROW_SOUTH         = u_cap_y:east u_fft_y0:east u_fft_y1:west u_tone:west
export MACRO_HALO              = 2.16
export MACRO_CHANNEL           = 10.8
export MACRO_CHANNEL_SHARED    = 16.2

# Lane fences and read regions on the west edge, sized from their cells at
# this density, with the hold buffers that R06 added inside the fences
# (574 um2 after scan, 639 um2 routed).
export LANE_DENSITY            = 0.62
export LANE_HOLD_GROWTH        = 0.11
export TAP_DISTANCE            = 25
export PIN_LAYER_HORIZONTAL    = M4
export PIN_LAYER_VERTICAL      = M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_M5_PITCH            = 5.4
export PDN_M6_PITCH            = 5.4
export PDN_M7_PITCH            = 10.8
export PDN_MACRO_M5_PITCH      = 2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains for each clock domain, in the order of scan_in.
export SCAN_CHAINS             = lclk0:2 lclk1:2 lclk2:2 lclk3:2 pclk:1 clk_core:11
export SCAN_MAX_LENGTH         = 1000

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.65
export PLACE_PAD               = 1
export SLEW_MARGIN             = 10
export CAP_MARGIN              = 10
# Setup margin in ps at every repair before routing. Extraction of the
# detailed routes took 3.1 ps from the global-route estimate in R06, on the
# worst path, so each repair keeps three times that.
export SETUP_SLACK_MARGIN      = 10
# Hold margin in ps at the fast corner, ahead of the clock tree.
export HOLD_SLACK_MARGIN       = 15
