# ============================================================================
# cts.tcl   Clock trunk, leaf clusters, SRAM taps and timing repair
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Slow corner, database and constraints
# ----------------------------------------------------------------------------
# SLVT joins here, for timing repair only. The fast corner is judged in a
# session of its own, since with both corners loaded the report clock takes
# the slow corner's latency up to its gate at the fast corner too.
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] {
  read_liberty $lib
}

read_db $::env(PLACED_DB)
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef [string map {_L_ _SL_} [lindex $cell_lefs 0]]
}

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock wires, buffers and measures
# ----------------------------------------------------------------------------
# The platform's clock wire is 51 ohm/um. The tree above the leaf buffers
# and gates is routed on M5 to M7, at 19 ohm/um and less. The leaf nets
# take M2 and M3 like signals, but are short.
set_wire_rc -clock -layer M5

# Every cell of the tree is SLVT. In LVT the routed tree of run route5 had
# 404 ps of insertion, and its buffers and gates are about 1% of the cells.
set gate_cell ICGx4_ASAP7_75t_SL

# A new clock buffer on a legal row. Its output net is named after it but
# not the same: in SPEF a node of a net that shares an instance's name reads
# as a pin of that instance, and its parasitics are lost.
proc clock_buffer {name x y input {master BUFx12_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site  [ord::microns_to_dbu 0.054]
  set xdbu  [ord::microns_to_dbu $x]
  set ydbu  [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$ydbu >= [$box yMin] && $ydbu < [$box yMax]} {
      set xdbu [expr {[$box xMin] + (($xdbu - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $xdbu [$box yMin]
      break
    }
  }
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect $input
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [pin_point $iterm]
    }
  }
}

proc pin_x {iterm} {
  return [lindex [pin_point $iterm] 0]
}

# Register clock pins below a net, through the tree's buffers and clock
# gates. A buffer without an output net is skipped.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output eq ""} {
      lappend leaves $iterm
    } elseif {$output ne "NULL"} {
      lappend leaves {*}[tree_leaves $output]
    }
  }
  return $leaves
}

