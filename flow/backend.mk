# ============================================================================
# backend.mk   Clock tree, routing, finishing, views and own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The release runs' count, as THREADS
BACKEND_THREADS ?= 12
BACKEND_ROAD     = openroad -no_init -exit -threads $(BACKEND_THREADS)

# The clock tree above its leaf nets routes on M5 to M7, so that its long
# horizontal runs take M6, which has 35% less resistance than M4. The global
# route stage fails where more than 5% of the tree's run lies elsewhere.
# Leaf nets route as signals.
export CLOCK_ROUTING_LAYERS = M5-M7

export CTS_DB        = $(BUILD_DIR)/cts.odb
export GROUTE_DB     = $(BUILD_DIR)/groute.odb
export ROUTE_DB      = $(BUILD_DIR)/route.odb
export ROUTE_SPEF    = $(BUILD_DIR)/route.spef
export ECO_DB        = $(BUILD_DIR)/eco.odb
export ECO_SPEF      = $(BUILD_DIR)/eco.spef
export ECO2_DB       = $(BUILD_DIR)/eco2.odb
export ECO2_SPEF     = $(BUILD_DIR)/eco2.spef
export FINAL_DB      = $(BUILD_DIR)/final.odb
export FINAL_DEF     = $(BUILD_DIR)/final.def
export FINAL_NETLIST = $(BUILD_DIR)/final.v
export FINAL_GDS     = $(BUILD_DIR)/final.gds
export VIEW_DIR      = $(BUILD_DIR)/views
export VIEWS_SDC     = constraints/views.sdc

VIEW_CORNERS = SS TT FF
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
MODE_SDCS    = func=constraints/func.sdc shift=constraints/shift.sdc

.PHONY: cts groute route eco eco2 finish views backend-checks signoff

cts:    $(CTS_DB)
groute: $(GROUTE_DB)
route:  $(ROUTE_DB)
eco:    $(ECO_DB)
eco2:   $(ECO2_DB)
finish: $(FINAL_GDS)
views:  $(VIEW_LIBS)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
BACK_TOOLS = OPENROAD_VERSION BACKEND_THREADS

