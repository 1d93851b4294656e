# ============================================================================
# seq.mk   Report sequence number on release 1.5's layout
# ============================================================================

# ----------------------------------------------------------------------------
# Folders and files
# ----------------------------------------------------------------------------
SEQ_NAME      = $(DESIGN)_seq
SEQ_ECO       = eco/report_sequence
SEQ_DIR      ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))/$(SEQ_NAME)
SEQ_SRC       = $(SEQ_DIR)/src
SEQ_REPORTS   = $(SEQ_DIR)/reports
SEQ_LOGS      = $(SEQ_DIR)/logs
SEQ_CONFIG    = signoff/$(SEQ_NAME).toml
SEQ_PATCHES   = $(SEQ_ECO)/rtl.patch $(SEQ_ECO)/tb.patch $(SEQ_ECO)/model.patch

SEQ_DESIGN    = $(SEQ_SRC)/design.json
SEQ_SYNTH     = $(SEQ_DIR)/synth.v
SEQ_DB        = $(SEQ_DIR)/final.odb
SEQ_DEF       = $(SEQ_DIR)/final.def
SEQ_NETLIST   = $(SEQ_DIR)/final.v
SEQ_GDS       = $(SEQ_DIR)/final.gds
SEQ_SPEF      = $(SEQ_DIR)/final.spef
SEQ_CHAINS    = $(SEQ_DIR)/scan_chains.txt
SEQ_VIEW_DIR  = $(SEQ_DIR)/views
SEQ_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(SEQ_VIEW_DIR)/$(DESIGN)_$(corner).lib)
SEQ_RTL_FILES = $(patsubst rtl/%,$(SEQ_SRC)/rtl/%,$(RTL_FILES))

# The count registers, their logic and the header select, in island 21
SEQ_SPARES    = spare_i21_bufx4_0 spare_i21_bufx2_0 spare_i21_nand2x1_* spare_i21_nor2x1_* \
  spare_i21_xnor2x2_* spare_i21_xor2x2_0 spare_i21_aoi21x1_* spare_i21_sdfhx1_* spare_i21_aoi22x1_* \
  spare_i21_invx1_* spare_i21_invx4_0 spare_i21_oai21x1_0

.PHONY: seq-sources seq-synth seq-eco seq-views seq-refresh-views seq-checks seq-tables seq-picture signoff-seq

