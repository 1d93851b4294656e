# ============================================================================
# hold.tcl   Hold repair at the fast corner alone
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Fast corner, database and constraints
# ----------------------------------------------------------------------------
# The fast corner is the only one loaded. With the slow corner beside it,
# the report clock takes the slow corner's latency up to its gate at the
# fast corner too, and its first registers read hold misses of 30 to 60 ps
# that do not exist one corner at a time.
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat [string map {_SS_ _FF_} $repair_libs] $macro_libs] {
  read_liberty $lib
}

set stage   $::env(HOLD_STAGE)
set reports $::env(REPORT_DIR)
read_db $::env(HOLD_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold reports open with their constraints, which are no sign-off mode.
set report_scope [join [list \
  "Constraints: $::env(FLOW_SDC) at FF, the func mode with scan_en left free, so the scan paths are timed at the functional period too" \
  "Left out: setup, the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) and the SS and TT corners, which the sign-off times"] \n]
proc report_scope {file} {
  set handle [open $file w]
  puts $handle $::report_scope
  close $handle
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  groute {
    # The global route's own segments are read back, for a report only. An
    # incremental route started from them stopped at GRT-0229 (an edge usage
    # of 65535) in run pass9a, and the database's guides are coarser than
    # the routes. Fast hold is therefore repaired after the tree and in the
    # ECO, and judged here.
    set_estimate_rc
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    read_global_route_segments $::env(GROUTE_SEGMENTS)
    estimate_parasitics -global_routing
    report_scope $reports/groute_hold_fast.txt
    report_scope $reports/groute_hold_fast_paths.txt
    report_worst_slack -min -digits 1 >> $reports/groute_hold_fast.txt
    report_tns -min -digits 1         >> $reports/groute_hold_fast.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 >> $reports/groute_hold_fast_paths.txt
    exit
  }
  eco - eco2 {
    read_spef $::env(HOLD_SPEF)
    global_route -start_incremental
  }
  default {
    error "HOLD_STAGE $stage is none of cts, groute, eco, eco2"
  }
}

report_scope $reports/${stage}_hold_fast_before.txt
report_worst_slack -min -digits 1 >> $reports/${stage}_hold_fast_before.txt
report_tns -min -digits 1         >> $reports/${stage}_hold_fast_before.txt
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set margins [dict create \
  cts    {10 10} \
  eco    {5 2} \
  eco2   {5 2}]
lassign [dict get $margins $stage] hold_margin buffer_percent

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The HB delay cells serve hold repair only.
set hold_cells [get_lib_cells */HB*xp67*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
set_dont_use $hold_cells

# On a routed database only the new cells move.
set locked {}
if {$stage ne "cts"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED" && \
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

switch $stage {
  cts {
    estimate_parasitics -placement
  }
  eco - eco2 {
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_hold.rpt
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_scope $reports/${stage}_hold_fast.txt
report_scope $reports/${stage}_hold_fast_paths.txt
report_worst_slack -min -digits 1 >> $reports/${stage}_hold_fast.txt
report_tns -min -digits 1         >> $reports/${stage}_hold_fast.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $reports/${stage}_hold_fast_paths.txt

# The repair may leave a miss it cannot mend, but never a worse one.
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$after < $before && $after < $hold_margin} {
  error [format "fast hold slack fell from %.1f to %.1f ps in repair" $before $after]
}

write_db $::env(HOLD_OUTPUT)
