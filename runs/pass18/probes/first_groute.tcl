# ============================================================================
# first_groute.tcl   The first global route of a tree database, alone
# ============================================================================
# The first global_route of flow/route.tcl's global step, with its layers,
# adjustments and constraints, on a CTS database, followed by the tree length
# check. EXP_MODE base leaves the nets as they are; ndr1 and ndr2 give every
# tree net without a rule one of single or double spacing on M5 to M7.
# Run from the repository root with CTS_DB, FLOW_SDC, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, CLOCK_ROUTING_LAYERS, EXP_MODE and OUT_DIR set.
source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] { read_liberty $lib }
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_estimate_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
source flow/tree_length.tcl
set mode $::env(EXP_MODE)
set n 0
if {$mode ne "base"} {
  if {$mode eq "ndr2"} { create_ndr -name tree -spacing {M5:M7 *2} }
  if {$mode eq "ndr1"} { create_ndr -name tree -spacing {M5:M7 *1} }
  foreach net [[ord::get_db_block] getNets] {
    if {[tree_length_is_tree $net] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr tree -net [$net getName]; incr n
    }
  }
}
puts "EXP $mode: tree rule on $n nets"
global_route -congestion_iterations 100 -verbose
puts "EXP over [check_tree_length $::env(OUT_DIR)/tree_guides.txt guides]"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_wire_length -net * -global_route -summary
write_db $::env(OUT_DIR)/first.odb
