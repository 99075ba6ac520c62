# ============================================================================
# eco.mk
# Release 1.1 functional ECO on the routed 1.0 database
# ============================================================================

# Included by the Makefile after backend.mk. The stages of 1.0 run on the
# ECO through a second make with BUILD_DIR set to build/eco/flow. The rules
# below are left out of that make, so that it never sees two recipes for
# 6_route.odb.

ECO_DIR    = build/eco
ECO_SRC    = $(ECO_DIR)/src
ECO_FLOW   = $(ECO_DIR)/flow
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_VIEWS  = $(ECO_DIR)/views
ECO_PATCH  = eco/lane_skew.patch

ifneq ($(BUILD_DIR),$(ECO_FLOW))

ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

ECO_COPY   = rtl tb tests model doc constraints scripts flow/config.mk design.json
ECO_INPUTS = $(shell find $(ECO_COPY) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

$(ECO_STAMPS)/src.sum: FORCE
	$(call stamp,$(ECO_INPUTS) $(ECO_PATCH),ECO_COPY)

# The copy is made whole each time, so that no file of an older patch and no
# test output of an older copy stays behind.
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPY) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Sign-off reads the paths of a design.json from the project's root
$(ECO_STAMPS)/design.sum: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_SRC)/design.json eco/design_paths.py,)

$(ECO_DIR)/design.json: $(ECO_STAMPS)/design.sum
	python3 eco/design_paths.py $(ECO_SRC) $@

.PHONY: eco-src
eco-src: $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis and platform lists
# ----------------------------------------------------------------------------

# The settings of 1.0 on the patched RTL. The second make decides by its own
# stamp whether to run.
ECO_RESULTS = $(ECO_FLOW)/results/asap7/$(DESIGN_NICKNAME)/base
ECO_SYNTH   = $(ECO_RESULTS)/1_2_yosys.v

.PHONY: eco-synth eco-platform
eco-synth: $(ECO_DIR)/design.json
	$(ECO_MAKE) VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.v))" synth

eco-platform:
	$(ECO_MAKE) $(ECO_FLOW)/platform.tcl

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

# Cones of the changed endpoints, from the netlists of 1.0 and 1.1, copied
# into the final database of 1.0, placed, repaired and routed. The repair
# reads the extracted parasitics of 1.0 (ECO_START_SPEF) for every net that
# the patch leaves as it was and placement estimates for the others; its
# setup margin is twice that of the routed repair, since the new nets are
# estimated. When the router stops on pins without an access point
# (DRT-1231), the stage runs again with their nets freed, as the routed
# repair of 1.0 does.
export ECO_LOGIC_SETUP_MARGIN = 10
export ECO_LOGIC_HOLD_MARGIN  = 5

ECO_START_ODB     = build/flow/final.odb
ECO_START_SPEF    = build/flow/final.spef
ECO_START_NETLIST = build/flow/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v
ECO_CONES         = $(ECO_FLOW)/eco_patch.json
ECO_REMOVED       = $(ECO_FLOW)/reports/eco_removed.txt
ECO_ADDED_FLOPS   = $(ECO_FLOW)/reports/eco_registers.txt
ECO_MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
ECO_LOGIC_TCL     = scripts/eco_logic.tcl scripts/scan_cells.tcl scripts/spef_merge.py $(BACKEND_TCL)

$(ECO_STAMPS)/logic.sum: eco-synth eco-platform $(ECO_START_ODB) FORCE
	$(call stamp,$(ECO_START_ODB) $(ECO_START_SPEF) $(ECO_START_NETLIST) build/flow/final.v $(ECO_SYNTH) \
	  scripts/eco_cones.py $(ECO_LOGIC_TCL) $(ECO_FLOW)/platform.tcl,$(TIMING_VARS) PLACE_PAD \
	  ROUTE_END_ITERATION SCAN_MAX_LENGTH ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_LOGIC_SETUP_MARGIN \
	  ECO_LOGIC_HOLD_MARGIN HOLD_DELAY_CELLS)

