# ============================================================================
# backend.mk
# Clock trees, routing, final views and GDS
# ============================================================================

# Included by the Makefile, whose stamps, stage runner and variables it
# uses. Every stage reads and writes in BUILD_DIR.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clock tree cells in SLVT, which gives about a tenth less insertion
export CTS_BUFFERS             = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER         = BUFx24_ASAP7_75t_SL
export CTS_GATE_CELL           = ICGx4_ASAP7_75t_SL
# Hold margin in ps at the fast corner, after the clock tree
export CTS_HOLD_SLACK_MARGIN   = 10
export HOLD_DELAY_CELLS        = HB*xp67_ASAP7_75t_*

# Slew and capacitance margins in percent for repair on the global routes.
# Extracted detailed routes came out up to 40% slower in slew than the
# global-route estimate on the scan enable tree, so the margin is wider here.
export GRT_SLEW_MARGIN         = 30
export GRT_CAP_MARGIN          = 20

export GLOBAL_ROUTE_ADJUSTMENT = 0.25
export GLOBAL_ROUTE_ITERATIONS = 50
export ROUTE_END_ITERATION     = 30

# Repair on the extracted routes (eco.tcl): margins in percent and in ps
export ECO_SLEW_MARGIN         = 10
export ECO_CAP_MARGIN          = 10
export ECO_SETUP_MARGIN        = 5
export ECO_HOLD_MARGIN         = 5

export FILL_MASTERS            = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*

# Routed database that the final views start from: 6_route.odb, the
# threshold swaps on it (6_swap.odb), or the routed ECO (6_eco.odb). The
# routed ECO is in the chain since its whole sign-off run on the database of
# run R11 gave SIGNOFF PASS with hold at FF 2.8 ps better than the swaps
# (run record R11, routed ECO).
export FINISH_DB               = 6_eco.odb

# Threshold swaps: setup target at SS, hold margin at FF and setup margin at
# SS in ps, the bound on the number of swaps, and the file of forced swaps
export ECO_SWAPS               = flow/eco_swaps.txt
export ECO_SWAP_SETUP_TARGET   = 1
export ECO_SWAP_HOLD_MARGIN    = 2
export ECO_SWAP_SETUP_MARGIN   = 5
export ECO_SWAP_LIMIT          = 200

CTS_VARS    = CTS_BUFFERS CTS_ROOT_BUFFER CTS_GATE_CELL MACRO_HALO PLACE_PAD SETUP_SLACK_MARGIN CTS_HOLD_SLACK_MARGIN \
              HOLD_DELAY_CELLS
GRT_VARS    = GLOBAL_ROUTE_ADJUSTMENT GLOBAL_ROUTE_ITERATIONS PLACE_PAD GRT_SLEW_MARGIN GRT_CAP_MARGIN \
              SETUP_SLACK_MARGIN CTS_HOLD_SLACK_MARGIN HOLD_DELAY_CELLS
ROUTE_VARS  = ROUTE_END_ITERATION
ECO_VARS    = ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FREE \
              PLACE_PAD HOLD_DELAY_CELLS ROUTE_END_ITERATION
SWAP_VARS   = ECO_SWAP_SETUP_TARGET ECO_SWAP_HOLD_MARGIN ECO_SWAP_SETUP_MARGIN ECO_SWAP_LIMIT
FINISH_VARS = FILL_MASTERS FINISH_DB

BACKEND_TCL = $(COMMON_TCL) scripts/backend.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts grt route eco finish gds

cts:    $(BUILD_DIR)/5_cts.odb
grt:    $(BUILD_DIR)/6_grt.odb
route:  $(BUILD_DIR)/6_route.odb
eco:    $(BUILD_DIR)/6_eco.odb
finish: $(BUILD_DIR)/final.gds
gds:    $(BUILD_DIR)/final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(STAMPS)/cts.sum: $(BUILD_DIR)/4_repair.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_repair.odb $(BACKEND_TCL) scripts/cts.tcl $(SDC_FILES),$(TIMING_VARS) $(CTS_VARS))

