# ============================================================================
# eco2.tcl   Second timing ECO on the routed database of the first
# ============================================================================

# The first ECO routes every signal net again, and its routes moved timing
# by up to 15 ps and left long nets over the slew limit (run pass9: setup
# -9.1 ps, FF hold -8.8 ps at est_data, 33 pins over the slew limit at FF).
# A second round repairs the same way on the first ECO's own extracted
# parasitics. It runs eco.tcl with the first ECO's database as its input,
# and keeps its reports in reports/eco2.
set reports $::env(REPORT_DIR)/eco2
file mkdir $reports
set spef $::env(BUILD_DIR)/eco.spef

# ----------------------------------------------------------------------------
# Extraction and routed timing of the first ECO
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO2_STEP)] && $::env(ECO2_STEP) eq "extract"} {
  source flow/libraries.tcl
  source $platform_dir/liberty_suppressions.tcl
  read_db $::env(ECO_DB)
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

if {[info exists ::env(ECO2_STEP)] && $::env(ECO2_STEP) eq "timing"} {
  source flow/libraries.tcl
  source $platform_dir/liberty_suppressions.tcl
  set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
  foreach lib [concat $repair_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(ECO_DB)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1     > $reports/route_slack.txt
  report_worst_slack -min -digits 1    >> $reports/route_slack.txt
  report_tns -digits 1                 >> $reports/route_slack.txt
  exit
}

foreach step {extract timing} {
  set ::env(ECO2_STEP) $step
  exec openroad -no_init -exit -threads [ord::thread_count] \
    -log $::env(BUILD_DIR)/logs/eco2_$step.log flow/eco2.tcl >@ stdout 2>@ stderr
}
unset ::env(ECO2_STEP)

# ----------------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------------
set ::env(REPORT_DIR) $reports
set ::env(ROUTE_DB)   $::env(ECO_DB)
set ::env(ROUTE_SPEF) $spef
set ::env(ECO_DB)     $::env(ECO2_DB)
source flow/eco.tcl
