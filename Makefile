# ============================================================================
# Makefile
# Build, test and sign-off of sandbank_tr
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export NUM_CORES     = 8
export BUILD_DIR     = build/flow

include flow/config.mk

RESULTS          = $(BUILD_DIR)/results/asap7/$(DESIGN_NICKNAME)/base
LOGS             = $(BUILD_DIR)/logs
REPORTS          = $(BUILD_DIR)/reports
STAMPS           = $(BUILD_DIR)/stamps
export SYNTH_ODB = $(RESULTS)/1_synth.odb

RTL_FILES        = $(VERILOG_FILES)
SDC_FILES        = $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(BUILD_DIR) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TIMED    = /usr/bin/time -f 'Elapsed time: %E. CPU: user %U sys %S. Peak memory: %M KB.'

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan pdn scan place ci-place reports check-floorplan check-floorplan-db clean-flow FORCE

all: gds reports

synth:     $(SYNTH_ODB)
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/3_scan.odb
place:     $(BUILD_DIR)/4_repair.odb reports
reports:   $(REPORTS)/place.png

# Through global placement, stitching and legalization, without repair
ci-place: check-floorplan

check-floorplan: $(BUILD_DIR)/4_dpl.odb
	$(call run_tcl,check_floorplan,scripts/check_floorplan.tcl,CHECK_DB=4_dpl.odb)

# The same check on the database as it stands, rebuilding nothing
check-floorplan-db:
	$(call run_tcl,check_floorplan_db,scripts/check_floorplan.tcl,CHECK_DB=4_dpl.odb)

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and the values of its
# settings. It is rewritten only when that text changes, so a stage reruns
# on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ $(if $(strip $(1)),sha1sum $(1);) printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

define run_tcl
	@mkdir -p $(LOGS) $(REPORTS)
	$(3) $(TIMED) $(OPENROAD) $(2) 2>&1 | tee $(LOGS)/$(1).log
endef

SYNTH_VARS     = DESIGN_NAME VERILOG_FILES SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS \
                 SYNTH_DONT_USE_CELLS CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_AREA \
                 ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE
TIMING_VARS    = FLOW_SDC_FILES PLACE_DONT_USE_CELLS \
                 MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_VARS = CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT CORE_ASPECT_MIN CORE_ASPECT_MAX CORE_MARGIN \
                 MACRO_ROW_NORTH MACRO_ROW_SOUTH MACRO_HALO MACRO_CHANNEL MACRO_CHANNEL_SHARED \
                 LANE_DENSITY LANE_HOLD_GROWTH TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PDN_VARS       = PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_MACRO_M5_PITCH
SCAN_VARS      = SCAN_CHAINS SCAN_MAX_LENGTH
PLACE_VARS     = PLACE_DENSITY PLACE_PAD
REPAIR_VARS    = SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

COMMON_TCL = scripts/load.tcl $(BUILD_DIR)/platform.tcl

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE),$(SYNTH_VARS))

$(STAMPS)/platform.sum: FORCE
	$(call stamp,,ASAP7_USE_VT)

$(STAMPS)/floorplan.sum: $(SYNTH_ODB) $(BUILD_DIR)/platform.tcl FORCE
	$(call stamp,$(SYNTH_ODB) $(COMMON_TCL) scripts/scan_cells.tcl scripts/floorplan.tcl $(SDC_FILES),$(TIMING_VARS) $(FLOORPLAN_VARS))

$(STAMPS)/pdn.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(COMMON_TCL) scripts/pdn.tcl,$(PDN_VARS))

$(STAMPS)/scan.sum: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb $(COMMON_TCL) scripts/scan_cells.tcl scripts/scan_swap.tcl,)

$(STAMPS)/gpl.sum: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_scan.odb $(COMMON_TCL) scripts/place.tcl $(SDC_FILES),$(TIMING_VARS) $(PLACE_VARS))

$(STAMPS)/stitch.sum: $(BUILD_DIR)/4_gpl.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_gpl.odb $(COMMON_TCL) scripts/scan_cells.tcl scripts/scan_stitch.tcl,$(SCAN_VARS))

$(STAMPS)/dpl.sum: $(BUILD_DIR)/4_stitch.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_stitch.odb $(COMMON_TCL) scripts/place.tcl $(SDC_FILES),$(TIMING_VARS) $(PLACE_VARS))

$(STAMPS)/repair.sum: $(BUILD_DIR)/4_dpl.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_dpl.odb $(COMMON_TCL) scripts/repair.tcl $(SDC_FILES),$(TIMING_VARS) $(REPAIR_VARS))

$(STAMPS)/reports.sum: $(BUILD_DIR)/4_repair.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_repair.odb $(COMMON_TCL) scripts/report.tcl $(SDC_FILES),$(TIMING_VARS))

