# ============================================================================
# views.mk   Hand-off views, committed copies and integration tables
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
VIEW_MODES   = func shift
VIEW_LEF     = $(VIEW_DIR)/$(DESIGN).lef
VIEW_GDS     = $(VIEW_DIR)/$(DESIGN).gds
VIEW_NETLIST = $(VIEW_DIR)/$(DESIGN).v
VIEW_CHAINS  = $(VIEW_DIR)/$(DESIGN)_scan_chains.txt
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: refresh-views port-table handoff-tables

# The Liberty of each corner, with its SPEF, comes from backend.mk.
views: $(VIEW_LEF) $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_CHAINS) $(VIEW_SDCS)

$(VIEW_LEF): flow/views.tcl $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	VIEW_STEP=abstract $(BACKEND_ROAD) -log $(LOG_DIR)/views_abstract.log flow/views.tcl

# A mode's constraints are resolved at the slow corner's parasitics.
$(VIEW_DIR)/$(DESIGN)_%.sdc: flow/views.tcl constraints/%.sdc $(FINAL_DB) $(VIEW_DIR)/$(DESIGN)_SS.lib
	VIEW_STEP=constraints VIEW_MODE=$* $(BACKEND_ROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_CHAINS): $(SCAN_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------
# The abstract and the timing models are committed under views/, and sign-off
# compares them with the ones just built.
refresh-views: $(VIEW_LEF) $(VIEW_LIBS)
	cp $(VIEW_LEF) $(VIEW_LIBS) views/

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------
# The tables name the run and the commit that built it. The commit is the
# checkout's. A run given a name (RUN=NAME) is labelled by both, and one
# without by the commit alone, so that a plain make signoff builds and labels
# its tables as the run at that commit. Without a commit the tables can't be
# labelled, and these targets stop before they build anything.
RUN         ?=
RUN_COMMIT  ?= $(shell git rev-parse --short HEAD 2>/dev/null)
RUN_LABEL    = $(if $(strip $(RUN)),--run $(RUN)) --commit $(RUN_COMMIT)

ifneq ($(filter signoff port-table handoff-tables,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN_COMMIT)),)
$(error make $(filter signoff port-table handoff-tables,$(MAKECMDGOALS)) labels its tables by the checkout's commit: run it in a git checkout, or give RUN_COMMIT=ID)
endif
endif
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
TABLE_DIR    = doc/generated

port-table: $(VIEW_LIBS) $(VIEW_DIR)/$(DESIGN)_func.sdc
	@mkdir -p $(TABLE_DIR)
	$(PYTHON) scripts/port_table.py --libs $(VIEW_LIBS) --sdc $(VIEW_DIR)/$(DESIGN)_func.sdc \
	  --limits signoff/$(DESIGN).limits.toml $(RUN_LABEL) \
	  --out $(TABLE_DIR)/port_table.rst

# The clock and hold buffer reports come from backend-checks, the drop from
# the sign-off run in SIGNOFF_OUT.
handoff-tables: $(VIEW_LEF) $(SCAN_CHAINS)
	@mkdir -p $(TABLE_DIR)
	$(PYTHON) scripts/handoff_tables.py --lef $(VIEW_LEF) --chains $(SCAN_CHAINS) \
	  --clock-report $(REPORT_DIR)/clock_report.txt --hold-buffers $(REPORT_DIR)/hold_buffers.txt \
	  --signoff $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml --limits signoff/$(DESIGN).limits.toml \
	  $(RUN_LABEL) --out-dir $(TABLE_DIR)