seq-sources: $(SEQ_DESIGN)
seq-synth:   $(SEQ_SYNTH)
seq-eco:     $(SEQ_DB)
seq-views:   $(SEQ_VIEW_LIBS) $(SEQ_VIEW_DIR)/$(DESIGN).lef

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
SEQ_SOURCE_INPUTS = $(SEQ_ECO)/sources.py $(SEQ_PATCHES) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/*.sv model/*.py)
SEQ_ECO_SCRIPTS   = $(SEQ_ECO)/eco.tcl $(SEQ_ECO)/timing.tcl $(SEQ_ECO)/chains.py flow/eco_extract.tcl

$(eval $(call stamp,seq_sources,,$(SEQ_SOURCE_INPUTS),,$(SEQ_DESIGN)))
$(eval $(call stamp,seq_synth,seq_sources,flow/synth.tcl $(KIT_SCRIPTS),YOSYS_VERSION,$(SEQ_SYNTH)))
SEQ_OUTPUTS = $(SEQ_DB) $(SEQ_DEF) $(SEQ_NETLIST) $(SEQ_GDS) $(SEQ_SPEF) $(SEQ_CHAINS)

$(eval $(call stamp,seq_eco,finish,$(SEQ_ECO_SCRIPTS) $(KIT_SCRIPTS) $(FLOW_SDC),$(BACK_TOOLS) KLAYOUT_VERSION,$(SEQ_OUTPUTS)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,seq_views_$(corner),seq_eco,flow/views.tcl $(KIT_SCRIPTS) $(VIEWS_SDC),$(BACK_TOOLS),$(SEQ_VIEW_DIR)/$(DESIGN)_$(corner).lib $(SEQ_VIEW_DIR)/$(DESIGN)_$(corner).spef)))

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
# The RTL and the bench of release 1.5 stay as they are; the change lives in
# its patches, applied to a copy.
$(SEQ_DESIGN): $(STAMP_DIR)/seq_sources | $(LOG_DIR)
	$(STAGE) seq_sources $(PYTHON) $(SEQ_ECO)/sources.py --out $(SEQ_SRC)

# The equivalence check compares the changed layout with this netlist.
$(SEQ_SYNTH): $(STAMP_DIR)/seq_synth | $(SEQ_DESIGN)
	@mkdir -p $(SEQ_REPORTS) $(SEQ_LOGS)
	$(STAGE) seq_synth env RTL_FILES="$(SEQ_RTL_FILES)" SYNTH_NETLIST=$@ REPORT_DIR=$(SEQ_REPORTS) \
	  yosys -q -l $(SEQ_LOGS)/synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# It reads release 1.5's final database and writes its own, with the
# extraction, the timing of the new paths and the chain file.
$(SEQ_OUTPUTS) &: $(STAMP_DIR)/seq_eco | $(FINAL_DB) $(SCAN_CHAINS)
	@mkdir -p $(SEQ_REPORTS) $(SEQ_LOGS)
	$(STAGE) seq_eco env SEQ_START_DB=$(FINAL_DB) SEQ_CHAINS_START=$(SCAN_CHAINS) SEQ_DB=$(SEQ_DB) \
	  SEQ_DEF=$(SEQ_DEF) SEQ_NETLIST=$(SEQ_NETLIST) SEQ_GDS=$(SEQ_GDS) SEQ_SPEF=$(SEQ_SPEF) \
	  SEQ_CHAINS=$(SEQ_CHAINS) SEQ_REPORT_DIR=$(SEQ_REPORTS) SEQ_LOG_DIR=$(SEQ_LOGS) \
	  $(BACKEND_ROAD) -log $(SEQ_LOGS)/eco.log $(SEQ_ECO)/eco.tcl

# ----------------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------------
SEQ_VIEW_ENV = FINAL_DB=$(SEQ_DB) VIEW_DIR=$(SEQ_VIEW_DIR)

$(SEQ_VIEW_DIR)/$(DESIGN)_%.lib $(SEQ_VIEW_DIR)/$(DESIGN)_%.spef: $(STAMP_DIR)/seq_views_% | $(SEQ_DB)
	$(STAGE) seq_views_$* env $(SEQ_VIEW_ENV) VIEW_CORNER=$* $(BACKEND_ROAD) -log $(SEQ_LOGS)/views_$*.log flow/views.tcl

$(SEQ_VIEW_DIR)/$(DESIGN).lef: flow/views.tcl $(SEQ_DB)
	env $(SEQ_VIEW_ENV) VIEW_STEP=abstract $(BACKEND_ROAD) -log $(SEQ_LOGS)/views_abstract.log flow/views.tcl

$(SEQ_VIEW_DIR)/$(DESIGN)_%.sdc: flow/views.tcl constraints/%.sdc $(SEQ_DB) $(SEQ_VIEW_DIR)/$(DESIGN)_SS.lib
	env $(SEQ_VIEW_ENV) VIEW_STEP=constraints VIEW_MODE=$* $(BACKEND_ROAD) -log $(SEQ_LOGS)/views_$*.log flow/views.tcl

SEQ_VIEWS = $(SEQ_VIEW_LIBS) $(SEQ_VIEW_DIR)/$(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(SEQ_VIEW_DIR)/$(DESIGN)_$(mode).sdc)

seq-views: $(SEQ_VIEWS)
	cp $(SEQ_GDS) $(SEQ_VIEW_DIR)/$(DESIGN).gds
	cp $(SEQ_NETLIST) $(SEQ_VIEW_DIR)/$(DESIGN).v
	cp $(SEQ_CHAINS) $(SEQ_VIEW_DIR)/$(DESIGN)_scan_chains.txt

seq-refresh-views: $(SEQ_VIEW_DIR)/$(DESIGN).lef $(SEQ_VIEW_LIBS)
	mkdir -p views/seq
	cp $^ views/seq/

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------
# Release 1.5's scripts on the change's database, and the change's own
SEQ_CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --odb $(SEQ_DB) --spef-dir $(SEQ_VIEW_DIR) \
  --design $(DESIGN) --corners $(VIEW_CORNERS) --modes $(MODE_SDCS) --report $(SEQ_REPORTS)/clock_report.txt
SEQ_SLVT_SHARE   = openroad -python -exit scripts/slvt_share.py $(SEQ_DB) $(SEQ_REPORTS)/slvt_share.txt
SEQ_HOLD_BUFFERS = openroad -python -exit scripts/hold_buffers.py $(SEQ_DB) $(SEQ_REPORTS)/hold_buffers.txt
SEQ_SCAN_SHIFT   = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SEQ_NETLIST) --chains $(SEQ_CHAINS) \
  --work $(SEQ_DIR)/scan_sim --report $(SEQ_REPORTS)/scan_shift.txt
SEQ_RESET_SIM    = $(PYTHON) scripts/reset_sim.py --build $(SEQ_DIR)/reset_sim --replace $(SEQ_SRC)/rtl/packer.sv
SEQ_FEED_POINTS  = openroad -python -exit scripts/feed_points.py $(SEQ_DB) $(SEQ_CONFIG)
SEQ_SPARE_CELLS  = openroad -python -exit scripts/spare_cells.py $(SEQ_REPORTS)/spare_cells.txt \
  $(foreach name,$(SEQ_SPARES),--used '$(name)') final=$(SEQ_DB)
SEQ_TREE_LENGTH  = $(MAKE) --no-print-directory tree-length TREE_DB=$(SEQ_DB) TREE_SOURCE=routed \
  TREE_REPORT=$(SEQ_REPORTS)/tree_length.txt
SEQ_TOUCHED_NETS = $(PYTHON) $(SEQ_ECO)/touched_nets.py $(FINAL_DEF) $(SEQ_DEF) \
  $(SEQ_REPORTS)/seq_changed_nets.txt $(SEQ_REPORTS)/touched_nets.txt
SEQ_MARGINS      = $(PYTHON) $(SEQ_ECO)/margins.py --start $(BUILD_DIR) --change $(SEQ_DIR) \
  --report $(SEQ_REPORTS)/margins.txt

# All of them run, and the target fails if any did. The margins need the
# sign-off's report, so they come after it.
seq-checks: $(SEQ_DB) $(SEQ_NETLIST) $(SEQ_VIEWS) $(SEQ_DESIGN)
	status=0; \
	$(STAMP) time seq-clock-report $(SEQ_CLOCK_REPORT) || status=1; \
	$(STAMP) time seq-slvt-share $(SEQ_SLVT_SHARE) || status=1; \
	$(STAMP) time seq-hold-buffers $(SEQ_HOLD_BUFFERS) || status=1; \
	$(STAMP) time seq-scan-shift $(SEQ_SCAN_SHIFT) || status=1; \
	$(STAMP) time seq-reset-sim $(SEQ_RESET_SIM) || status=1; \
	$(STAMP) time seq-feed-points $(SEQ_FEED_POINTS) || status=1; \
	$(STAMP) time seq-spare-cells $(SEQ_SPARE_CELLS) || status=1; \
	$(STAMP) time seq-tree-length $(SEQ_TREE_LENGTH) || status=1; \
	$(STAMP) time seq-touched-nets $(SEQ_TOUCHED_NETS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------
# It runs beside the own checks, as release 1.5's does, and its integration
# tables replace release 1.5's, since they describe the block as delivered.
SEQ_SIGNOFF_ARGS ?= --record

signoff-seq: $(SEQ_DB) $(SEQ_SYNTH) $(SEQ_DESIGN) seq-views
	status=0; \
	$(MAKE) --no-print-directory seq-refresh-views || status=1; \
	$(STAMP) time signoff-seq signoff run $(SEQ_CONFIG) -D build=$(BUILD_DIR) -D seq=$(SEQ_DIR) -j $(THREADS) \
	  $(SEQ_SIGNOFF_ARGS) --out $(SEQ_DIR)/signoff > $(SEQ_LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory seq-checks || status=1; \
	wait $$signoff_pid || status=1; \
	tail -n 40 $(SEQ_LOGS)/signoff.log; \
	$(STAMP) time seq-margins $(SEQ_MARGINS) || status=1; \
	$(STAMP) time seq-tables $(MAKE) --no-print-directory seq-tables || status=1; \
	exit $$status

# The integration tables of the block as delivered
seq-tables: $(SEQ_VIEWS)
	@mkdir -p $(TABLE_DIR)
	$(PYTHON) scripts/port_table.py --libs $(SEQ_VIEW_LIBS) --sdc $(SEQ_VIEW_DIR)/$(DESIGN)_func.sdc \
	  --limits signoff/$(DESIGN).limits.toml --run $(RUN) --commit $(RUN_COMMIT) \
	  --out $(TABLE_DIR)/port_table.rst
	$(PYTHON) scripts/handoff_tables.py --lef $(SEQ_VIEW_DIR)/$(DESIGN).lef --chains $(SEQ_CHAINS) \
	  --clock-report $(SEQ_REPORTS)/clock_report.txt --hold-buffers $(SEQ_REPORTS)/hold_buffers.txt \
	  --signoff $(SEQ_DIR)/signoff --config $(SEQ_CONFIG) --limits signoff/$(DESIGN).limits.toml \
	  --run $(RUN) --commit $(RUN_COMMIT) --out-dir $(TABLE_DIR)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The changed layout, with the used island in red
seq-picture: $(SEQ_DIR)/final.png

$(SEQ_DIR)/final.png: flow/picture.py $(SEQ_DEF)
	PICTURE_USED_ISLANDS=i21 $(PYTHON_EXE) flow/picture.py $(SEQ_DEF) $@ $(SEQ_DIR)/final_legend.txt
