# ============================================================================
# eco_extract.tcl   Extraction and routed timing of an ECO round
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set tag     $::env(ECO_TAG)
set reports $::env(REPORT_DIR)
set step    [expr {[info exists ::env(ECO_EXTRACT_STEP)] ? $::env(ECO_EXTRACT_STEP) : "extract"}]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so this session
# writes no database (see route.tcl). The rules hold no via resistance.
if {$step eq "extract"} {
  read_db $::env(ECO_EXTRACT_DB)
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
  write_spef $::env(ECO_EXTRACT_SPEF)

  foreach corner {SS FF} {
    set ::env(ECO_EXTRACT_STEP) $corner
    exec openroad -no_init -exit -threads [ord::thread_count] \
      -log $::env(BUILD_DIR)/logs/${tag}_timing_$corner.log flow/eco_extract.tcl >@ stdout 2>@ stderr
  }
  exit
}

# ----------------------------------------------------------------------------
# Routed timing, one corner a session
# ----------------------------------------------------------------------------
set libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat [string map [list _SS_ _${step}_] $libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_EXTRACT_DB)
read_spef $::env(ECO_EXTRACT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Slack reports open with their constraints, which are no sign-off mode.
set other_corners [expr {$step eq "SS" ? "TT and FF corners" : "SS and TT corners"}]
set report_scope [join [list \
  "Constraints: $::env(FLOW_SDC) at $step, the func mode with scan_en left free, so the scan paths are timed at the functional period too" \
  "Left out: the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) and the $other_corners, which the sign-off times"] \n]
proc report_scope {file} {
  set handle [open $file w]
  puts $handle $::report_scope
  close $handle
}

if {$step eq "SS"} {
  report_scope $reports/${tag}_routed_slack.txt
  report_scope $reports/${tag}_routed_setup.txt
  report_worst_slack -max -digits 1    >> $reports/${tag}_routed_slack.txt
  report_worst_slack -min -digits 1    >> $reports/${tag}_routed_slack.txt
  report_tns -digits 1                 >> $reports/${tag}_routed_slack.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/${tag}_routed_setup.txt
  report_check_types -max_slew -violators -digits 1 > $reports/${tag}_routed_slew_SS.txt
} else {
  report_scope $reports/${tag}_routed_hold_fast.txt
  report_scope $reports/${tag}_routed_hold_fast_paths.txt
  report_worst_slack -min -digits 1    >> $reports/${tag}_routed_hold_fast.txt
  report_tns -min -digits 1            >> $reports/${tag}_routed_hold_fast.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $reports/${tag}_routed_hold_fast_paths.txt
  report_check_types -max_slew -violators -digits 1 > $reports/${tag}_routed_slew_FF.txt
}
