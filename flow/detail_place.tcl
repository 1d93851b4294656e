# ============================================================================
# detail_place.tcl   Port buffers, design rule repair and legal placement
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(SPARES_DB)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $dont_use_cells

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis maps every constant onto one tie cell. In run pass9 the tie-low
# net reached six pins over 298 um, and its far pin saw a slew of 617 ps.
# Each load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Port buffers and design rules
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Timing at the slow corner with ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# The path reports open with their constraints, which are no sign-off mode.
set scope [join [list \
  "Constraints: $::env(FLOW_SDC) at SS with ideal clocks, the func mode with scan_en left free, so the scan paths are timed at the functional period too" \
  "Left out: the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) and the TT and FF corners, which the sign-off times"] \n]
foreach name {placed_setup_paths placed_hold_paths} {
  set handle [open $reports/$name.txt w]
  puts $handle $scope
  close $handle
}
puts $scope

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/placed_hold_paths.txt

# Worst setup slack by the unit at each end of a path. A unit is the first
# level of the hierarchy named u_*, and "top" holds the top's own registers
# and the ports.
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set slack [sta::time_sta_ui [$path slack]]
  set ends [list [[[$path path] start_path] pin] [$path pin]]
  foreach pin $ends side {from to} {
    set unit top
    foreach level [lrange [split [get_full_name $pin] .] 0 end-1] {
      if {[string match u_* $level]} {
        set unit $level
        break
      }
    }
    set key [list $side $unit]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
  }
}

set handle [open $reports/placed_slack_by_unit.txt w]
puts $handle [format "%-4s  %-24s  %9s  %9s" side unit "worst ps" endpoints]
foreach key [lsort [dict keys $worst]] {
  puts $handle [format "%-4s  %-24s  %9.1f  %9d" {*}$key [dict get $worst $key] [dict get $count $key]]
}
close $handle

write_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
