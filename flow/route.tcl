# ============================================================================
# route.tcl   Global route, timing at route, antennas, detailed route
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Slow corner, database and constraints
# ----------------------------------------------------------------------------
# The fast corner has a session of its own (see cts.tcl).
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] {
  read_liberty $lib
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
set_estimate_rc

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

set reports $::env(REPORT_DIR)
source flow/tree_length.tcl

# Slack reports open with their constraints, which are no sign-off mode.
set report_scope [join [list \
  "Constraints: $::env(FLOW_SDC) at SS, the func mode with scan_en left free, so the scan paths are timed at the functional period too" \
  "Left out: the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) and the TT and FF corners, which the sign-off times"] \n]
proc report_scope {file} {
  set handle [open $file w]
  puts $handle $::report_scope
  close $handle
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry the grid. Clocks take M5 to M7,
# so that their horizontal runs go on M6.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers  $::env(CLOCK_ROUTING_LAYERS)
set_routing_layers -signal $signal_layers -clock $clock_layers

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
  report_scope $reports/groute_slack_before.txt
  report_worst_slack -max -digits 1    >> $reports/groute_slack_before.txt
  report_worst_slack -min -digits 1    >> $reports/groute_slack_before.txt
  report_tns -digits 1                 >> $reports/groute_slack_before.txt

  # Repair against routed wires. Every change is routed again incrementally.
  # Buffers are not removed: in run pass9a, with 24 removed, the incremental
  # route stopped at GRT-0229 (an edge usage of 65535).
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 30 -skip_buffer_removal
  set hold_cells [get_lib_cells */HB*xp67*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use $hold_cells
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt} message]} {
    puts "Incremental global route failed ($message), so every net is routed again"
    global_route \
      -congestion_iterations     100 \
      -congestion_report_file    $reports/groute_congestion_repair.rpt
  }

  # Second repair round
  # The round's buffers move in legalization and take new routes, which in
  # runs pass17 and pass18 took the estimate from +5.2 to -93.1 ps and left
  # the detailed route at -58.9 ps. A second round on the new routes mends
  # what the first one left, and is judged the same way.
  estimate_parasitics -global_routing
  report_scope $reports/groute_slack_round1.txt
  report_worst_slack -max -digits 1    >> $reports/groute_slack_round1.txt
  report_tns -digits 1                 >> $reports/groute_slack_round1.txt
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 30 -skip_buffer_removal
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    set_dont_use $hold_cells
    detailed_placement
    if {[catch {global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair2.rpt} message]} {
      puts "Incremental global route failed ($message), so every net is routed again"
      global_route \
        -congestion_iterations     100 \
        -congestion_report_file    $reports/groute_congestion_repair2.rpt
    }
  }

  # --------------------------------------------------------------------------
  # Clock tree nets routed again on their own
  # --------------------------------------------------------------------------
  # The tree's nets may use M5 to M7 only, so M6 is their one horizontal
  # layer, and the router serves them among the signals. In the middle of
  # the logic band the signals fill M6 to 95% and more, and in run pass17
  # the net clk_mid_53_out lost its way there: 131.1 um of guides up to the
  # north edge and back for pins 37.6 um apart, which took the skew to
  # 84.7 ps at SS (43.9 ps in release 1.3). Two more nets (clk_mid_58_out,
  # clk_pad_155_out) went the long way too. A tree net whose guides pass 0.9
  # of its length limit (tree_length.tcl) is routed again in a session of its
  # own, in which every other net is set aside, so that it finds the clock
  # layers as the grid leaves them. The detailed router then fits it beside
  # the signals in the capacity that the layer adjustments keep back (15% of
  # M6). The router's own copy of the routes, which the parasitic estimate
  # below reads, keeps the shared route.
  #
  # The band is there because the detailed route can add length that no
  # later stage takes back: in run pass20 clk_mid_13_out went from 48.5 um
  # of guides to 48.8 um routed, against a limit of 49.0 um. The second
  # route's guides replace the shared route's only where they are shorter.
  # Otherwise, and where the session fails, the shared route's guides stay,
  # and only a net over its limit fails the check below.
  check_tree_length $reports/groute_tree_length_shared.txt guides
  set tree_band 0.9
  set again  {}
  set shared [dict create]
  foreach row [tree_length_table guides] {
    lassign $row name pins span length limit
    if {$length > $tree_band * $limit} {
      lappend again $name
      dict set shared $name [list $length $limit]
    }
  }

  set seconds [dict create]
  if {[llength $again]} {
    set copy    $::env(BUILD_DIR)/groute_tree_copy.odb
    set listing $::env(BUILD_DIR)/groute_tree_guides.txt
    file delete $listing
    write_db $copy
    if {[catch {exec env TREE_ROUTE_DB=$copy TREE_ROUTE_GUIDES=$listing TREE_ROUTE_NETS=[join $again " "] \
        openroad -no_init -exit -threads [ord::thread_count] \
        -log $::env(BUILD_DIR)/logs/groute_tree.log flow/tree_route.tcl >@ stdout 2>@ stderr} message]} {
      puts "Tree route session failed ($message), so the shared route is kept"
    }
    file delete $copy

    # Second route guides, one a line. A listing that does not parse is
    # dropped whole.
    if {[file exists $listing]} {
      set handle [open $listing]
      foreach line [split [string trim [read $handle]] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 9} {
          puts "Tree route: unparsed line in $listing ($line), so the shared route is kept"
          set seconds [dict create]
          break
        }
        dict lappend seconds [lindex $words 0] [lrange $words 1 end]
      }
      close $handle
    }
  }

  # Shorter guides kept
  set tech   [ord::get_db_tech]
  set handle [open $reports/groute_tree_route.txt w]
  puts $handle [format "Clock tree nets past %.2f of their limit, routed again on their own" $tree_band]
  puts $handle [format "%-32s %9s %9s %9s %s" net limit_um shared_um second_um kept]
  foreach name $again {
    lassign [dict get $shared $name] length limit
    set net [[ord::get_db_block] findNet $name]
    set kept   shared
    set second -
    if {[dict exists $seconds $name]} {
      set run 0
      foreach guide [dict get $seconds $name] {
        lassign $guide layer via x0 y0 x1 y1 congested to_term
        set run [expr {$run + max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
      }
      set second [format %.3f [ord::dbu_to_microns $run]]
      if {$run < [tree_length_guides $net]} {
        $net clearGuides
        foreach guide [dict get $seconds $name] {
          lassign $guide layer via x0 y0 x1 y1 congested to_term
          set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
            [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
          $created setIsConnectedToTerm $to_term
        }
        set kept second
      }
    }
    puts $handle [format "%-32s %9.3f %9.3f %9s %s" $name $limit $length $second $kept]
    puts [format "Clock tree net %s routed again: %.3f um shared, %s um second, %s guides kept" \
      $name $length $second $kept]
  }
  close $handle

  # --------------------------------------------------------------------------
  # Clock tree layers
  # --------------------------------------------------------------------------
  # The router keeps the tree's nets on the clock layers only while those
  # have room. In run pass7 the grid's via landings crowded M6, and 0.9 mm of
  # the tree's 9.5 mm went to M4 instead, which made its insertion 30 ps
  # longer than in pass8. The tree is every clock net that drives no register
  # or SRAM. Leaf nets take the signal layers, as the router treats them as
  # signals. A guide's run is its length past one gcell, so pin stacks count
  # nothing.
  set clock_spill_limit 5.0
  set tech [ord::get_db_tech]
  lassign [split $clock_layers -] clock_bottom clock_top
  set lowest  [[$tech findLayer $clock_bottom] getRoutingLevel]
  set highest [[$tech findLayer $clock_top] getRoutingLevel]
  set runs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || \
          ([$master isSequential] && ![string match ICG* [$master getName]]))} {
        set leaf 1
      }
    }
    set kind [expr {$leaf ? "leaf" : "tree"}]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set run [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      dict incr runs [list $kind [[$guide getLayer] getName]] $run
    }
  }
  set handle [open $reports/groute_clock_layers.txt w]
  puts $handle [format "%-5s %-5s %10s" nets layer "run um"]
  set inside  0
  set outside 0
  foreach key [lsort [dict keys $runs]] {
    lassign $key kind layer
    set run [dict get $runs $key]
    puts $handle [format "%-5s %-5s %10.1f" $kind $layer [ord::dbu_to_microns $run]]
    if {$kind eq "tree"} {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level >= $lowest && $level <= $highest} {
        incr inside $run
      } else {
        incr outside $run
      }
    }
  }
  set spill [expr {100.0 * $outside / max(1, $inside + $outside)}]
  puts $handle [format "tree outside %s: %.1f%% of its run, limit %.1f%%" $clock_layers $spill $clock_spill_limit]

  # Trunk nets one by one. In run pass9 the whole tree kept 97% of its run
  # on the clock layers, yet the root's net alone had 40% of its run on M4.
  set trunk_spill 0
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clk_trunk_\S+_out$} [$net getName]]} {
      continue
    }
    set inside_net  0
    set outside_net 0
    foreach guide [$net getGuides] {
      set box   [$guide getBox]
      set run   [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
      set level [[$guide getLayer] getRoutingLevel]
      if {$level >= $lowest && $level <= $highest} {
        incr inside_net $run
      } else {
        incr outside_net $run
      }
    }
    set share [expr {100.0 * $outside_net / max(1, $inside_net + $outside_net)}]
    puts $handle [format "trunk %-24s run %7.1f um, outside %s %5.1f%%" [$net getName] \
      [ord::dbu_to_microns [expr {$inside_net + $outside_net}]] $clock_layers $share]
    if {$share > $clock_spill_limit} {
      incr trunk_spill
    }
  }

  # A spill is recorded, not fatal, so that the run goes on to sign-off;
  # make signoff fails on the FAIL line.
  if {$spill > $clock_spill_limit || $trunk_spill} {
    puts $handle "FAIL clock tree run outside its layers"
    puts [format "clock tree: %.1f%% of its run lies outside %s, %d trunk nets over %.1f%%" \
      $spill $clock_layers $trunk_spill $clock_spill_limit]
  } else {
    puts $handle "PASS clock tree run within its layers"
  }
  close $handle

  # --------------------------------------------------------------------------
  # Clock tree route lengths
  # --------------------------------------------------------------------------
  # Every tree net's guides against the span of its pins (tree_length.tcl),
  # after the nets above were routed again. A net still over its limit stops
  # the stage here, before the detailed route, with the nets named.
  set tree_over [check_tree_length $reports/groute_tree_length.txt guides]

  estimate_parasitics -global_routing
  report_scope $reports/groute_slack.txt
  report_scope $reports/groute_setup.txt
  report_scope $reports/groute_hold.txt
  report_worst_slack -max -digits 1    >> $reports/groute_slack.txt
  report_worst_slack -min -digits 1    >> $reports/groute_slack.txt
  report_tns -digits 1                 >> $reports/groute_slack.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/groute_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $reports/groute_hold.txt

  if {$tree_over} {
    error "clock tree: [exec tail -1 $reports/groute_tree_length.txt]"
  }
  write_db $::env(GROUTE_DB)
  set ::env(GROUTE_SEGMENTS) $::env(BUILD_DIR)/groute_segments.txt
  write_global_route_segments $::env(GROUTE_SEGMENTS)

  # Fast hold is judged in a session of its own; a failure there leaves its
  # report missing, which the stage table then shows.
  set ::env(HOLD_STAGE)  groute
  set ::env(HOLD_INPUT)  $::env(GROUTE_DB)
  set ::env(HOLD_OUTPUT) $::env(GROUTE_DB)
  if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] \
      -log $::env(BUILD_DIR)/logs/groute_hold.log flow/hold.tcl >@ stdout 2>@ stderr} message]} {
    puts "Fast hold report at global route failed: $message"
  }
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

# The tree's routed lengths, recorded (tree_length.tcl), with every net
# within 5% of its limit listed with its cause
check_tree_length $reports/route_tree_length.txt routed $reports/groute_tree_route.txt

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

# ----------------------------------------------------------------------------
# Routed timing at the slow corner
# ----------------------------------------------------------------------------
read_spef $::env(ROUTE_SPEF)
report_scope $reports/route_slack.txt
report_scope $reports/route_setup.txt
report_worst_slack -max -digits 1    >> $reports/route_slack.txt
report_worst_slack -min -digits 1    >> $reports/route_slack.txt
report_tns -digits 1                 >> $reports/route_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/route_setup.txt
