# ============================================================================
# eco.tcl   Timing ECO round on a routed database
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl
source flow/eco_nets.tcl

set round   $::env(ECO_ROUND)
set tag     [expr {$round == 1 ? "eco" : "eco$round"}]
set reports $::env(REPORT_DIR)
set logs    $::env(BUILD_DIR)/logs
set input   $::env(ECO_INPUT_DB)
set spef    $::env(ECO_INPUT_SPEF)
set output  $::env(ECO_OUTPUT_DB)

proc session {name script} {
  exec openroad -no_init -exit -threads [ord::thread_count] \
    -log $::logs/${::tag}_$name.log $script >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Connectivity of the routed input
# ----------------------------------------------------------------------------
# Only nets whose pins change are routed again. Every other net keeps its
# routing, since in run pass9 a full re-route after the ECO cost 14 ps of
# setup and left long nets over the slew limit.
set ::env(ECO_NETS_DB)   $input
set ::env(ECO_NETS_FILE) $::env(BUILD_DIR)/${tag}_nets_before.txt
session nets flow/eco_nets.tcl
unset ::env(ECO_NETS_DB)

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
# Hold buffers go in first, in a session of the fast corner alone (see
# cts.tcl), so that the setup repair below judges the database that will be
# routed.
set hold_db $::env(BUILD_DIR)/${tag}_hold.odb
set ::env(HOLD_STAGE)  $tag
set ::env(HOLD_INPUT)  $input
set ::env(HOLD_SPEF)   $spef
set ::env(HOLD_OUTPUT) $hold_db
session hold flow/hold.tcl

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

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Slack reports open with their constraints, which are no sign-off mode.
set report_scope [join [list \
  "Constraints: $::env(FLOW_SDC) at SS, the func mode with scan_en left free, so the scan paths are timed at the functional period too" \
  "Left out: the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) and the TT and FF corners, which the sign-off times"] \n]
proc report_scope {file} {
  set handle [open $file w]
  puts $handle $::report_scope
  close $handle
}

# The kit has one set of extraction rules for every corner.
#
# A placement estimate comes first, and the extraction then replaces it on
# every routed net. The estimate makes placement the resizer's source of
# parasitics, so that each net that the round adds or changes is timed with
# its wire estimated from where its cells are placed. Without it such a net
# had no wire at all: in run pass13 the first round met +5.7 ps on its own
# figure and -48.6 ps routed, on the quantizer's state to its far
# configuration copy, where new buffers drove long nets.
estimate_parasitics -placement
read_spef $spef

report_scope $reports/${tag}_slack_before.txt
report_worst_slack -max -digits 1    >> $reports/${tag}_slack_before.txt
report_worst_slack -min -digits 1    >> $reports/${tag}_slack_before.txt
report_tns -digits 1                 >> $reports/${tag}_slack_before.txt

# ----------------------------------------------------------------------------
# Repair with every existing cell held in place
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------
# repair_design times a net that it has not changed on wire loads, which
# have no wire, so it passes over a long routed net whose extracted slew is
# over the limit (17 pins in run pass10, up to 346 ps at SS). Such a net
# gets a buffer halfway between its driver and the loads over the limit,
# which then drives those loads. The step reads the extraction before any
# repair: in run pass11 it came after repair_design, whose second round had
# already rebuffered the one such net with a BUFx2 placed without its wire
# in view (440 ps before, 370 ps routed), so the step found nothing.
#
# The step takes every load over 90% of its limit, the margin of
# repair_design below. repair_design finds such a load on the extraction,
# but sizes its repair on the placement estimate, where the net is far
# inside its limit, so it leaves the net as it is (run pass16 kept 59 pins
# from 288 to 317 ps at SS on nets built at global route). The limit is
# lowered for the report only.
set slew_limit [sta::max_slew_check_limit]
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 1 > $reports/${tag}_slew_before.txt
set_max_transition $slew_limit [current_design]
set over [dict create]
set handle [open $reports/${tag}_slew_before.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "slew repair: cell $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  dict lappend over [[$iterm getNet] getName] $iterm
}
close $handle

set slew_buffers 0
dict for {net_name loads} $over {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  # Without names of its own the new cell's name crashes the command.
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${tag}_slew -net_name ${tag}_slew_net
  incr slew_buffers
}
puts "ECO round $round: $slew_buffers buffers for slew on extracted wires"

# Extracted wires are slower than the estimates that the earlier stages
# repaired against. The margins are those of global route, so that the ECO
# ends with the margin that the earlier stages aimed at.
repair_design -slew_margin 10 -cap_margin 10

# A later round takes setup by threshold swaps only. The kit's threshold
# flavours share footprint and pin shapes, so a swap leaves every route
# valid. Pins are never swapped, since a swapped pin lies off its net's
# extracted network and is timed without its wire (run pass10's first round
# met +5.3 ps before its route and -57.2 ps extracted).
proc setup_repair {round} {
  if {$round == 1} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -skip_buffer_removal \
      -skip_pin_swap
  } else {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 \
      -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
      -skip_buffering -skip_buffer_removal -skip_last_gasp
  }
}