$(STAMPS)/grt.sum: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb $(BACKEND_TCL) scripts/route.tcl $(SDC_FILES),$(TIMING_VARS) $(GRT_VARS))

$(STAMPS)/route.sum: $(BUILD_DIR)/6_grt.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_grt.odb $(BACKEND_TCL) scripts/route.tcl $(SDC_FILES),$(TIMING_VARS) $(ROUTE_VARS))

$(STAMPS)/eco.sum: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_route.odb $(BACKEND_TCL) scripts/extract.tcl scripts/eco.tcl $(SDC_FILES),$(TIMING_VARS) $(ECO_VARS))

$(STAMPS)/swap.sum: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_route.odb $(BACKEND_TCL) scripts/extract.tcl scripts/eco_swap.tcl $(ECO_SWAPS) $(SDC_FILES),$(TIMING_VARS) $(SWAP_VARS))

$(STAMPS)/finish.sum: $(BUILD_DIR)/$(FINISH_DB) FORCE
	$(call stamp,$(BUILD_DIR)/$(FINISH_DB) $(BACKEND_TCL) scripts/finish.tcl $(SDC_FILES),$(TIMING_VARS) $(FINISH_VARS))

$(STAMPS)/gds.sum: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.def,)

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sum
	$(call run_tcl,5_cts,scripts/cts.tcl)

$(BUILD_DIR)/6_grt.odb: $(STAMPS)/grt.sum
	$(call run_tcl,6_grt,scripts/route.tcl,ROUTE_STEP=global)

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sum
	$(call run_tcl,6_route,scripts/route.tcl,ROUTE_STEP=detail)

# Repair on the extracted routes, and a new detailed route; finish reads its
# database (FINISH_DB). ECO_FREE = all removes every signal and clock wire
# and routes again inside the kept guides, in one attempt. ECO_FREE = touched
# frees only the nets of changed cells and the scan-enable nets; when the
# router then stops on pins without an access point (DRT-1231), eco.tcl adds
# their nets to the list of nets to free, and the stage is run again from
# the routed database, at most ECO_ATTEMPTS times.
export ECO_FREE                = all
export ECO_ATTEMPTS            = 4

$(BUILD_DIR)/6_eco.odb: $(STAMPS)/eco.sum
	$(call run_tcl,6_route_extract,scripts/extract.tcl,EXTRACT_DB=6_route.odb EXTRACT_SPEF=6_route.spef)
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $(REPORTS)/6_eco_free_nets.txt
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  $(TIMED) $(OPENROAD) scripts/eco.tcl 2>&1 | tee $(LOGS)/6_eco_$$attempt.log && exit 0; \
	  test "$(ECO_FREE)" = touched || exit 1; \
	  grep -q 'DRT-1231' $(LOGS)/6_eco_$$attempt.log || exit 1; \
	  echo "ECO attempt $$attempt stopped on DRT-1231, run again"; \
	done; \
	exit 1

# final.def and final.v are written with the database.
# Threshold-flavour swaps on the routed database, chosen for each setup
# endpoint at SS below ECO_SWAP_SETUP_TARGET and then each hold endpoint at
# FF below ECO_SWAP_HOLD_MARGIN, after any listed in ECO_SWAPS.
# They keep every footprint, so no routing is needed. Out of the chain while
# FINISH_DB names 6_eco.odb; kept for a routed database that needs only swaps.
$(BUILD_DIR)/6_swap.odb: $(STAMPS)/swap.sum
	$(call run_tcl,6_route_extract,scripts/extract.tcl,EXTRACT_DB=6_route.odb EXTRACT_SPEF=6_route.spef)
	$(call run_tcl,6_swap,scripts/eco_swap.tcl,ECO_SWAPS=$(ECO_SWAPS))

$(BUILD_DIR)/final.odb: $(STAMPS)/finish.sum
	$(call run_tcl,6_finish,scripts/finish.tcl)