# ----------------------------------------------------------------------------
# Synthesis (stock flow)
# ----------------------------------------------------------------------------

# The stock flow decides by dates, so it is cleaned first whenever the
# content of its inputs changed.
$(SYNTH_ODB): $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth 2>&1 | tee $(LOGS)/synth.log

# Library and LEF lists as the platform derives them from ASAP7_USE_VT
$(BUILD_DIR)/platform.tcl: $(STAMPS)/platform.sum
	echo "# Generated by the Makefile from the platform's settings" > $@
	$(ORFS) -s $(foreach v,WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TAP_CELL_NAME,print-$(v)) \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set ::env(\1) {\2}/p' >> $@

# ----------------------------------------------------------------------------
# Floorplan, grid and scan
# ----------------------------------------------------------------------------

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_tcl,2_floorplan,scripts/floorplan.tcl)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_tcl,3_pdn,scripts/pdn.tcl)

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/scan.sum
	$(call run_tcl,3_scan,scripts/scan_swap.tcl)

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

$(BUILD_DIR)/4_gpl.odb: $(STAMPS)/gpl.sum
	$(call run_tcl,4_gpl,scripts/place.tcl,PLACE_STEP=global)

$(BUILD_DIR)/4_stitch.odb: $(STAMPS)/stitch.sum
	$(call run_tcl,4_stitch,scripts/scan_stitch.tcl)

$(BUILD_DIR)/4_dpl.odb: $(STAMPS)/dpl.sum
	$(call run_tcl,4_dpl,scripts/place.tcl,PLACE_STEP=detail)

$(BUILD_DIR)/4_repair.odb: $(STAMPS)/repair.sum
	$(call run_tcl,4_repair,scripts/repair.tcl)

$(REPORTS)/place.png: $(STAMPS)/reports.sum
	$(call run_tcl,4_report,scripts/report.tcl,QT_QPA_PLATFORM=offscreen)

# ----------------------------------------------------------------------------
# Tests and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/sandbank_tr.toml
SIGNOFF_OUT    = build/signoff

.PHONY: ci test-model test-gray test-fourstate signoff-function signoff-mutants signoff-early

# The test command of CI. Its parts run side by side within 15 cores: the
# flow on NUM_CORES threads, the mutants on 4 jobs, the other function checks
# on 3 and each small test on one. The small tests end within the first
# minutes, while synthesis runs on one thread. Every part runs to its end
# even when another fails, and its output goes to its own log. The logs and
# a table of results are printed at the end.
CI_LOGS  = build/ci
CI_PARTS = test-model test-gray test-fourstate test-gates test-resets test-resets-fault test-reset-release \
           test-reset-release-fault test-rewrite test-rewrite-fault test-overrun test-overrun-fault \
           test-reseed test-reseed-fault test-stops test-stops-fault \
           signoff-function signoff-mutants ci-flow

.PHONY: ci-flow

ci:
	@rm -rf $(CI_LOGS)
	@echo "CI parts started: $(CI_PARTS)"
	@mkdir -p $(CI_LOGS); \
	for part in $(CI_PARTS); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; \
	    code=$$?; seconds=$$(( $$(date +%s) - start )); \
	    echo "$$code $$seconds" > $(CI_LOGS)/$$part.status; \
	    echo "$$part ended with status $$code after $$(( seconds / 60 )) min" ) & \
	done; \
	wait
	@for part in $(CI_PARTS); do \
	  printf '\n==== %s\n' $$part; \
	  cat $(CI_LOGS)/$$part.log; \
	done
	@failed=""; \
	printf '\n==== CI results\n'; \
	for part in $(CI_PARTS); do \
	  code=none; seconds=0; \
	  read code seconds < $(CI_LOGS)/$$part.status; \
	  if [ "$$code" = 0 ]; then result=pass; else result=FAIL; failed="$$failed $$part"; fi; \
	  printf '%-18s %-5s %3d min %02d s   %s\n' $$part $$result $$(( seconds / 60 )) $$(( seconds % 60 )) \
	    $(CI_LOGS)/$$part.log; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py tests/spef/test_spef_merge.py tests/power/test_power_breakdown.py

test-gray:
	tests/gray/run.sh

test-fourstate:
	tb/run_icarus.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/function -j 3

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 4

# Stages through detailed placement one after another, then the floorplan and
# scan check beside the early sign-off run, both on the placed database
ci-flow:
	$(MAKE) --no-print-directory $(BUILD_DIR)/4_dpl.odb
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target ci-place signoff-early

signoff-early: $(BUILD_DIR)/4_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_dpl.odb --out $(SIGNOFF_OUT)/early -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

-include flow/backend.mk

# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------

