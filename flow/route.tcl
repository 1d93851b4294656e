# ============================================================================
# route.tcl   Global route, timing at route, antennas, detailed route
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Corners, database and constraints
# ----------------------------------------------------------------------------
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
set corner_libs [dict create \
  slow [concat $repair_libs $macro_libs] \
  fast [concat [string map {_SS_ _FF_} $repair_libs] $macro_libs]]

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $::env(CTS_DB)
} else {
  read_db $::env(GROUTE_DB)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry the grid. Clocks take M5 to M7,
# so that their horizontal runs go on M6.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers  $::env(CLOCK_ROUTING_LAYERS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# M2 and M3 carry the cells' pin access, so they are reserved most.
set layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.20
  M6 0.15
  M7 0.15
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route and timing there
# ----------------------------------------------------------------------------
if {$step eq "global"} {
  global_route \
    -congestion_iterations     100 \
    -congestion_report_file    $reports/groute_congestion.rpt \
    -verbose

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1     > $reports/groute_slack_before.txt
  report_worst_slack -min -digits 1    >> $reports/groute_slack_before.txt
  report_tns -digits 1                 >> $reports/groute_slack_before.txt

  # Repair against routed wires. Every change is routed again incrementally.
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 30
  set hold_cells [get_lib_cells */HB*xp67*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1     > $reports/groute_slack.txt
  report_worst_slack -min -digits 1    >> $reports/groute_slack.txt
  report_tns -digits 1                 >> $reports/groute_slack.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/groute_hold.txt

  write_db $::env(GROUTE_DB)
  exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {![grt::have_routes]} {
  error "$::env(GROUTE_DB) holds no global route"
}

# The kit's technology file holds no antenna rules and no diode cell, so the
# check is run and written down, and repair has nothing to insert.
check_antennas -report_file $reports/antenna_global.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc            $reports/route_drc.rpt \
  -drc_report_iter_step  5 \
  -droute_end_iter       64 \
  -verbose               1

check_antennas -report_file $reports/antenna.txt

write_db $::env(ROUTE_DB)

# ----------------------------------------------------------------------------
# Parasitics for the ECO
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it comes after
# the database is written, and the ECO reads its result from a file. The
# rules hold no via resistance, so the cuts take the platform's figures
# (ohms).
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
write_spef $::env(ROUTE_SPEF)