$(ECO_FLOW)/6_route.odb: $(ECO_STAMPS)/logic.sum
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	source <(sed -n 's/^set ::env(WC_NLDM_LIB_FILES) {\(.*\)}/WC="\1"/p' $(ECO_FLOW)/platform.tcl) && \
	$(TIMED) python3 scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $(ECO_SYNTH) \
	  --layout build/flow/final.v --liberty $$WC $(ECO_MACRO_LIBS) --out $(ECO_CONES) \
	  2>&1 | tee $(ECO_FLOW)/logs/eco_cones.log
	rm -f $(ECO_REMOVED) $(ECO_ADDED_FLOPS) $(ECO_FLOW)/reports/6_eco_logic_free_nets.txt
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  BUILD_DIR=$(ECO_FLOW) ECO_BASE_DB=$(ECO_START_ODB) ECO_BASE_SPEF=$(ECO_START_SPEF) ECO_PATCH=$(ECO_CONES) \
	    $(TIMED) $(OPENROAD) scripts/eco_logic.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_eco_logic_$$attempt.log && break; \
	  grep -q 'DRT-1231' $(ECO_FLOW)/logs/6_eco_logic_$$attempt.log || exit 1; \
	  [ $$attempt -lt $(ECO_ATTEMPTS) ] || exit 1; \
	  echo "ECO logic attempt $$attempt stopped on DRT-1231, run again"; \
	done
	@for list in $(ECO_REMOVED) $(ECO_ADDED_FLOPS); do \
	  [ -s $$list ] || { echo "the logic patch wrote no $$list"; exit 1; }; \
	done

.PHONY: eco-logic
eco-logic: $(ECO_FLOW)/6_route.odb

# ----------------------------------------------------------------------------
# Repair, finish and GDS
# ----------------------------------------------------------------------------

# The rules of 1.0 from the routed ECO on. 6_route.odb is given as old, so
# the second make never looks behind it for the stages of 1.0.
ECO_FROM_ROUTE = -o $(ECO_FLOW)/6_route.odb

# The routed patch is extracted and judged in the flow's own timing
# (scripts/eco_route_check.tcl). Where it meets setup and hold in both
# corners with no slew or capacitance violation, it goes to the finish stage
# as 6_eco.odb; otherwise the routed repair of 1.0 (eco.tcl, a second
# detailed route) makes 6_eco.odb from it. The decision and its reasons are
# in build/eco/flow/reports/6_eco_route_check.txt.
ECO_DECISION = $(ECO_FLOW)/reports/6_eco_route_check.txt

$(ECO_STAMPS)/route_check.sum: $(ECO_FLOW)/6_route.odb FORCE
	$(call stamp,$(ECO_FLOW)/6_route.odb scripts/eco_route_check.tcl scripts/extract.tcl $(BACKEND_TCL),$(TIMING_VARS))

$(ECO_FLOW)/6_eco.odb: $(ECO_STAMPS)/route_check.sum
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	BUILD_DIR=$(ECO_FLOW) EXTRACT_DB=6_route.odb EXTRACT_SPEF=6_route.spef \
	  $(TIMED) $(OPENROAD) scripts/extract.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_route_extract.log
	rm -f $(ECO_DECISION)
	BUILD_DIR=$(ECO_FLOW) ECO_ROUTE_DECISION=$(ECO_DECISION) \
	  $(TIMED) $(OPENROAD) scripts/eco_route_check.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_eco_route_check.log
	@decision=$$(head -1 $(ECO_DECISION)); \
	case $$decision in \
	  finish) echo "ECO: routed patch meets timing, routed repair left out"; \
	          cp $(ECO_FLOW)/6_route.odb $@ ;; \
	  repair) echo "ECO: routed repair of 1.0 on the routed patch"; \
	          $(ECO_MAKE) $(ECO_FROM_ROUTE) $@ ;; \
	  *)      echo "ECO: no decision in $(ECO_DECISION)"; exit 1 ;; \
	esac

