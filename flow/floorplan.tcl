# ============================================================================
# floorplan.tcl   Outline, SRAM row, keep-outs and well taps
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design catboat_pmi

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site_width  0.054
set row_height  0.27
set margin      $::env(CORE_MARGIN)
set core_width  [expr {floor($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {floor($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set core_west   $margin
set core_south  $margin
set core_east   [expr {$margin + $core_width}]
set core_north  [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_east + $margin}] [expr {$core_north + $margin}]] \
  -core_area [list $core_west $core_south $core_east $core_north]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]

puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_east + $margin}] [expr {$core_north + $margin}]]

# ----------------------------------------------------------------------------
# SRAM banks by instance name
# ----------------------------------------------------------------------------
# A bank's number follows its generate indices. Two of them are a point and a
# polarization, which make bank 2p + q.
set bank_units {estimate_buffer EB coef_bank CB energy_buffer ES}

set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name    [$inst getName]
  set indices [regexp -all -inline {\d+(?=\\?\])} $name]
  set bank    ""
  foreach {unit prefix} $bank_units {
    if {![string match "*$unit*" $name]} {
      continue
    }
    switch [llength $indices] {
      1 { set bank $prefix[lindex $indices 0] }
      2 { set bank $prefix[expr {2 * [lindex $indices 0] + [lindex $indices 1]}] }
    }
  }
  if {$bank eq "" || [dict exists $banks $bank]} {
    error "SRAM $name matches no bank or a bank twice"
  }
  dict set banks $bank $inst
  puts [format "  %-4s %-22s %s" $bank [[$inst getMaster] getName] $name]
}

# West to east, each pair facing its pin channel
set pairs {
  {EB0 EB1} {EB2 EB3} {EB4 EB5} {EB6 EB7}
  {CB0 CB1} {CB2 CB3} {CB4 CB5} {CB6 CB7}
  {ES0 ES1}
}

set macro_width 0.0
foreach pair $pairs {
  foreach bank $pair {
    if {![dict exists $banks $bank]} {
      error "SRAM bank $bank not found"
    }
    set master [[dict get $banks $bank] getMaster]
    set macro_width [expr {$macro_width + [ord::dbu_to_microns [$master getWidth]]}]
  }
}
if {[dict size $banks] != 18} {
  error "expected 18 SRAM banks, found [dict size $banks]"
}

# ----------------------------------------------------------------------------
# SRAM row against the south edge
# ----------------------------------------------------------------------------
# Channels take their full width where the outline allows and shrink evenly
# otherwise. What is left over goes to the east end, where the report units
# are densest.
set channel [expr {min($::env(CHANNEL_WIDTH), ($core_width - $macro_width) / [llength $pairs])}]
if {$channel < $::env(CHANNEL_MIN_WIDTH)} {
  error [format "pin channels of %.2f um are under %.1f um" $channel $::env(CHANNEL_MIN_WIDTH)]
}
puts [format "Pin channels %.3f um, east end %.3f um" $channel \
  [expr {$core_width - $macro_width - [llength $pairs] * $channel}]]

# The row starts on the 48 nm grid of the M4 tracks, which puts every macro
# pin on a track.
set row_y [expr {ceil($core_south / 0.048) * 0.048}]

set x $core_west
foreach pair $pairs {
  foreach bank $pair orient {MY R0} {
    set inst [dict get $banks $bank]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    if {$orient eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and well taps
# ----------------------------------------------------------------------------
# Rows stop a halo short of each macro, and a blockage over the same area
# keeps global placement from spreading cells into it before legalization.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

foreach bank [dict keys $banks] {
  set box [[dict get $banks $bank] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [ord::microns_to_dbu $halo_x], [$core xMin])}] \
    [expr {max([$box yMin] - [ord::microns_to_dbu $halo_y], [$core yMin])}] \
    [expr {min([$box xMax] + [ord::microns_to_dbu $halo_x], [$core xMax])}] \
    [expr {min([$box yMax] + [ord::microns_to_dbu $halo_y], [$core yMax])}]
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The tapper can leave rows under 14 um beside a macro bare. A cell shares
# each of its two wells with the row above or below, so a stretch of either
# well farther than 20 um from a tap (the kit allows 30) gets one at its middle.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set site_dbu   [ord::microns_to_dbu $site_width]
set row_dbu    [ord::microns_to_dbu $row_height]
set reach      [ord::microns_to_dbu 20.0]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  foreach neighbour [list [expr {$y - $row_dbu}] [expr {$y + $row_dbu}]] {
    set centres {}
    foreach level [list $y $neighbour] {
      if {[dict exists $taps $level]} {
        lappend centres {*}[dict get $taps $level]
      }
    }
    set edges [list [expr {[$box xMin] - $reach}]]
    foreach centre [lsort -integer $centres] {
      if {$centre > [$box xMin] - $reach && $centre < [$box xMax] + $reach} {
        lappend edges $centre
      }
    }
    lappend edges [expr {[$box xMax] + $reach}]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      if {$high - $low <= 2 * $reach} {
        continue
      }
      set middle [expr {max([$box xMin], ($low + $high) / 2)}]
      set middle [expr {min($middle, [$box xMax] - [$tap_master getWidth])}]
      set middle [expr {[$box xMin] + (($middle - [$box xMin]) / $site_dbu) * $site_dbu}]
      set tap [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $middle $y
      $tap setPlacementStatus LOCKED
      dict lappend taps $y [expr {$middle + [$tap_master getWidth] / 2}]
      incr added
    }
  }
}
puts "Taps added in short rows: $added"

write_db $::env(FLOORPLAN_DB)
