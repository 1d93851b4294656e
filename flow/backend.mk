# ============================================================================
# backend.mk   Clock tree, routing, finishing, views and own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
BACKEND_THREADS ?= 8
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
export FINAL_DB      = $(BUILD_DIR)/final.odb
export FINAL_DEF     = $(BUILD_DIR)/final.def
export FINAL_NETLIST = $(BUILD_DIR)/final.v
export FINAL_GDS     = $(BUILD_DIR)/final.gds
export VIEW_DIR      = $(BUILD_DIR)/views
export VIEWS_SDC     = constraints/views.sdc

VIEW_CORNERS = SS TT FF
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
MODE_SDCS    = func=constraints/func.sdc shift=constraints/shift.sdc

.PHONY: cts groute route eco finish views backend-checks signoff

cts:    $(CTS_DB)
groute: $(GROUTE_DB)
route:  $(ROUTE_DB)
eco:    $(ECO_DB)
finish: $(FINAL_GDS)
views:  $(VIEW_LIBS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(CTS_DB): flow/cts.tcl $(KIT_SCRIPTS) $(FLOW_SDC) $(PLACED_DB)
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	$(BACKEND_ROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl

$(GROUTE_DB): flow/route.tcl $(FLOW_SDC) $(CTS_DB)
	ROUTE_STEP=global $(BACKEND_ROAD) -log $(LOG_DIR)/groute.log flow/route.tcl

$(ROUTE_DB) $(ROUTE_SPEF) &: flow/route.tcl $(GROUTE_DB)
	ROUTE_STEP=detail $(BACKEND_ROAD) -log $(LOG_DIR)/route.log flow/route.tcl

$(ECO_DB): flow/eco.tcl $(FLOW_SDC) $(ROUTE_DB) $(ROUTE_SPEF)
	$(BACKEND_ROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: flow/finish.tcl $(ECO_DB)
	$(BACKEND_ROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl

$(VIEW_DIR)/$(DESIGN)_%.lib: flow/views.tcl $(VIEWS_SDC) $(FINAL_DB)
	VIEW_CORNER=$* $(BACKEND_ROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------
# Each fails (exit 1) where its target is missed. All of them run, and the
# target fails if any did.
backend-checks: $(FINAL_DB) $(FINAL_NETLIST) $(VIEW_LIBS)
	status=0; \
	$(PYTHON) scripts/clock_report.py --odb $(FINAL_DB) --spef-dir $(VIEW_DIR) \
	  --design $(DESIGN) --corners $(VIEW_CORNERS) --modes $(MODE_SDCS) \
	  --report $(REPORT_DIR)/clock_report.txt || status=1; \
	openroad -python -exit scripts/slvt_share.py $(FINAL_DB) $(REPORT_DIR)/slvt_share.txt || status=1; \
	openroad -python -exit scripts/hold_buffers.py $(FINAL_DB) $(REPORT_DIR)/hold_buffers.txt || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(BUILD_DIR)/scan_sim --report $(REPORT_DIR)/scan_shift.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every own check and the sign-off command run even where an earlier one
# fails, and the target fails if any did.
signoff: $(FINAL_GDS) $(VIEW_LIBS)
	status=0; \
	$(MAKE) backend-checks || status=1; \
	$(PYTHON) scripts/reset_sim.py || status=1; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) || status=1; \
	exit $$status