# Figures that the sign-off command does not measure, one corner and mode a
# session. Each report ends in PASS or FAIL, and each miss is a line
# 'miss KEY VALUE above LIMIT' or 'miss KEY VALUE below LIMIT'.
CHECK_ODB     ?= $(BUILD_DIR)/final.odb
CHECK_SPEF    ?= $(BUILD_DIR)/final.spef
CHECK_THREADS ?= 4
CHECK_RUN      = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORTS=$(REPORTS) \
                 openroad -exit -no_init -threads $(CHECK_THREADS)

.PHONY: check-routed check-clock-trees-ss check-clock-trees-ff check-clock-trees-shift-ss \
        check-clock-trees-shift-ff check-gray-buses-ss check-gray-buses-ff check-area \
        test-routed-checks test-scan test-scan-fault

check-routed: check-clock-trees-ss check-clock-trees-ff check-clock-trees-shift-ss \
              check-clock-trees-shift-ff check-gray-buses-ss check-gray-buses-ff check-area

check-clock-trees-ss check-clock-trees-ff: check-clock-trees-%: $(CHECK_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	CHECK_CORNER=$* $(CHECK_RUN) scripts/check_clock_trees.tcl 2>&1 | tee $(LOGS)/check_clock_trees_$*.log

check-clock-trees-shift-ss check-clock-trees-shift-ff: check-clock-trees-shift-%: $(CHECK_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	CHECK_MODE=shift CHECK_CORNER=$* $(CHECK_RUN) scripts/check_clock_trees.tcl 2>&1 | tee $(LOGS)/check_clock_trees_shift_$*.log

check-gray-buses-ss check-gray-buses-ff: check-gray-buses-%: $(CHECK_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	CHECK_CORNER=$* $(CHECK_RUN) scripts/check_gray_buses.tcl 2>&1 | tee $(LOGS)/check_gray_buses_$*.log

check-area: $(CHECK_ODB)
	@mkdir -p $(LOGS) $(REPORTS)
	$(CHECK_RUN) scripts/check_area.tcl 2>&1 | tee $(LOGS)/check_area.log

# Each check on a copy of the block with a planted fault, which it must fail
test-routed-checks: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_THREADS=$(CHECK_THREADS) tests/signoff_scripts/run.sh --fault

# Scan shift flush of every chain in the final netlist
test-scan: $(BUILD_DIR)/final.odb
	tests/scan/run.sh $(BUILD_DIR)/final.v

test-scan-fault: $(BUILD_DIR)/final.odb
	tests/scan/run.sh --fault $(BUILD_DIR)/final.v

# Lane runs with the crossing delays in, on the RTL and on the final
# netlist, and their fault cases
.PHONY: test-lanes test-lanes-fault test-lanes-netlist test-lanes-netlist-fault
test-lanes:
	tests/lanes/run.sh

test-lanes-fault:
	tests/lanes/run.sh --fault

test-lanes-netlist: $(BUILD_DIR)/final.odb
	tests/lanes/run.sh --netlist $(BUILD_DIR)/final.v

test-lanes-netlist-fault: $(BUILD_DIR)/final.odb
	tests/lanes/run.sh --netlist $(BUILD_DIR)/final.v --fault

# Paired lane runs with every entry bit at 0 ps in one copy and at the
# 650 ps bound in the other, and their fault cases
.PHONY: test-rewrite test-rewrite-fault
test-rewrite:
	tests/rewrite/run.sh

test-rewrite-fault:
	tests/rewrite/run.sh --fault

# Overruns of one lane read side at every head position, and the planted
# copies of it that they must catch
.PHONY: test-overrun test-overrun-fault
test-overrun:
	tests/overrun/run.sh

test-overrun-fault:
	tests/overrun/run.sh --fault

# Lane clock stops outside a reset with the source held or running, and the
# planted faults that their checks must catch
.PHONY: test-stops test-stops-fault
test-stops:
	tests/stops/run.sh

test-stops-fault:
	tests/stops/run.sh --fault

# Reseeds in TRACK with the loop on either rail and the seed on both sides
# of the lock bound, and the planted copies of the bound that they must catch
.PHONY: test-reseed test-reseed-fault
test-reseed:
	tests/reseed/run.sh

test-reseed-fault:
	tests/reseed/run.sh --fault

# Reset pulses on the aligned lane stream at depths 8 and 10, and the
# planted faults that its checks must catch
.PHONY: test-resets test-resets-fault
test-resets:
	tests/resets/run.sh

test-resets-fault:
	tests/resets/run.sh --fault

# Assertion and release of every reset synchronizer against its own clock,
# and the planted scan bypasses that it must catch
.PHONY: test-reset-release test-reset-release-fault
test-reset-release:
	tests/reset_release/run.sh

test-reset-release-fault:
	tests/reset_release/run.sh --fault

# Closed-loop runs of the timing loop, and the run on the old stage limit
.PHONY: test-loop test-loop-fault
LOOP_CPUS ?= 0-14

test-loop:
	tests/loop/run.sh --cores $(LOOP_CPUS) --jobs 4

test-loop-fault:
	tests/loop/run.sh --cores $(LOOP_CPUS) --jobs 1 --fault

# Underflow of each lane, injected as a fault, and the two faults that the
# run's checks must catch
.PHONY: test-underflow test-underflow-fault
test-underflow:
	tb/run_underflow.sh

test-underflow-fault:
	tb/run_underflow.sh --fault

# Clock gates of the RTL, open cycles against need in the workload run, and
# one lane entry gate, one SRAM gate and one clk_core bank gate held open,
# which it must catch
.PHONY: test-gates test-gates-fault
test-gates:
	tests/gates/run.sh

test-gates-fault:
	tests/gates/run.sh --fault

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The machine is split in two halves. While the flow builds the block to GDS
# on FLOW_CPUS, the checks that need no layout run on CHECK_CPUS. Then the
# sign-off run takes FLOW_CPUS and the layout checks CHECK_CPUS. Each part
# runs even when another fails, and the target fails at the end if any did.
# The sign-off run exits 0 on SIGNOFF OPEN, where every miss is listed in
# tb/pending. The logs go to build/signoff and are printed at the end, with
# the time of each phase. SIGNOFF_FLAGS adds flags to the sign-off run:
# '--record' writes runs/signoff.csv after a change that moves the figures.
FLOW_CPUS  = 0-7
SIGNOFF_FLAGS ?=
CHECK_CPUS = 8-14

RTL_CHECKS    = test-fourstate test-lanes test-lanes-fault test-resets test-resets-fault test-reset-release \
                test-reset-release-fault test-rewrite test-rewrite-fault test-overrun test-overrun-fault \
                test-reseed test-reseed-fault test-stops test-stops-fault test-loop test-loop-fault test-underflow test-underflow-fault \
                test-gates test-gates-fault
LAYOUT_CHECKS = test-scan check-routed test-routed-checks test-scan-fault test-lanes-netlist \
                test-lanes-netlist-fault check-views units
OWN_CHECKS    = $(RTL_CHECKS) $(LAYOUT_CHECKS)

# The layout checks in four groups that share no build folder, run side by
# side by make signoff; the checks of a group run one after the other. Each
# group takes the final database and GDS as built (-o, which make does not
# pass to a sub-make), so that no two groups judge the stamps of the flow at
# once.
LAYOUT_GROUPS = layout-scan layout-lanes layout-routed layout-views
LAYOUT_KEEP   = -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/final.gds
.PHONY: $(LAYOUT_GROUPS)
layout-scan:
	$(MAKE) --no-print-directory -k -j 1 $(LAYOUT_KEEP) test-scan test-scan-fault
layout-lanes:
	$(MAKE) --no-print-directory -k -j 1 $(LAYOUT_KEEP) test-lanes-netlist test-lanes-netlist-fault
layout-routed:
	$(MAKE) --no-print-directory -k -j 1 $(LAYOUT_KEEP) check-routed test-routed-checks units
layout-views:
	$(MAKE) --no-print-directory -k -j 1 $(LAYOUT_KEEP) check-views

SIGNOFF_LOGS  = $(SIGNOFF_OUT)/rtl_checks.log $(SIGNOFF_OUT)/full.log $(SIGNOFF_OUT)/layout_checks.log

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; start=$$(date +%s); \
	CPUS=$(CHECK_CPUS) taskset -c $(CHECK_CPUS) $(MAKE) -k --no-print-directory LOOP_CPUS=$(CHECK_CPUS) \
	  $(RTL_CHECKS) > $(SIGNOFF_OUT)/rtl_checks.log 2>&1 & rtl_pid=$$!; \
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory gds || status=1; \
	gds_seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then \
	  wait $$rtl_pid || status=1; \
	  taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full -j 4 \
	    > $(SIGNOFF_OUT)/full.log 2>&1 & signoff_pid=$$!; \
	  CPUS=$(CHECK_CPUS) taskset -c $(CHECK_CPUS) $(MAKE) -k -j 4 -O --no-print-directory $(LAYOUT_GROUPS) \
	    > $(SIGNOFF_OUT)/layout_checks.log 2>&1 || status=1; \
	  wait $$signoff_pid || status=1; \
	else \
	  wait $$rtl_pid; \
	  echo "make signoff: the flow failed, so nothing after it was run"; \
	fi; \
	for log in $(SIGNOFF_LOGS); do \
	  [ -f $$log ] && { printf '\n==== %s\n' $$log; cat $$log; }; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '\nmake signoff: GDS in %d min, whole target in %d min\n' $$(( gds_seconds / 60 )) $$(( seconds / 60 )); \
	[ $$status = 0 ] && echo "make signoff: sign-off run and own checks pass" \
	  || echo "make signoff: FAIL in the sign-off run or an own check"; \
	exit $$status
