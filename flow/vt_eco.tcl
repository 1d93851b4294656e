# ============================================================================
# vt_eco.tcl   Threshold swaps on the routed database for setup
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set reports $::env(REPORT_DIR)
set logs    $::env(BUILD_DIR)/logs
set spef    $::env(BUILD_DIR)/eco2.spef

# ----------------------------------------------------------------------------
# Extraction of the ECO's routes
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes no database (see route.tcl).
if {[info exists ::env(VT_ECO_STEP)] && $::env(VT_ECO_STEP) eq "extract"} {
  read_db $::env(ECO2_DB)
  set cut_resistance {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6 8.2
    V7 8.2
    V8 6.3
  }
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set ::env(VT_ECO_STEP) extract
exec openroad -no_init -exit -threads [ord::thread_count] \
  -log $logs/vt_eco_extract.log flow/vt_eco.tcl >@ stdout 2>@ stderr
unset ::env(VT_ECO_STEP)

# ----------------------------------------------------------------------------
# Slow corner, database and constraints
# ----------------------------------------------------------------------------
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] {
  read_liberty $lib
}

read_db $::env(ECO2_DB)
source $platform_dir/setRC.tcl
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

report_worst_slack -max -digits 1     > $reports/vt_eco_slack_before.txt
report_worst_slack -min -digits 1    >> $reports/vt_eco_slack_before.txt
report_tns -digits 1                 >> $reports/vt_eco_slack_before.txt

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# The ECO's new cells and detours leave a few paths short of setup once
# routed (run pass9's first ECO read -9.1 ps after its route). A cell of another threshold has
# the same footprint and pins, so a swap needs no routing and the routes
# stay as they are.
# The global router follows every swap (without its incremental mode the
# resizer's callback crashed). It reroutes the guides of swapped cells' nets
# only, and the detailed routes are left as they are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 \
  -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
global_route -end_incremental -congestion_report_file $reports/vt_eco_congestion.rpt

report_worst_slack -max -digits 1     > $reports/vt_eco_slack.txt
report_worst_slack -min -digits 1    >> $reports/vt_eco_slack.txt
report_tns -digits 1                 >> $reports/vt_eco_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/vt_eco_setup.txt

write_db $::env(VT_ECO_DB)
