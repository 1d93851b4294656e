# ============================================================================
# pins.tcl   Port placement by edge and chain
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Logic band above the SRAM row
# ----------------------------------------------------------------------------
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_south [ord::dbu_to_microns [expr {$macro_top + [ord::microns_to_dbu $::env(MACRO_HALO_Y)]}]]
set band_north [ord::dbu_to_microns [$core yMax]]
puts [format "Logic band %.3f to %.3f um" $band_south $band_north]

# ----------------------------------------------------------------------------
# Streams on the west and east edges
# ----------------------------------------------------------------------------
set estimate_pins {}
set report_pins   {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match est_* $name]} {
    lappend estimate_pins $name
  } elseif {[string match rpt_* $name] && $name ne "rpt_rst_n"} {
    lappend report_pins $name
  }
}

set_io_pin_constraint -pin_names $estimate_pins -region left:${band_south}-${band_north}
set_io_pin_constraint -pin_names $report_pins   -region right:${band_south}-${band_north}

# ----------------------------------------------------------------------------
# Clock, resets and scan on the north edge
# ----------------------------------------------------------------------------
# Each pin sits on a track of its layer.
proc place_north {name layer x} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid       [[ord::get_db_block] findTrackGrid $tech_layer]
  set origin     [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
  set pitch      [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  set width      [ord::dbu_to_microns [$tech_layer getWidth]]
  set x          [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  set top        [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  place_pin -pin_name $name -layer $layer -location [list $x $top] \
    -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
}

set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_north clk       M7 $middle
place_north rst_n     M5 [expr {$middle - 2.0}]
place_north rpt_rst_n M5 [expr {$middle + 2.0}]
place_north scan_en   M5 [expr {$middle - 4.0}]

# The scan ports go above their chains once these are stitched after global
# placement. Until then they only hold the north edge.
set scan_pins {}
foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]] || [string match scan_out* [$term getName]]} {
    lappend scan_pins [$term getName]
  }
}
set_io_pin_constraint -pin_names $scan_pins -region top:*

# ----------------------------------------------------------------------------
# Placement of the rest
# ----------------------------------------------------------------------------
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.5

write_db $::env(PINS_DB)