.PHONY: eco-gds
eco-gds: $(ECO_FLOW)/6_eco.odb eco-platform
	$(ECO_MAKE) -o $(ECO_FLOW)/6_eco.odb $(ECO_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------

# The committed list that the ECO's sign-off includes, against the one made
# from the lists of the logic patch
ECO_EXCEPT       = signoff/sandbank_tr_eco.except.toml
ECO_EXCEPT_BUILT = $(ECO_DIR)/sandbank_tr_eco.except.toml

.PHONY: eco-except eco-except-check eco-except-update
ECO_MOVED        = $(ECO_FLOW)/reports/eco_moved.txt

eco-except: $(ECO_FLOW)/final.odb
	ECO_START_ODB=$(ECO_START_ODB) ECO_FINAL_ODB=$(ECO_FLOW)/final.odb ECO_MOVED=$(ECO_MOVED) \
	  $(OPENROAD) scripts/eco_moved.tcl
	eco/frozen_except.sh $(ECO_REMOVED) $(ECO_MOVED) $(ECO_ADDED_FLOPS) > $(ECO_EXCEPT_BUILT)

eco-except-check: eco-except
	@diff -u $(ECO_EXCEPT) $(ECO_EXCEPT_BUILT) \
	  && echo "frozen exceptions: PASS, $(ECO_EXCEPT) equals the lists of the logic patch" \
	  || { echo "frozen exceptions: FAIL, $(ECO_EXCEPT) differs from $(ECO_EXCEPT_BUILT)"; exit 1; }

eco-except-update: eco-except
	cp $(ECO_EXCEPT_BUILT) $(ECO_EXCEPT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One corner and mode a session, by the views target of 1.0
.PHONY: eco-views
eco-views: $(ECO_FLOW)/final.gds
	$(ECO_MAKE) VIEW_DIR=$(ECO_VIEWS) -o $(ECO_FLOW)/final.gds views

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed ECO as 1.0's picture shows it, and the added cells marked, in
# build/eco/flow/reports; copied to runs/ by hand for a run record
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.gds
	$(ECO_MAKE) -o $(ECO_FLOW)/final.gds picture
	BUILD_DIR=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/eco_picture.tcl \
	  2>&1 | tee $(ECO_FLOW)/logs/eco_picture.log

# ----------------------------------------------------------------------------
# Own checks on the ECO
# ----------------------------------------------------------------------------

# The checks of 1.0 on the patched copy and the ECO database. Each needs the
# files that it reads and builds nothing: the netlist, database and
# parasitics of build/eco/flow have no rule here, and the second make takes
# final.odb as old. Scripts of the copy write under build/eco/src/build.
ECO_RTL_CHECKS    = eco-test-fourstate eco-test-lanes eco-test-lanes-fault eco-test-loop \
                    eco-test-loop-fault eco-test-underflow eco-test-underflow-fault
ECO_LAYOUT_CHECKS = eco-test-scan eco-check-routed eco-test-routed-checks eco-test-scan-fault \
                    eco-test-lanes-netlist eco-test-lanes-netlist-fault eco-check-views eco-units
ECO_OWN_CHECKS    = $(ECO_RTL_CHECKS) $(ECO_LAYOUT_CHECKS)

# As the layout checks of 1.0: four groups that share no build folder, side
# by side, the checks of a group one after the other. Each group takes the
# start database, the ECO's routed database and the patched copy as built.
ECO_LAYOUT_GROUPS = eco-layout-scan eco-layout-lanes eco-layout-routed eco-layout-views
ECO_GROUP_KEEP    = $(ECO_KEEP_START) $(ECO_FROM_ROUTE) -o $(ECO_SRC)/design.json
.PHONY: $(ECO_LAYOUT_GROUPS)
eco-layout-scan:
	$(MAKE) --no-print-directory -k -j 1 $(ECO_GROUP_KEEP) eco-test-scan eco-test-scan-fault
eco-layout-lanes:
	$(MAKE) --no-print-directory -k -j 1 $(ECO_GROUP_KEEP) eco-test-lanes-netlist eco-test-lanes-netlist-fault
eco-layout-routed:
	$(MAKE) --no-print-directory -k -j 1 $(ECO_GROUP_KEEP) eco-check-routed eco-test-routed-checks eco-units \
	  eco-except-check
eco-layout-views:
	$(MAKE) --no-print-directory -k -j 1 $(ECO_GROUP_KEEP) eco-check-views

ECO_FINAL_ODB  = $(ECO_FLOW)/final.odb
ECO_FINAL_V    = $(CURDIR)/$(ECO_FLOW)/final.v
ECO_FROM_FINAL = -o $(ECO_FINAL_ODB)

.PHONY: $(ECO_OWN_CHECKS)

eco-test-fourstate: $(ECO_SRC)/design.json
	$(ECO_SRC)/tb/run_icarus.sh

eco-test-scan: $(ECO_FINAL_ODB) $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/scan/run.sh $(ECO_FINAL_V)

eco-test-scan-fault: $(ECO_FINAL_ODB) $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/scan/run.sh --fault $(ECO_FINAL_V)

eco-check-routed: $(ECO_FINAL_ODB)
	$(ECO_MAKE) $(ECO_FROM_FINAL) CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_FLOW)/final.spef check-routed

eco-test-routed-checks: $(ECO_FINAL_ODB)
	BUILD_DIR=$(ECO_FLOW) CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_FLOW)/final.spef \
	  OUT_DIR=$(ECO_DIR)/signoff_scripts tests/signoff_scripts/run.sh --fault