$(eval $(call stamp,cts,place,flow/cts.tcl flow/hold.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS),$(CTS_DB)))
$(eval $(call stamp,groute,cts,flow/route.tcl flow/tree_length.tcl flow/tree_route.tcl flow/hold.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS),$(GROUTE_DB)))
$(eval $(call stamp,route,groute,flow/route.tcl flow/tree_length.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS),$(ROUTE_DB) $(ROUTE_SPEF)))
ECO_SCRIPTS = flow/eco.tcl flow/eco_nets.tcl flow/eco_extract.tcl flow/hold.tcl
$(eval $(call stamp,eco,route,$(ECO_SCRIPTS) $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS),$(ECO_DB) $(ECO_SPEF)))
$(eval $(call stamp,eco2,eco,$(ECO_SCRIPTS) $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS),$(ECO2_DB) $(ECO2_SPEF)))
$(eval $(call stamp,finish,eco2,flow/finish.tcl flow/tree_length.tcl $(KIT_SCRIPTS),$(BACK_TOOLS) KLAYOUT_VERSION,$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),finish,flow/views.tcl $(KIT_SCRIPTS) $(VIEWS_SDC),$(BACK_TOOLS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner).spef)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(CTS_DB): $(STAMP_DIR)/cts | $(PLACED_DB) $(LOG_DIR)
	$(STAGE) cts $(BACKEND_ROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl

$(GROUTE_DB): $(STAMP_DIR)/groute | $(CTS_DB)
	$(STAGE) groute env ROUTE_STEP=global $(BACKEND_ROAD) -log $(LOG_DIR)/groute.log flow/route.tcl

$(ROUTE_DB) $(ROUTE_SPEF) &: $(STAMP_DIR)/route | $(GROUTE_DB)
	$(STAGE) route env ROUTE_STEP=detail $(BACKEND_ROAD) -log $(LOG_DIR)/route.log flow/route.tcl

# Two ECO rounds, each on the extraction of the routes before it. The second
# takes setup by threshold swaps only.
$(ECO_DB) $(ECO_SPEF) &: $(STAMP_DIR)/eco | $(ROUTE_DB) $(ROUTE_SPEF)
	$(STAGE) eco env ECO_ROUND=1 ECO_INPUT_DB=$(ROUTE_DB) ECO_INPUT_SPEF=$(ROUTE_SPEF) \
	  ECO_INPUT_SLACK=$(REPORT_DIR)/route_slack.txt ECO_OUTPUT_DB=$(ECO_DB) ECO_OUTPUT_SPEF=$(ECO_SPEF) \
	  $(BACKEND_ROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl

$(ECO2_DB) $(ECO2_SPEF) &: $(STAMP_DIR)/eco2 | $(ECO_DB) $(ECO_SPEF)
	$(STAGE) eco2 env ECO_ROUND=2 ECO_INPUT_DB=$(ECO_DB) ECO_INPUT_SPEF=$(ECO_SPEF) \
	  ECO_INPUT_SLACK=$(REPORT_DIR)/eco_routed_slack.txt ECO_OUTPUT_DB=$(ECO2_DB) ECO_OUTPUT_SPEF=$(ECO2_SPEF) \
	  $(BACKEND_ROAD) -log $(LOG_DIR)/eco2.log flow/eco.tcl

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: $(STAMP_DIR)/finish | $(ECO2_DB)
	$(STAGE) finish $(BACKEND_ROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl

$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(STAMP_DIR)/views_% | $(FINAL_DB)
	$(STAGE) views_$* env VIEW_CORNER=$* $(BACKEND_ROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------
# Each fails (exit 1) where its target is missed.
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --odb $(FINAL_DB) --spef-dir $(VIEW_DIR) \
  --design $(DESIGN) --corners $(VIEW_CORNERS) --modes $(MODE_SDCS) \
  --report $(REPORT_DIR)/clock_report.txt
SLVT_SHARE   = openroad -python -exit scripts/slvt_share.py $(FINAL_DB) $(REPORT_DIR)/slvt_share.txt
HOLD_BUFFERS = openroad -python -exit scripts/hold_buffers.py $(FINAL_DB) $(REPORT_DIR)/hold_buffers.txt
SCAN_SHIFT   = $(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
  --work $(BUILD_DIR)/scan_sim --report $(REPORT_DIR)/scan_shift.txt
RESET_SIM    = $(PYTHON) scripts/reset_sim.py --build $(BUILD_DIR)/reset_sim
FEED_POINTS  = openroad -python -exit scripts/feed_points.py $(FINAL_DB) $(SIGNOFF_CONFIG)
SPARE_CELLS  = openroad -python -exit scripts/spare_cells.py $(REPORT_DIR)/spare_cells.txt \
  spares=$(SPARES_DB) placed=$(PLACED_DB) cts=$(CTS_DB) groute=$(GROUTE_DB) route=$(ROUTE_DB) \
  eco=$(ECO_DB) eco2=$(ECO2_DB) final=$(FINAL_DB)

# All of them run, and the target fails if any did.
backend-checks: $(FINAL_DB) $(FINAL_NETLIST) $(VIEW_LIBS)
	status=0; \
	$(CLOCK_REPORT) || status=1; \
	$(SLVT_SHARE) || status=1; \
	$(HOLD_BUFFERS) || status=1; \
	$(SCAN_SHIFT) || status=1; \
	$(SPARE_CELLS) || status=1; \
	exit $$status

# Checks that the flow records on its way: the margin table of every stage,
# the ECO's kept margin and the clock tree's routing layers
STAGE_MARGINS = $(PYTHON) scripts/stage_margins.py $(BUILD_DIR)
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(BUILD_DIR)/signoff > $(REPORT_DIR)/power_breakdown.txt
FLOW_RECORDS  = ! grep -H "^FAIL" $(REPORT_DIR)/eco_margin.txt $(REPORT_DIR)/eco2_margin.txt \
  $(REPORT_DIR)/groute_clock_layers.txt $(REPORT_DIR)/groute_tree_length.txt \
  $(REPORT_DIR)/final_tree_length.txt && grep -q "^PASS" $(REPORT_DIR)/eco_margin.txt \
  && grep -q "^PASS" $(REPORT_DIR)/eco2_margin.txt && grep -q "^PASS" $(REPORT_DIR)/groute_clock_layers.txt \
  && grep -q "^PASS" $(REPORT_DIR)/groute_tree_length.txt && grep -q "^PASS" $(REPORT_DIR)/final_tree_length.txt

# The clock tree length check (flow/tree_length.tcl) on any saved database,
# for example make tree-length TREE_DB=build/catboat_pmi/groute.odb
TREE_DB     ?= $(GROUTE_DB)
TREE_SOURCE ?= guides
TREE_REPORT ?= $(REPORT_DIR)/tree_length_check.txt

.PHONY: tree-length
tree-length:
	mkdir -p $(dir $(TREE_REPORT))
	TREE_DB=$(TREE_DB) TREE_SOURCE=$(TREE_SOURCE) TREE_REPORT=$(TREE_REPORT) \
	  openroad -no_init -exit -threads 1 flow/tree_length_run.tcl

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# From a clean checkout this builds every stage at the pinned THREADS and
# BACKEND_THREADS. The sign-off command runs beside the own checks, each
# with its time in the stage log. Every one runs even where another fails,
# and the target fails if any did. The integration tables are written last,
# from this run's reports. The run refreshes the committed abstract and
# timing models in views/ and records its figures in runs/signoff.csv, so
# that git shows what changed and a later run at the commit that holds them
# is held to them (rebuilt, record).
SIGNOFF_ARGS ?= --record

signoff: $(FINAL_GDS) views
	status=0; \
	$(MAKE) refresh-views || status=1; \
	$(STAMP) time signoff signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(THREADS) \
	  $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff > $(LOG_DIR)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(STAMP) time stage-margins $(STAGE_MARGINS) || status=1; \
	$(STAMP) time flow-records sh -c '$(FLOW_RECORDS)' || status=1; \
	$(STAMP) time clock-report $(CLOCK_REPORT) || status=1; \
	$(STAMP) time slvt-share $(SLVT_SHARE) || status=1; \
	$(STAMP) time hold-buffers $(HOLD_BUFFERS) || status=1; \
	$(STAMP) time scan-shift $(SCAN_SHIFT) || status=1; \
	$(STAMP) time reset-sim $(RESET_SIM) || status=1; \
	$(STAMP) time feed-points $(FEED_POINTS) || status=1; \
	$(STAMP) time spare-cells $(SPARE_CELLS) || status=1; \
	$(STAMP) time port-table $(MAKE) port-table || status=1; \
	wait $$signoff_pid || status=1; \
	tail -n 40 $(LOG_DIR)/signoff.log; \
	$(STAMP) time power-breakdown sh -c '$(POWER_BREAKDOWN)' || status=1; \
	$(STAMP) time handoff-tables $(MAKE) handoff-tables SIGNOFF_OUT=$(BUILD_DIR)/signoff || status=1; \
	exit $$status
