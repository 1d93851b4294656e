# ============================================================================
# views.tcl   Hand-off views of one corner
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With several corners loaded, every timing model takes the slow corner's
# clock-to-output, which hides hold at the top. Each corner gets a session.
set corner $::env(VIEW_CORNER)
set libs   [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat [string map [list _SS_ _${corner}_] $libs] $macro_libs] {
  read_liberty $lib
}

read_db $::env(FINAL_DB)

set block  [ord::get_db_block]
set design [$block getName]
set views  $::env(VIEW_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction rules hold no via resistance, so the cuts take the
# platform's figures (ohms).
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

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The views' constraints leave the clock port without a driving cell, which
# the top would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

report_worst_slack -max -digits 1  > $views/${design}_${corner}_slack.txt
report_worst_slack -min -digits 1 >> $views/${design}_${corner}_slack.txt

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints, once
# ----------------------------------------------------------------------------
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}
