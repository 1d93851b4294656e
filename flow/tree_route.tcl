# ============================================================================
# tree_route.tcl   The clock tree's nets routed on their own
# ============================================================================
# Run by route.tcl in a session of its own on a copy of the global route
# stage's database. Every net but the clock tree's is marked special, which
# the global router passes over, so the tree's nets are routed on the empty
# clock layers, with only the power grid and the macros in their way. The
# guides of the nets named in TREE_ROUTE_NETS are written to
# TREE_ROUTE_GUIDES, one guide a line:
#
#     net layer via_layer x_min y_min x_max y_max congested to_term
#
# in database units. The copy is not written back.

source flow/libraries.tcl
source flow/tree_length.tcl

read_db $::env(TREE_ROUTE_DB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set held  0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {![tree_length_is_tree $net]} {
    $net setSpecial
    incr held
  }
}
puts "Tree route: $held nets set aside"

global_route -congestion_iterations 100

set handle [open $::env(TREE_ROUTE_GUIDES) w]
foreach name [regexp -all -inline {\S+} $::env(TREE_ROUTE_NETS)] {
  # A net left without guides keeps the shared route (route.tcl).
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    puts "Tree route: net $name has no guides"
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle [format "%s %s %s %d %d %d %d %d %d" $name [[$guide getLayer] getName] \
      [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
}
close $handle
