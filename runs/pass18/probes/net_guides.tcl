# ============================================================================
# net_guides.tcl   Pins and guides of named nets
# ============================================================================
# Run from the repository root:
#   GUIDE_DB=<odb> GUIDE_NETS="clk_mid_53_out ..." openroad -no_init -exit runs/pass18/probes/net_guides.tcl
read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
foreach name $::env(GUIDE_NETS) {
set net [$block findNet $name]
if {$net eq "NULL"} { puts "$name missing"; continue }
puts "== $name sigtype [$net getSigType] ndr [expr {[$net getNonDefaultRule] ne "NULL" ? [[$net getNonDefaultRule] getName] : "-"}]"
foreach it [$net getITerms] {
  set b [$it getBBox]
  puts [format "  %-6s %-40s %-28s (%.2f, %.2f)" [$it getIoType] [[$it getInst] getName] [[[$it getInst] getMaster] getName] [ord::dbu_to_microns [expr {([$b xMin]+[$b xMax])/2}]] [ord::dbu_to_microns [expr {([$b yMin]+[$b yMax])/2}]]]
}
set tot 0
foreach g [$net getGuides] {
  set b [$g getBox]
  set run [expr {max([$b dx],[$b dy]) - min([$b dx],[$b dy])}]
  incr tot $run
  puts [format "  guide %-3s %8.2f %8.2f %8.2f %8.2f run %.2f" [[$g getLayer] getName] [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]] [ord::dbu_to_microns $run]]
}
puts "  guide run total [ord::dbu_to_microns $tot]"
set w [$net getWire]
if {$w ne "NULL"} { puts "  wire length [ord::dbu_to_microns [$w getLength]]" }
}
