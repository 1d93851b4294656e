# ============================================================================
# global_place.tcl   Timing-driven global placement and scan stitching
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(SCAN_DB)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis buffers without wire lengths, so its buffers are removed and the
# placer's own repair buffers the long nets where they lie.
remove_buffers

# The timing-driven mode rebuffers the design twice on the way and takes
# most of the stage's time (13 and 3 of 19 minutes at 8 threads). CI's
# checks read the constraints, the floorplan and the chains, which don't
# depend on it, so CI places without it (GPL_TIMING_DRIVEN=0).
set timing_args [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_args -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
# A chain never mixes clk and rpt_clk flip-flops, so each clock gets its share
# of the chains by its count of flip-flops.
set chains 16

# rpt_clk is read last, so that it wins where clk is traced through the gate.
set domain [dict create]
foreach clock {clk rpt_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

set flops [dict create clk {} rpt_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain [$inst getName]]} {
    error "scan flip-flop [$inst getName] has neither clk nor rpt_clk"
  }
  dict lappend flops [dict get $domain [$inst getName]] $inst
}

set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops rpt_clk]]}]
set rpt_count [llength [dict get $flops rpt_clk]]
set rpt_chains [expr {$rpt_count ? max(1, round(double($chains) * $rpt_count / $total)) : 0}]
set shares [dict create clk [expr {$chains - $rpt_chains}] rpt_clk $rpt_chains]

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
# Each clock's flip-flops are cut into equal runs along the strip. A run is
# walked in columns of 5 um, down one and up the next, and the runs are
# numbered from west to east.
set column [ord::microns_to_dbu 5.0]

set runs {}
dict for {clock members} $flops {
  set share [dict get $shares $clock]
  if {$share == 0} {
    continue
  }
  set located {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  for {set run 0} {$run < $share} {incr run} {
    set first [expr {$run * $count / $share}]
    set last  [expr {($run + 1) * $count / $share - 1}]
    set walk {}
    set sum 0
    foreach entry [lrange $located $first $last] {
      lassign $entry x y inst
      set stripe [expr {$x / $column}]
      set height [expr {$stripe % 2 ? $y : -$y}]
      lappend walk [list $stripe $height $inst]
      incr sum $x
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    lappend runs [list [expr {$sum / max(1, [llength $walk])}] $clock [lmap entry $walk {lindex $entry 2}]]
  }
}
set runs [lsort -integer -index 0 $runs]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFHx1 has only QN, so each chain inverts at every stage. The scan_out port
# moves onto the last QN net, and the tie that held it low is removed.
set order [open $::env(SCAN_CHAINS) w]
puts $order "# chain position instance clock"

set released   {}
set chain_ends {}
set index 0
foreach run $runs {
  lassign $run mean clock members

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${index}_$position"]
      $output connect $previous
    }
    puts $order "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  lappend released [$port getNet]
  $port disconnect
  $port connect $previous

  puts [format "Chain %2d  %-7s  %5d flip-flops  around x = %.1f um" $index $clock $position \
    [ord::dbu_to_microns $mean]]
  lappend chain_ends [list $index [lindex $members 0] [lindex $members end]]
  incr index
}
close $order

# The old scan_out nets lost their ports: strip the ties and buffers that
# drove nothing else.
set pending [lsort -unique $released]
set released_count 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    # A net that still has loads (a shared tie) keeps its cells but not the
    # port's name, which the netlist would read as a second driver of the port.
    if {[string match scan_out* [$net getName]]} {
      $net rename "scan_released_[incr released_count]"
    }
    continue
  }
  if {$driver ne ""} {
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [$term getNet] ni $pending} {
        lappend pending [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Scan ports above their chains
# ----------------------------------------------------------------------------
# Each port takes the free M5 track of the north edge nearest to the first
# or last flip-flop of its chain.
set m5     [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set top    [ord::dbu_to_microns [[$block getDieArea] yMax]]
set size   [list [ord::dbu_to_microns [$m5 getWidth]] [ord::dbu_to_microns [expr {8 * [$m5 getWidth]}]]]

set taken {}
foreach term [$block getBTerms] {
  if {[string match scan_* [$term getName]] && [$term getName] ne "scan_en"} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [[$block getDieArea] yMax]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

proc free_track {x tracks pitch taken} {
  set track [expr {[lindex $tracks 0] + round(double($x - [lindex $tracks 0]) / $pitch) * $pitch}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$track + $step * $pitch}] [expr {$track - $step * $pitch}]] {
      if {[lsearch -exact $taken $candidate] < 0} {
        return $candidate
      }
    }
  }
}

suppress_message PPL 70
foreach end $chain_ends {
  lassign $end index first last
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list $first $last] {
    set box [$inst getBBox]
    set x [free_track [expr {([$box xMin] + [$box xMax]) / 2}] $tracks $pitch $taken]
    lappend taken $x
    place_pin -pin_name $port -layer M5 -location [list [ord::dbu_to_microns $x] $top] \
      -pin_size $size -force_to_die_boundary
  }
}

global_connect

write_db $::env(GLOBAL_DB)