# Mean, least and greatest late arrival of a set of clock pins, in ps
proc arrivals {iterms} {
  set times {}
  foreach iterm $iterms {
    lappend times [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net  [[$block findBTerm $clock_port] getNet]

# Each SRAM is clocked through a gate of its own, which is kept whole and
# stands with its SRAM's pin in the channel.
proc sram_behind {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

set sram_pins  {}
set sram_gates [dict create]
set gate_pins  {}
set free_pins  {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set sram [sram_behind [$iterm getInst]]
    if {$sram eq ""} {
      lappend gate_pins $iterm
    } else {
      lappend sram_pins $sram
      dict set sram_gates [$sram getName] $iterm
    }
  } else {
    lappend free_pins $iterm
  }
}
puts [format "Sinks of %s: %d registers, %d clock gates, %d SRAMs, %d of them gated" \
  $clock_port [llength $free_pins] [llength $gate_pins] [llength $sram_pins] [dict size $sram_gates]]

# The input that an SRAM's chain drives, its gate's or its own clock pin
proc sram_input {iterm} {
  if {[dict exists $::sram_gates [$iterm getName]]} {
    return [dict get $::sram_gates [$iterm getName]]
  }
  return $iterm
}

# The SRAMs are hung on the register tree once it is built. Left on the net,
# they would be balanced as ordinary sinks, which puts them behind their
# channel registers and costs hold buffers on every SRAM input.
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach iterm $sram_pins {
  set input [sram_input $iterm]
  $input disconnect
  if {$input ne $iterm} {
    [$input getInst] swapMaster $gate_master
    [[[$input getInst] findITerm GCLK] getNet] setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Trunk along the logic band
# ----------------------------------------------------------------------------
# The root sits under the clock pin and drives one buffer at the middle of
# each half of the strip, and each of those drives four taps at the middles
# of its eighths. In run route5 a single trunk wire from the root to four
# taps made the outer taps 85 ps later than the inner ones, and the inner
# ones were padded to match.
set core       [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set macro_top  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set macro_top [ord::dbu_to_microns $macro_top]
set trunk_y   [expr {($macro_top + [ord::dbu_to_microns [$core yMax]]) / 2}]

set tap_count    8
set trunk_buffer BUFx24_ASAP7_75t_SL

# The root and the two half buffers sit one M6 strap pitch above the taps.
# On one row, the root's net and the halves' nets shared the M6 gcells of
# the trunk between the half buffers and the inner taps, and in run pass9
# the global router sent the root's west branch round by M2 to M4 near the
# north edge (131 um of M4). Its slew at the west half buffer was 248 ps at
# FF, and the west half of the tree 40 ps later than the east.
set root_y [expr {$trunk_y + 5.4}]
set root [clock_buffer clk_trunk_root [expr {$core_west + $core_width / 2}] $root_y $clock_net $trunk_buffer]
set halves {}
for {set i 0} {$i < 2} {incr i} {
  set x [expr {$core_west + ($i + 0.5) * $core_width / 2}]
  lappend halves [clock_buffer clk_trunk_half_$i $x $root_y [output_net $root] $trunk_buffer]
}
set taps {}
for {set i 0} {$i < $tap_count} {incr i} {
  set x    [expr {$core_west + ($i + 0.5) * $core_width / $tap_count}]
  set feed [lindex $halves [expr {2 * $i / $tap_count}]]
  lappend taps [clock_buffer clk_trunk_tap_$i $x $trunk_y [output_net $feed] $trunk_buffer]
}

# The trunk's nets take double spacing on the clock layers, which the
# global router serves ahead of the signals. With the default rule it sent
# the root's net round the logic on M2 to M4 (75% of its 296 um on a
# placement of run pass9, 40% in pass9 itself), so the west half of the tree
# came 40 ps late. A rule of double width on M6 and M7 left every last
# violation of the detailed router on the trunk (Rect Only on M2, M4 and M5
# where its wide vias met single-width wire), so the width stays single.
create_ndr -name trunk -spacing {M5:M7 *2}
foreach buffer [concat [list $root] $halves $taps] {
  assign_ndr -ndr trunk -net [[output_net $buffer] getName]
}

# The tap that serves a point of the strip
proc tap_at {x} {
  set count [llength $::taps]
  set index [expr {int(($x - $::core_west) / ($::core_width / $count))}]
  return [lindex $::taps [expr {max(0, min($count - 1, $index))}]]
}

# ----------------------------------------------------------------------------
# Leaf clusters
# ----------------------------------------------------------------------------
# Registers are split in halves across their longer side until a cluster
# holds at most leaf_size clock pins within leaf_span um of half perimeter.
# An ungated cluster gets a buffer at its centre. A gated cluster gets its
# own copy of its clock gate there instead, with the gate's enable and scan
# enable, so that every register sees the same stages and the gate's delay
# stands in the place of a buffer's. A gate drives fewer registers than a
# buffer, since its slew degrades faster with load.
set leaf_size      44
set gate_leaf_size 30
set leaf_span      36.0
set leaf_count     0

proc split_points {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && ($dx + $dy <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $limit $span] \
                 [split_points [lrange $sorted $half end] $limit $span]]
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc clusters {sinks size} {
  set points [lmap iterm $sinks {concat [pin_point $iterm] [list $iterm]}]
  return [split_points $points $size $::leaf_span]
}

# Leaf drivers by tap: {x y input_pin}
set leaf_inputs [dict create]

foreach cluster [clusters $free_pins $leaf_size] {
  lassign [centre $cluster] x y
  set leaf [clock_buffer clk_leaf_[incr leaf_count] $x $y [output_net [tap_at $x]]]
  foreach point $cluster {
    move_pin [lindex $point 2] [output_net $leaf]
  }
  dict lappend leaf_inputs [[tap_at $x] getName] [list $x $y [$leaf findITerm A]]
}

# A gate whose output carries a clock of the constraints (the report clock)
# stays whole: it hangs on its tap in the place of a mid buffer and drives
# leaf buffers, unless its registers are few enough for it alone.
set source_gates {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm ne "NULL"} {
      lappend source_gates [$iterm getInst]
    }
  }
}

set whole_gates {}
set gate_copies 0
foreach gate_pin $gate_pins {
  set gate  [$gate_pin getInst]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isSequential]} {
      error "[[$sink getInst] getName] behind clock gate [$gate getName] is no register"
    }
  }
  $gate swapMaster $gate_master

  if {[lsearch -exact $source_gates $gate] >= 0} {
    set x [pin_x $gate_pin]
    move_pin $gate_pin [output_net [tap_at $x]]
    if {[llength $sinks] > $gate_leaf_size} {
      foreach cluster [clusters $sinks $leaf_size] {
        set leaf [clock_buffer clk_leaf_[incr leaf_count] {*}[centre $cluster] $gated]
        foreach point $cluster {
          move_pin [lindex $point 2] [output_net $leaf]
        }
      }
    }
    lappend whole_gates $gate
    continue
  }

  set enable   [[$gate findITerm ENA] getNet]
  set test     [[$gate findITerm SE] getNet]
  set original 1
  foreach cluster [clusters $sinks $gate_leaf_size] {
    lassign [centre $cluster] x y
    if {$original} {
      set copy $gate
      set net  $gated
      set original 0
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_[incr gate_copies]"]
      set net  [odb::dbNet_create $block "[$gated getName]_copy_$gate_copies"]
      $net setSigType CLOCK
      [$copy findITerm ENA]  connect $enable
      [$copy findITerm SE]   connect $test
      [$copy findITerm GCLK] connect $net
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    foreach point $cluster {
      move_pin [lindex $point 2] $net
    }
    set input [$copy findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [output_net [tap_at $x]]
    dict lappend leaf_inputs [[tap_at $x] getName] [list $x $y $input]
  }
}
puts "Leaf buffers $leaf_count, clock gate copies $gate_copies"

# ----------------------------------------------------------------------------
# Mid buffers
# ----------------------------------------------------------------------------
# Each tap drives mid buffers, each of which drives at most mid_fanout leaf
# drivers within mid_span um.
set mid_fanout 10
set mid_span   50.0
set mid_count  0
set mids       {}
dict for {tap inputs} $leaf_inputs {
  foreach group [split_points $inputs $mid_fanout $mid_span] {
    set feed [output_net [$block findInst $tap]]
    set mid  [clock_buffer clk_mid_[incr mid_count] {*}[centre $group] $feed]
    foreach point $group {
      move_pin [lindex $point 2] [output_net $mid]
    }
    lappend mids $mid
  }
}
puts "Mid buffers $mid_count"

# ----------------------------------------------------------------------------
# SRAM taps down the pin channels
# ----------------------------------------------------------------------------
# The two SRAMs of a pair face one channel. Each channel gets a buffer chain
# from its trunk tap, long enough to clock the pair a little ahead of the
# channel registers, so that hold on the SRAM inputs needs fewer buffers.
# The chain starts at the tap and ends at the channel's mouth, beside the
# clock pins, since each pin is 25 fF and would slow a long wire badly. Its
# two ends go in before the balance, which then sees the trunk's final load;
# the chains grow after it, at the mouth. A chain stops within half a buffer
# of its target, so a target 10 ps ahead leaves the pair up to 22 ps ahead,
# and a chain whose first stages already pass it can leave the pair behind.
set sram_lead 10.0

set channels {}
foreach iterm [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $sram_pins] {
  if {[llength $channels] && [pin_x $iterm] - [pin_x [lindex $channels end end]] < 20.0} {
    lset channels end [concat [lindex $channels end] [list $iterm]]
  } else {
    lappend channels [list $iterm]
  }
}

# Registers on the SRAMs' pins, directly or through a short buffer chain
proc channel_registers {sram_pins} {
  set registers {}
  set seen      {}
  set nets      {}
  foreach pin $sram_pins {
    foreach iterm [[$pin getInst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach other [$net getITerms] {
        set inst   [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [lsearch -exact $seen $inst] >= 0} {
          continue
        }
        lappend seen $inst
        if {[$master isSequential]} {
          lappend registers [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach pin [$inst getITerms] {
            set far [$pin getNet]
            if {$far ne "NULL" && $far ne $net && [$far getSigType] ni {POWER GROUND} \
                && [llength [$far getITerms]] <= 3} {
              lappend next $far
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

set chains [dict create]
foreach channel $channels {
  set x         [expr {([pin_x [lindex $channel 0]] + [pin_x [lindex $channel end]]) / 2}]
  set registers [channel_registers $channel]
  if {![llength $registers]} {
    error [format "SRAM channel at x %.1f um has no channel registers" $x]
  }
  set index [dict size $chains]
  set feed  [tap_at $x]
  set mouth_y [lindex [pin_point [lindex $channel 0]] 1]
  set head    [clock_buffer clk_sram_${index}_head {*}[driver_point [output_net $feed]] [output_net $feed]]

  # Gates take the mouth's place, since a mouth buffer and a gate in a row
  # put the SRAMs behind their channel registers.
  set gated 0
  foreach iterm $channel {
    if {[sram_input $iterm] ne $iterm} {
      incr gated
    }
  }
  if {$gated == [llength $channel]} {
    set mouth $head
  } else {
    set mouth [clock_buffer clk_sram_${index}_mouth $x $mouth_y [output_net $head]]
  }
  foreach iterm $channel {
    set input [sram_input $iterm]
    $input connect [output_net $mouth]
    if {$input ne $iterm} {
      set gate [$input getInst]
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $mouth_y]
      $gate setPlacementStatus PLACED
    }
  }
  dict set chains $index [list $mouth $channel $registers $x]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Early branches get buffers in front of their root, up to the latest
# branch as first measured. A buffer goes in only where it does not overshoot
# by more than half its delay. The taps are evened out first, then the mid
# buffers, whose registers set the target. A whole gate clocks a domain of
# its own: it is padded up to the target but does not set it.
proc branch_means {branches} {
  set means [dict create]
  dict for {name branch} $branches {
    if {[llength [lindex $branch 1]]} {
      dict set means $name [lindex [arrivals [lindex $branch 1]] 0]
    }
  }
  return $means
}

set pad_delay 24.0
set padded    0
proc balance {branches target} {
  set means [branch_means $branches]
  for {set round 0} {$round < 10} {incr round} {
    set early 0
    dict for {name mean} $means {
      if {$target - $mean < $::pad_delay / 2} {
        continue
      }
      set branch_root [lindex [dict get $branches $name] 0]
      set feed        [$branch_root getNet]
      set pad [clock_buffer clk_pad_[incr ::padded] {*}[driver_point $feed] $feed]
      move_pin $branch_root [output_net $pad]
      incr early
    }
    puts [format "Balance round %d: target %.1f ps, earliest %.1f ps, latest %.1f ps, %d padded" \
      $round $target [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $early]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
    set means [branch_means $branches]
  }
}

set tap_branches [dict create]
foreach tap $taps {
  dict set tap_branches [$tap getName] [list [$tap findITerm A] [list [$tap findITerm Y]]]
}
balance $tap_branches [tcl::mathfunc::max {*}[dict values [branch_means $tap_branches]]]

set branches [dict create]
foreach mid $mids {
  dict set branches [$mid getName] [list [$mid findITerm A] [tree_leaves [output_net $mid]]]
}
set means [branch_means $branches]
dict for {name mean} $means {
  puts [format "  branch %-36s %7.1f ps" $name $mean]
}

set target [tcl::mathfunc::max {*}[dict values $means]]
foreach gate $whole_gates {
  dict set branches [$gate getName] [list [$gate findITerm CLK] [tree_leaves [[$gate findITerm GCLK] getNet]]]
}
balance $branches $target

# ----------------------------------------------------------------------------
# SRAM chains
# ----------------------------------------------------------------------------
for {set stage 1} {$stage < 12} {incr stage} {
  set short 0
  dict for {index chain} $chains {
    lassign $chain mouth channel registers x
    set target [expr {[lindex [arrivals $registers] 0] - $sram_lead}]
    if {$target - [lindex [arrivals $channel] 0] < $pad_delay / 2} {
      continue
    }
    set input [$mouth findITerm A]
    set delay [clock_buffer clk_sram_${index}_$stage {*}[pin_point $input] [$input getNet]]
    move_pin $input [output_net $delay]
    incr short
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
set handle [open $reports/cts_branches.txt w]
puts $handle [format "%-36s %6s %8s %8s %8s" branch sinks mean_ps min_ps max_ps]
dict for {name branch} $branches {
  if {[llength [lindex $branch 1]]} {
    lassign [arrivals [lindex $branch 1]] mean least most
    puts $handle [format "%-36s %6d %8.1f %8.1f %8.1f" $name [llength [lindex $branch 1]] $mean $least $most]
  }
}
dict for {index chain} $chains {
  lassign $chain mouth channel registers x
  lassign [arrivals $channel] mean least most
  puts $handle [format "%-36s %6d %8.1f %8.1f %8.1f   registers %.1f" \
    [format "SRAM channel at %.1f um" $x] [llength $channel] $mean $least $most \
    [lindex [arrivals $registers] 0]]
}
close $handle

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again. A
# second set_load on a supply port crashes the timer, and the constraints
# load every port, so supply ports are passed over.
rename ::sta::set_port_ext_pin_cap ::sta::set_signal_port_pin_cap
proc ::sta::set_port_ext_pin_cap {port args} {
  if {[sta::port_direction $port] ni {power ground}} {
    ::sta::set_signal_port_pin_cap $port {*}$args
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1     > $reports/cts_slack_before.txt
report_worst_slack -min -digits 1    >> $reports/cts_slack_before.txt
report_tns -digits 1                 >> $reports/cts_slack_before.txt

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50

# The HB delay cells serve hold repair only.
set hold_cells [get_lib_cells */HB*xp67*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $hold_cells

detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1     > $reports/cts_slack.txt
report_worst_slack -min -digits 1    >> $reports/cts_slack.txt
report_tns -digits 1                 >> $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt

write_db $::env(CTS_DB)

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
set ::env(HOLD_STAGE)  cts
set ::env(HOLD_INPUT)  $::env(CTS_DB)
set ::env(HOLD_OUTPUT) $::env(CTS_DB)
exec openroad -no_init -exit -threads [ord::thread_count] \
  -log $::env(BUILD_DIR)/logs/cts_hold.log flow/hold.tcl >@ stdout 2>@ stderr
