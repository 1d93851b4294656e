# ============================================================================
# eco.tcl   Timing ECO on the routed database
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Corners and routed database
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

read_db $::env(ROUTE_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules for every corner.
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $::env(ROUTE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1     > $reports/eco_slack_before.txt
report_worst_slack -min -digits 1    >> $reports/eco_slack_before.txt
report_tns -digits 1                 >> $reports/eco_slack_before.txt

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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
set hold_cells [get_lib_cells */HB*xp67*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent 2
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

# ----------------------------------------------------------------------------
# Detailed route again
# ----------------------------------------------------------------------------
# Every signal net is routed again along its guides. In run pass7 an
# incremental route of the changed nets, and of every net within 5 um of a
# changed cell, stopped twice at a scan enable pin without an access point
# (DRT-1231).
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
