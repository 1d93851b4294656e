# ============================================================================
# Makefile   Catboat-PMI implementation flow
# ============================================================================

DESIGN    = catboat_pmi
BUILD_DIR ?= build/$(DESIGN)
# A run repeats exactly only at the same thread count. The default is that of
# the release runs, so that a plain make signoff rebuilds the release.
THREADS   ?= 12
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
export CORE_WIDTH        = 460.19
export CORE_HEIGHT       = 92.08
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
export GPL_TIMING_DRIVEN      ?= 1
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
export SPARES_DB     = $(BUILD_DIR)/spares.odb
export PLACED_DB     = $(BUILD_DIR)/placed.odb
export PLACED_DEF    = $(BUILD_DIR)/placed.def

KIT_SCRIPTS = flow/libraries.tcl

.PHONY: synth floorplan scan global spares place ci bench-lanes bench-power-up ci-flow checks feed-points picture final-picture clean FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(GRID_DB)
scan:      $(SCAN_DB)
global:    $(GLOBAL_DB)
spares:    $(SPARES_DB)
place:     $(PLACED_DB)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each stage's stamp holds the hashes of its scripts and files, the values of
# the environment variables that those scripts read, the thread count, the
# tool versions and the previous stage's stamp. The stamp is rewritten only
# where that content changed, and the stage's outputs depend on the stamp
# alone. Earlier outputs are order-only prerequisites.
STAMP_DIR = $(BUILD_DIR)/stamps
STAMP     = $(PYTHON) scripts/stamp.py --build $(BUILD_DIR)
STAGE     = $(STAMP) run

OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
YOSYS_VERSION    := $(shell yosys -V 2>/dev/null)
KLAYOUT_VERSION  := $(shell klayout -v 2>/dev/null)

# $(call stamp,STAGE,PREVIOUS,INPUTS,SETTINGS,OUTPUTS)
define stamp
$(STAMP_DIR)/$(1): $(if $(2),$(STAMP_DIR)/$(2)) FORCE
	@$$(STAMP) update $(1) $(if $(2),--after $(2)) $(foreach file,$(3),--input $(file)) \
	  $(foreach name,$(4),--setting '$(name)=$$($(name))') $(foreach file,$(5),--output $(file))
endef

FRONT_TOOLS = OPENROAD_VERSION THREADS

$(eval $(call stamp,synth,,flow/synth.tcl $(KIT_SCRIPTS) $(RTL_FILES),YOSYS_VERSION,$(SYNTH_NETLIST)))
$(eval $(call stamp,floorplan,synth,flow/floorplan.tcl $(KIT_SCRIPTS),$(FRONT_TOOLS),$(FLOORPLAN_DB)))
$(eval $(call stamp,pins,floorplan,flow/pins.tcl $(KIT_SCRIPTS),$(FRONT_TOOLS),$(PINS_DB)))
$(eval $(call stamp,grid,pins,flow/power_grid.tcl $(KIT_SCRIPTS),$(FRONT_TOOLS),$(GRID_DB)))
$(eval $(call stamp,scan,grid,flow/scan_replace.tcl,$(FRONT_TOOLS),$(SCAN_DB)))
$(eval $(call stamp,global,scan,flow/global_place.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(FRONT_TOOLS) GPL_TIMING_DRIVEN,$(GLOBAL_DB) $(SCAN_CHAINS)))
$(eval $(call stamp,spares,global,flow/spares.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(FRONT_TOOLS),$(SPARES_DB)))
$(eval $(call stamp,place,spares,flow/detail_place.tcl $(KIT_SCRIPTS) $(FLOW_SDC),$(FRONT_TOOLS),$(PLACED_DB) $(PLACED_DEF)))

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Every stage adds its time to $(LOG_DIR)/stage_times.log.
$(LOG_DIR):
	mkdir -p $(LOG_DIR) $(REPORT_DIR)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth | $(LOG_DIR)
	$(STAGE) synth yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@grep -E "[0-9] cells$$|Chip area" $(REPORT_DIR)/synth_stat.txt

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan | $(SYNTH_NETLIST) $(LOG_DIR)
	$(STAGE) floorplan $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(PINS_DB): $(STAMP_DIR)/pins | $(FLOORPLAN_DB) $(LOG_DIR)
	$(STAGE) pins $(OPENROAD) -log $(LOG_DIR)/pins.log flow/pins.tcl