eco-test-lanes: $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/lanes/run.sh

eco-test-lanes-fault: $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/lanes/run.sh --fault

# The lane runs read event_skew_warn, whose driver the logic patch copied
# under a net name of its own; eco/observed_nets.py finds that net from the
# patch file.
ECO_OBSERVED = python3 eco/observed_nets.py $(ECO_CONES) $(ECO_FLOW)/final.v event_skew_warn

eco-test-lanes-netlist: $(ECO_FINAL_ODB) $(ECO_SRC)/design.json
	aliases=$$($(ECO_OBSERVED)) || exit 1; \
	$(ECO_SRC)/tests/lanes/run.sh --netlist $(ECO_FINAL_V) $$aliases

eco-test-lanes-netlist-fault: $(ECO_FINAL_ODB) $(ECO_SRC)/design.json
	aliases=$$($(ECO_OBSERVED)) || exit 1; \
	$(ECO_SRC)/tests/lanes/run.sh --netlist $(ECO_FINAL_V) --fault $$aliases

eco-test-loop: $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/loop/run.sh --cores $(LOOP_CPUS) --jobs 4

eco-test-loop-fault: $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/loop/run.sh --cores $(LOOP_CPUS) --jobs 1 --fault

eco-test-underflow: $(ECO_SRC)/design.json
	$(ECO_SRC)/tb/run_underflow.sh

eco-test-underflow-fault: $(ECO_SRC)/design.json
	$(ECO_SRC)/tb/run_underflow.sh --fault

eco-check-views: eco-views $(ECO_SRC)/design.json
	$(ECO_SRC)/tests/views/run.sh $(CURDIR)/$(ECO_VIEWS) $(CURDIR)/$(ECO_FINAL_ODB)

eco-units: $(ECO_FINAL_ODB)
	$(ECO_MAKE) $(ECO_FROM_FINAL) units

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG = signoff/sandbank_tr_eco.toml
ECO_FUNCTION_JOBS  = 2

.PHONY: eco-signoff-function eco-signoff
eco-signoff-function: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function \
	  -j $(ECO_FUNCTION_JOBS)

# The ECO to GDS, then its whole sign-off run on FLOW_CPUS beside its layout
# checks and the check of the frozen exceptions on CHECK_CPUS. The checks
# that need no layout are in ECO_RTL_CHECKS, which the signoff target runs
# while 1.0 is built. The time of the whole part goes to
# build/eco/signoff.time.
#
# It takes the final database of 1.0 as built, since the signoff target runs
# it beside the own checks of 1.0, whose make rewrites the same stamps.
ECO_KEEP_START = -o $(ECO_START_ODB)

eco-signoff:
	@mkdir -p $(SIGNOFF_OUT) $(ECO_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $(ECO_KEEP_START) eco-gds || status=1; \
	if [ $$status = 0 ]; then \
	  taskset -c $(FLOW_CPUS) signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/eco_full -j $(NUM_CORES) \
	    > $(SIGNOFF_OUT)/eco_full.log 2>&1 & signoff_pid=$$!; \
	  CPUS=$(CHECK_CPUS) taskset -c $(CHECK_CPUS) $(MAKE) -k --no-print-directory $(ECO_KEEP_START) \
	    $(ECO_FROM_ROUTE) -j 4 -O $(ECO_LAYOUT_GROUPS) || status=1; \
	  wait $$signoff_pid || status=1; \
	  printf '\n==== ECO signoff run\n'; cat $(SIGNOFF_OUT)/eco_full.log; \
	else \
	  echo "ECO flow failed: its sign-off run and own checks were not run"; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(ECO_DIR)/signoff.time; \
	echo "ECO part ended with status $$status after $$(( seconds / 60 )) min"; \
	exit $$status

endif
