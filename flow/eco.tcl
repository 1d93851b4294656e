# ============================================================================
# eco.tcl   Timing ECO on the routed database
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

set reports $::env(REPORT_DIR)
set logs    $::env(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
# Hold buffers go in first, in a session of the fast corner alone (see
# cts.tcl), so that the setup repair below judges the database that will be
# routed. No design is loaded here until that session has ended.
set hold_db $::env(BUILD_DIR)/eco_hold.odb
set ::env(HOLD_STAGE)  eco
set ::env(HOLD_INPUT)  $::env(ROUTE_DB)
set ::env(HOLD_OUTPUT) $hold_db
exec openroad -no_init -exit -threads [ord::thread_count] \
  -log $logs/eco_hold.log flow/hold.tcl >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Slow corner and database
# ----------------------------------------------------------------------------
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] {
  read_liberty $lib
}

read_db $hold_db
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

set block [ord::get_db_block]

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

# The kit has one set of extraction rules for every corner.
read_spef $::env(ROUTE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1     > $reports/eco_slack_before.txt
report_worst_slack -min -digits 1    >> $reports/eco_slack_before.txt
report_tns -digits 1                 >> $reports/eco_slack_before.txt

# Slack of the routed database, which the ECO must keep
proc report_figure {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "worst slack $kind (\[-0-9.\]+)" $text -> value]} {
    error "$file gives no worst slack $kind"
  }
  return $value
}
set routed_setup     [report_figure $reports/route_slack.txt max]
set routed_hold      [report_figure $reports/route_slack.txt min]
set routed_fast_hold [report_figure $reports/eco_hold_fast_before.txt min]

# ----------------------------------------------------------------------------
# Repair with every existing cell held in place
# ----------------------------------------------------------------------------
# Unchanged cells are locked around the legaliser, so only new and resized
# cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Extracted wires are slower than the estimates that the earlier stages
# repaired against, and run route5 had 169 pins over the Liberty slew limit.
# The margins are those of global route, so that the ECO ends with the
# margin that the earlier stages aimed at.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal
set hold_cells [get_lib_cells */HB*xp67*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $hold_cells

# A resized cell is wider, so it stays free to move off its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "ECO: $changed cells new, resized or moved"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Margin kept
# ----------------------------------------------------------------------------
# The slow corner is judged here and the fast corner's hold in a session of
# its own on the repaired database. A worst slack below the routed
# database's is written to eco_margin.txt as a failure, which the stage
# table and make signoff report. The route goes on, so that the rest of the
# sign-off still runs on the database.
report_worst_slack -max -digits 1     > $reports/eco_slack.txt
report_worst_slack -min -digits 1    >> $reports/eco_slack.txt
report_tns -digits 1                 >> $reports/eco_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt

set failures {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $routed_setup} {
  lappend failures [format "setup slack %.1f ps, routed %.1f ps" $setup $routed_setup]
}
if {$hold < $routed_hold} {
  lappend failures [format "slow hold slack %.1f ps, routed %.1f ps" $hold $routed_hold]
}

set repaired_db $::env(BUILD_DIR)/eco_repaired.odb
write_db $repaired_db
set ::env(HOLD_STAGE)  eco_check
set ::env(HOLD_INPUT)  $repaired_db
set ::env(HOLD_LIMIT)  $routed_fast_hold
if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] \
    -log $logs/eco_check.log flow/hold.tcl >@ stdout 2>@ stderr}]} {
  lappend failures "fast hold slack below the routed database's (eco_check.log)"
}

set handle [open $reports/eco_margin.txt w]
foreach failure $failures {
  puts "ECO margin FAILED: $failure"
  puts $handle "FAIL $failure"
}
if {![llength $failures]} {
  puts $handle "PASS worst slacks kept"
}
close $handle

# ----------------------------------------------------------------------------
# Detailed route again
# ----------------------------------------------------------------------------
# Every signal net is routed again along its guides. In run pass7 an
# incremental route of the changed nets, and of every net within 5 um of a
# changed cell, stopped twice at a scan enable pin without an access point
# (DRT-1231).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route \
  -output_drc            $reports/eco_drc.rpt \
  -verbose               1

global_connect
write_db $::env(ECO_DB)
