# ============================================================================
# spares.tcl   Spare cell islands for metal-only changes
# ============================================================================

source flow/libraries.tcl

read_db $::env(GLOBAL_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Island mix
# ----------------------------------------------------------------------------
# The gates follow the netlist's mix, mapped onto the functions that a
# metal-only change rebuilds them from. The kit has no mux cell, so AO22 with
# an inverter of the island stands in for one. Gates take the netlist's
# usual RVT, flip-flops the LVT of the design's own.
set island_cells {
  SDFHx1   4
  AOI21x1  4
  OAI21x1  4
  AOI22x1  3
  OAI22x1  3
  NAND2x1  5
  NOR2x1   4
  XNOR2x2  3
  XOR2x2   2
  AO22x1   1
  INVx1    2
  INVx4    1
  BUFx2    1
  BUFx4    1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

proc spare_master {cell} {
  return ${cell}_ASAP7_75t_[expr {[string match SDF* $cell] ? "L" : "R"}]
}
set tie_group  8
set island_rows 4

# ----------------------------------------------------------------------------
# Island places
# ----------------------------------------------------------------------------
# One island in each pin channel and in each free area beside the macro row,
# and a row of islands along the middle of the logic band, spaced so that no
# cell of the band lies more than 40 um from one.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]

set row_top 0
set row_bottom [$core yMax]
foreach box $macros {
  set row_top    [expr {max($row_top, [lindex $box 3])}]
  set row_bottom [expr {min($row_bottom, [lindex $box 1])}]
}
set row_middle [expr {($row_top + $row_bottom) / 2}]
set min_gap    [ord::microns_to_dbu 8.0]

set targets {}
set edge [$core xMin]
foreach box [concat $macros [list [list [$core xMax] 0 [$core xMax] 0]]] {
  lassign $box left bottom right top
  if {$left - $edge >= $min_gap} {
    lappend targets [list [expr {($edge + $left) / 2}] $row_middle $edge $left]
  }
  set edge [expr {max($edge, $right)}]
}

set band_bottom [expr {$row_top + [ord::microns_to_dbu $::env(MACRO_HALO_Y)]}]
set band_middle [expr {($band_bottom + [$core yMax]) / 2}]
set band_count  [expr {int(ceil(double([$core dx]) / [ord::microns_to_dbu 36.0]))}]
for {set index 0} {$index < $band_count} {incr index} {
  set x [expr {[$core xMin] + round(($index + 0.5) * [$core dx] / $band_count)}]
  lappend targets [list $x $band_middle [$core xMin] [$core xMax]]
}
set targets [lsort -integer -index 0 $targets]

# ----------------------------------------------------------------------------
# Cell area near each place
# ----------------------------------------------------------------------------
# Each island goes where global placement left the least cell area, within
# 6 um of its place and inside its channel or band.
set bin [ord::microns_to_dbu 1.0]
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr occupied $key [expr {[$master getWidth] * [$master getHeight] / $site_w}]
}

set island_width 0
foreach {cell count} $island_cells {
  set master [$db findMaster [spare_master $cell]]
  if {$master eq "NULL"} {
    error "spares: no master [spare_master $cell]"
  }
  incr island_width [expr {$count * [$master getWidth]}]
}
set island_width  [expr {($island_width / $island_rows / $site_w + 4) * $site_w}]
set island_height [expr {$island_rows * $row_h}]

proc blocked {x y width height} {
  set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
  foreach box $::macros {
    lassign $box left bottom right top
    if {$x < $right + $halo_x && $x + $width > $left - $halo_x &&
        $y < $top + $halo_y && $y + $height > $bottom - $halo_y} {
      return 1
    }
  }
  return 0
}

proc load {x y width height} {
  set sum 0
  for {set i [expr {$x / $::bin}]} {$i <= ($x + $width) / $::bin} {incr i} {
    for {set j [expr {$y / $::bin}]} {$j <= ($y + $height) / $::bin} {incr j} {
      if {[dict exists $::occupied [list $i $j]]} {
        incr sum [dict get $::occupied [list $i $j]]
      }
    }
  }
  return $sum
}

set reach [ord::microns_to_dbu 6.0]
set step  [ord::microns_to_dbu 0.54]
set places {}
foreach target $targets {
  lassign $target x y left right
  set best ""
  for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $row_h} {
      set cx [expr {$x + $dx - $island_width / 2}]
      set cy [expr {$y + $dy - $island_height / 2}]
      set cx [expr {[$core xMin] + ($cx - [$core xMin]) / $site_w * $site_w}]
      set cy [expr {[$core yMin] + ($cy - [$core yMin]) / $row_h * $row_h}]
      if {$cx < max($left, [$core xMin]) || $cx + $island_width > min($right, [$core xMax]) ||
          $cy < [$core yMin] || $cy + $island_height > [$core yMax] ||
          [blocked $cx $cy $island_width $island_height]} {
        continue
      }
      set cost [load $cx $cy $island_width $island_height]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room for an island near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  lappend places [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Inputs hold low on RVT tie cells, so that the placement stage's tie repair,
# which gives every LVT tie load a cell of its own, leaves them as they are.
# The gates and ties are dont_touch. The flip-flops are not, since the tree
# builder moves their clock pins. They join the clock tree, balanced like
# every other register, and stay off the scan chains.
set clock_net [[$block findBTerm clk] getNet]

# The island nearest the report clock gate puts half of its flip-flops on
# rpt_clk, for the packer and the report interface.
set handle [open $::env(FLOW_SDC)]
regexp {create_generated_clock[^\n]*\\\n\s*\[get_pins\s+\{?([^\s\}\]]+)/GCLK} [read $handle] -> gate_name
close $handle
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "spares: no report clock gate $gate_name"
}
set report_net [[$gate findITerm GCLK] getNet]
set gate_x [[$gate getBBox] xMin]
set gate_y [[$gate getBBox] yMin]
set report_island 0
set nearest ""
foreach place $places {
  set distance [expr {abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set report_island [lsearch -exact $places $place]
  }
}
set spare_area 0
set spare_count 0
set tie_nets {}
set held {}
set island 0
foreach place $places {
  lassign $place x0 y0
  set name [format "spare_i%02d" $island]
  set x $x0
  set row 0
  set tie ""
  set tied 0
  set number 0
  foreach {cell count} $island_cells {
    set master [$db findMaster [spare_master $cell]]
    for {set k 0} {$k < $count} {incr k} {
      if {$tied % $tie_group == 0} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie[expr {$tied / $tie_group}]]
        set tie_net [odb::dbNet_create $block ${name}_tie[expr {$tied / $tie_group}]_net]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
        $tie setLocation $x [expr {$y0 + $row * $row_h}]
        $tie setPlacementStatus PLACED
        lappend held $tie
        incr x [$tie_master getWidth]
        set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
      }
      incr tied

      set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK" && $island == $report_island && $k < $count / 2} {
          $iterm connect $report_net
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x [expr {$y0 + $row * $row_h}]
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        lappend held $inst
      }
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      incr spare_count
      if {$x - $x0 >= $island_width - 3 * $site_w} {
        set x $x0
        incr row
      }
    }
  }
  puts [format "Island %s at (%.1f, %.1f) um" $name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
  incr island
}

# A dont_touch cell is skipped by global_connect, so the supplies come first.
global_connect
foreach object [concat $held $tie_nets] {
  $object setDoNotTouch 1
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "Spares: %d islands, %d cells, %.1f um2 with their ties, %.2f%% of %.0f um2 of cells" \
  $island $spare_count [expr {$spare_area / $um2}] [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$cell_area / $um2}]]

write_db $::env(SPARES_DB)