# Clock-tree trial: skew and insertion of the free, gated and SRAM sinks of
# every domain on the placed tree, wires estimated, both modes at SS and FF
.PHONY: cts-trial
cts-trial: $(BUILD_DIR)/5_cts.odb
	@mkdir -p $(LOGS) $(REPORTS)/cts_trial
	status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(BUILD_DIR)/5_cts.odb CHECK_SPEF=placement \
	      CHECK_REPORTS=$(REPORTS)/cts_trial openroad -exit -no_init -threads 2 scripts/check_clock_trees.tcl \
	      > $(LOGS)/cts_trial_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    echo "== $$mode $$corner"; grep -E '^(clk_core|lclk[0-3]|pclk) +(all|register|gated|sram) |^(PASS|FAIL)$$|^miss|^defect' \
	      $(REPORTS)/cts_trial/clock_trees_$${mode}_$$corner.txt; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The stock flow's method: a layer technology whose LEF paths count from the
# DEF's folder, and its DEF-to-stream merge with the cells' GDS. The file
# lists come from the platform's settings.
STREAM_VARS = TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(LOGS)
	$(ORFS) -s $(foreach v,$(STREAM_VARS),print-$(v)) \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)$$/\1='\2'/p" > $(BUILD_DIR)/stream.env
	set -a && source $(BUILD_DIR)/stream.env && set +a && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$KLAYOUT_TECH_FILE --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(BUILD_DIR) && \
	$(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$$GDS_FILES" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty of each mode at SS and FF, the abstract, the constraints, the
# netlist and the parasitics, all in build/views.
VIEW_DIR = build/views

.PHONY: views
views: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	$(call run_tcl,views_func_ss,scripts/views.tcl,VIEW_MODE=func VIEW_CORNER=ss VIEW_DIR=$(VIEW_DIR))
	$(call run_tcl,views_func_ff,scripts/views.tcl,VIEW_MODE=func VIEW_CORNER=ff VIEW_DIR=$(VIEW_DIR))
	$(call run_tcl,views_shift_ss,scripts/views.tcl,VIEW_MODE=shift VIEW_CORNER=ss VIEW_DIR=$(VIEW_DIR))
	$(call run_tcl,views_shift_ff,scripts/views.tcl,VIEW_MODE=shift VIEW_CORNER=ff VIEW_DIR=$(VIEW_DIR))
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds $(VIEW_DIR)/

# The views read back: GDS and LEF in KLayout, each Liberty model in OpenSTA
# against the flat timing of the final database
.PHONY: check-views
check-views: views
	tests/views/run.sh $(VIEW_DIR) $(BUILD_DIR)/final.odb

# The routed picture, copied to runs/ by hand for a run record
.PHONY: picture
picture: $(BUILD_DIR)/final.gds
	@mkdir -p $(REPORTS)
	$(call run_tcl,picture,scripts/picture.tcl,QT_QPA_PLATFORM=offscreen)

# The clock trees of the tree stage with every clock gate marked, copied to
# runs/ by hand for a run record
.PHONY: tree-picture
tree-picture: $(BUILD_DIR)/5_cts.odb
	@mkdir -p $(REPORTS)
	$(call run_tcl,tree_picture,scripts/tree_picture.tcl,QT_QPA_PLATFORM=offscreen TREE_DB=5_cts.odb \
	  TREE_PICTURE=clock_trees.png)

# Congestion estimate of the global-route database, the west side and the
# whole die, and the cells and area of each unit in the final database
.PHONY: congestion units
congestion: $(BUILD_DIR)/6_grt.odb
	@mkdir -p $(REPORTS)
	$(call run_tcl,congestion,scripts/congestion.tcl,QT_QPA_PLATFORM=offscreen CONGESTION_DB=$(BUILD_DIR)/6_grt.odb \
	  CONGESTION_PNG=$(REPORTS)/congestion_west.png)

units: $(BUILD_DIR)/final.odb
	@mkdir -p $(REPORTS)
	$(call run_tcl,units,scripts/report_units.tcl,UNITS_ODB=$(BUILD_DIR)/final.odb UNITS_REPORT=$(REPORTS)/units.txt)
