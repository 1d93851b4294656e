# ============================================================================
# finish.tcl   Fill, final database, DEF, netlist and GDS
# ============================================================================

source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $::env(ECO2_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Every row is filled, as the kit's rules need.
# Each threshold flavour in use needs its own fillers beside it.
set fillers {}
foreach flavor {L R SL} {
  foreach filler [list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor] {
    if {[[ord::get_db] findMaster $filler] ne "NULL"} {
      lappend fillers $filler
    }
  }
}
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
write_db  $::env(FINAL_DB)
write_def $::env(FINAL_DEF)

# The tree's routed lengths on the final database, recorded
# (tree_length.tcl); make signoff needs its PASS line.
source flow/tree_length.tcl
check_tree_length $::env(REPORT_DIR)/final_tree_length.txt routed

set physical {}
foreach master [list TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL {*}$fillers] {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with every LEF that the layout uses and the
# platform's layer map, and merges the cells' GDS, which keeps every cell an
# instance. The technology file names its LEFs from the DEF's folder, so a
# copy of it with absolute paths goes beside the DEF.
set lefs [list $tech_lef]
foreach lib [[ord::get_db] getLibs] {
  if {[string match asap7sc7p5t_28_* [$lib getName]]} {
    lappend lefs $lef_dir/[$lib getName].lef
  }
}
lappend lefs {*}$macro_lefs

set gds_files {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x_} [$lib getName] -> flavor]} {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
}

set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology

set layout_tech [file rootname $::env(FINAL_GDS)].lyt
set handle [open $layout_tech w]
puts -nonewline $handle $technology
close $handle

# The SRAMs have no layout in the kit, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -r $::env(FLOW_HOME)/util/def2stream.py \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -rd in_def=$::env(FINAL_DEF) \
  -rd design_name=[$block getName] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$::env(FINAL_GDS) \
  >@ stdout 2>@ stderr