# The resizer estimates every net that it tries, and keeps the estimate when
# it takes a move back, so after a pass unchanged nets that keep their
# routes are timed on estimates too. On run pass13's routed database such
# nets put the first round's figure 33 ps above its routed figure. The
# extraction goes back on every net that keeps its route before a second
# pass and before the round's figure.
setup_repair $round
lassign [eco_rerouted_nets $block $::env(ECO_NETS_FILE)] changed moved rerouted
set dropped [eco_restore_extraction $spef $rerouted $::env(BUILD_DIR)/${tag}_kept.spef]
puts "ECO round $round: extraction restored, $dropped nets on the estimate"
setup_repair $round

set hold_cells [get_lib_cells */HB*xp67*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $hold_cells

# A resized cell is wider, so it stays free to move off its neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && \
      [eco_footprint [dict get $before $name]] eq [eco_footprint [list [[$inst getMaster] getName] [$inst getLocation]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

lassign [eco_rerouted_nets $block $::env(ECO_NETS_FILE)] changed moved rerouted
set dropped [eco_restore_extraction $spef $rerouted $::env(BUILD_DIR)/${tag}_kept.spef]
puts "ECO round $round: extraction restored, $dropped nets on the estimate"

report_scope $reports/${tag}_slack.txt
report_scope $reports/${tag}_setup.txt
report_worst_slack -max -digits 1    >> $reports/${tag}_slack.txt
report_worst_slack -min -digits 1    >> $reports/${tag}_slack.txt
report_tns -digits 1                 >> $reports/${tag}_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/${tag}_setup.txt

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again where a pin was added or removed, or where a cell on
# it moved or changed footprint. A threshold swap keeps the footprint.
#
# The router stops at DRT-1231 on a pin of an unchanged cell whose access is
# blocked once a new cell stands beside it (run pass7, and this stage's first
# trial on run pass9, both on a scan enable pin). The cells that abut a new
# or moved cell have their signal nets routed again too. Their clock nets
# keep their routes, so that the tree's arrivals stay as they were. The
# sets are those of the round's figure above.
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO round %d: %d cells new or moved, %d nets changed, %d nets routed again" \
  $round [llength $moved] [llength $changed] [llength $rerouted]]

# The placed round is kept for inspection of the route that follows.
write_db $::env(BUILD_DIR)/${tag}_placed.odb

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# A DRT-1231 that remains names its pin in the router's messages only, so
# they are teed to a string. Every net of that pin's cell then loses its
# wires and the route starts again. After three such tries every signal net
# is routed again, as run pass9's ECO did, and the next round repairs what
# that costs.
set attempts 0
set full     0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $full} {
    error "ECO round $round: detailed route failed: $message"
  }
  if {[incr attempts] > 3} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set full 1
    puts "ECO round $round: DRT-1231 again on [lindex $pins 1], every net is routed again"
    continue
  }
  foreach {line pin} $pins {
    set name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO round $round: DRT-1231 on $pin, whose cell is not found"
    }
    foreach net [eco_cell_nets [list $inst] 1] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO round $round: DRT-1231 on $pin, the nets of its cell are routed again"
  }
}
set handle [open $reports/${tag}_route_mode.txt w]
puts $handle [format "ECO round %d: %d cells new or moved, %d nets changed, %d nets routed again, %d retries after DRT-1231, %s" \
  $round [llength $moved] [llength $changed] [llength $rerouted] $attempts \
  [expr {$full ? "every net routed again" : "other nets kept their routes"}]]
close $handle

# Every net with two pins or more must have its wires.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO round $round: $unrouted nets left without wires"
}

global_connect
write_db $output

# ----------------------------------------------------------------------------
# Extraction and routed timing
# ----------------------------------------------------------------------------
# Each round is judged on its own extraction, at the slow corner and at the
# fast corner in sessions of their own.
set ::env(ECO_EXTRACT_DB)   $output
set ::env(ECO_EXTRACT_SPEF) $::env(ECO_OUTPUT_SPEF)
set ::env(ECO_TAG)          $tag
session extract flow/eco_extract.tcl

# ----------------------------------------------------------------------------
# Margin kept
# ----------------------------------------------------------------------------
# The routed result must not be worse than the routed input at either
# corner. A failure is written to the margin file, which the stage table and
# make signoff report, and the flow goes on so that the sign-off still runs.
proc report_figure {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "worst slack $kind (\[-0-9.\]+)" $text -> value]} {
    error "$file gives no worst slack $kind"
  }
  return $value
}

set figures [list \
  "setup SS" [report_figure $::env(ECO_INPUT_SLACK) max] [report_figure $reports/${tag}_routed_slack.txt max] \
  "hold SS"  [report_figure $::env(ECO_INPUT_SLACK) min] [report_figure $reports/${tag}_routed_slack.txt min] \
  "hold FF"  [report_figure $reports/${tag}_hold_fast_before.txt min] \
             [report_figure $reports/${tag}_routed_hold_fast.txt min]]

set handle [open $reports/${tag}_margin.txt w]
set failed 0
foreach {name input routed} $figures {
  puts $handle [format "%-9s input %7.1f ps  routed %7.1f ps" $name $input $routed]
  if {$routed < $input && $routed < 0} {
    incr failed
  }
}
puts $handle [expr {$failed ? "FAIL routed slack below the input's" : "PASS worst slacks kept"}]
close $handle