$(GRID_DB): $(STAMP_DIR)/grid | $(PINS_DB) $(LOG_DIR)
	$(STAGE) grid $(OPENROAD) -log $(LOG_DIR)/power_grid.log flow/power_grid.tcl

$(SCAN_DB): $(STAMP_DIR)/scan | $(GRID_DB) $(LOG_DIR)
	$(STAGE) scan $(OPENROAD) -log $(LOG_DIR)/scan_replace.log flow/scan_replace.tcl

$(GLOBAL_DB) $(SCAN_CHAINS) &: $(STAMP_DIR)/global | $(SCAN_DB) $(LOG_DIR)
	$(STAGE) global $(OPENROAD) -log $(LOG_DIR)/global_place.log flow/global_place.tcl

$(SPARES_DB): $(STAMP_DIR)/spares | $(GLOBAL_DB) $(LOG_DIR)
	$(STAGE) spares $(OPENROAD) -log $(LOG_DIR)/spares.log flow/spares.tcl

$(PLACED_DB) $(PLACED_DEF) &: $(STAMP_DIR)/place | $(SPARES_DB) $(LOG_DIR)
	$(STAGE) place $(OPENROAD) -log $(LOG_DIR)/detail_place.log flow/detail_place.tcl

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Rewrites the [power] sources of the sign-off configuration from the power
# grid. make signoff checks them against the final layout.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

feed-points: $(GRID_DB)
	openroad -python -exit scripts/feed_points.py --write $(GRID_DB) $(SIGNOFF_CONFIG)

# ----------------------------------------------------------------------------
# Checks through global placement
# ----------------------------------------------------------------------------
CHECK_DB ?= $(SPARES_DB)

ci:
	scripts/ci.sh

# The sign-off's bench runs the chosen lane count; the other two run here.
OTHER_LANES = 4 5

bench-lanes:
	status=0; \
	for lanes in $(OTHER_LANES); do \
	  scripts/bench_lanes.sh $$lanes $(BUILD_DIR)/bench_lanes$$lanes || status=1; \
	done; \
	exit $$status

bench-power-up:
	scripts/bench_power_up.sh $(BUILD_DIR)/bench_power_up

ci-flow: $(SPARES_DB)
	$(MAKE) checks CHECK_DB=$(SPARES_DB)

# The sign-off modes (func, shift) are read by the early sign-off run, so
# only the flow's own and the views' constraints are read here.
SDC_FILES = constraints/flow.sdc constraints/views.sdc

checks:
	for sdc in $(SDC_FILES); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc $(OPENROAD) -log $(LOG_DIR)/checks_$$(basename $$sdc .sdc).log \
	    flow/checks.tcl || exit 1; \
	done
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) -j $(THREADS) --out $(BUILD_DIR)/signoff_early
	openroad -python -exit scripts/check_floorplan.py $(CHECK_DB) $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: flow/picture.py $(STAMP_DIR)/place | $(PLACED_DB)
	$(PYTHON_EXE) flow/picture.py $(PLACED_DEF) $@

# The final layout, with its legend of unit colours
final-picture: $(BUILD_DIR)/final.png

$(BUILD_DIR)/final.png: flow/picture.py $(FINAL_DEF)
	$(PYTHON_EXE) flow/picture.py $(FINAL_DEF) $@ $(BUILD_DIR)/final_legend.txt

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock tree, routing, finishing and views
# ----------------------------------------------------------------------------
include flow/backend.mk

# ----------------------------------------------------------------------------
# Hand-off views and equivalence proofs
# ----------------------------------------------------------------------------
# views.mk lists its outputs in VIEW_FILES or adds them to views itself.
-include flow/views.mk
-include tests/proofs/proofs.mk

views: $(VIEW_FILES)
