# ============================================================================
# Makefile   Catboat-PMI implementation flow
# ============================================================================

DESIGN    = catboat_pmi
BUILD_DIR ?= build/$(DESIGN)
THREADS   ?= 4
PYTHON    ?= python3
OPENROAD  = openroad -no_init -exit -threads $(THREADS)

export BUILD_DIR
export REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR           = $(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export RTL_FILES       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export CLOCK_PERIOD_PS  = 1017.25

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_WIDTH        = 480.5
export CORE_HEIGHT       = 96.1
export CORE_MARGIN       = 1.08
export CHANNEL_WIDTH     = 14.0
export CHANNEL_MIN_WIDTH = 12.0
export MACRO_HALO_X      = 1.0
export MACRO_HALO_Y      = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export FLOW_SDC                = constraints/flow.sdc
export PLACE_DENSITY           = 0.55
export CELL_PAD                = 1
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLOCK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v
export FLOORPLAN_DB  = $(BUILD_DIR)/floorplan.odb
export PINS_DB       = $(BUILD_DIR)/pins.odb
export GRID_DB       = $(BUILD_DIR)/grid.odb
export SCAN_DB       = $(BUILD_DIR)/scan.odb
export GLOBAL_DB     = $(BUILD_DIR)/global.odb
export SCAN_CHAINS   = $(BUILD_DIR)/scan_chains.txt
export PLACED_DB     = $(BUILD_DIR)/placed.odb
export PLACED_DEF    = $(BUILD_DIR)/placed.def

KIT_SCRIPTS = flow/libraries.tcl

.PHONY: synth floorplan scan global place ci ci-flow checks picture clean

synth:     $(SYNTH_NETLIST)
floorplan: $(GRID_DB)
scan:      $(SCAN_DB)
global:    $(GLOBAL_DB)
place:     $(PLACED_DB)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(LOG_DIR):
	mkdir -p $(LOG_DIR) $(REPORT_DIR)

$(SYNTH_NETLIST): flow/synth.tcl $(KIT_SCRIPTS) design.json $(RTL_FILES) | $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@grep -E "[0-9] cells$$|Chip area" $(REPORT_DIR)/synth_stat.txt

$(FLOORPLAN_DB): flow/floorplan.tcl $(KIT_SCRIPTS) $(SYNTH_NETLIST) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(PINS_DB): flow/pins.tcl $(FLOORPLAN_DB) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/pins.log flow/pins.tcl

$(GRID_DB): flow/power_grid.tcl $(PINS_DB) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/power_grid.log flow/power_grid.tcl

$(SCAN_DB): flow/scan_replace.tcl $(GRID_DB) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/scan_replace.log flow/scan_replace.tcl

$(GLOBAL_DB) $(SCAN_CHAINS) &: flow/global_place.tcl $(FLOW_SDC) $(SCAN_DB) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/global_place.log flow/global_place.tcl

$(PLACED_DB): flow/detail_place.tcl $(FLOW_SDC) $(GLOBAL_DB) | $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/detail_place.log flow/detail_place.tcl

# ----------------------------------------------------------------------------
# Checks through global placement
# ----------------------------------------------------------------------------
CHECK_DB ?= $(GLOBAL_DB)

ci:
	scripts/ci.sh

ci-flow: $(GLOBAL_DB)
	$(MAKE) checks CHECK_DB=$(GLOBAL_DB)

# The sign-off modes (func, shift) are read by the early sign-off run, so
# only the flow's own and the views' constraints are read here.
SDC_FILES = constraints/flow.sdc constraints/views.sdc

checks:
	for sdc in $(SDC_FILES); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(OPENROAD) -log $(LOG_DIR)/checks_$$(basename $$sdc .sdc).log \
	    flow/checks.tcl || exit 1; \
	done
	signoff run signoff/$(DESIGN).toml --early $(CHECK_DB)
	openroad -python -exit scripts/check_floorplan.py $(CHECK_DB) $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: flow/picture.py $(PLACED_DB)
	$(PYTHON_EXE) flow/picture.py $(PLACED_DEF) $@

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock tree, routing, finishing and views
# ----------------------------------------------------------------------------
include flow/backend.mk
