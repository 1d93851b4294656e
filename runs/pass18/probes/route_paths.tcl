# ============================================================================
# route_paths.tcl   Setup violators at route with their leaf and mid buffers
# ============================================================================
# Every endpoint with negative setup slack on a routed database and its
# extraction, with the leaf driver and mid buffer that clock its launching
# and capturing registers. Run from the repository root with DB, SPEF and
# OUT set.
source flow/libraries.tcl
source $platform_dir/liberty_suppressions.tcl
set repair_libs [concat $slow_libs [string map {_LVT_ _SLVT_} [lsearch -all -inline $slow_libs *_LVT_*]]]
foreach lib [concat $repair_libs $macro_libs] { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
# leaf driver -> mid buffer map
proc driver_inst {iterm} {
  set net [$iterm getNet]
  foreach it [$net getITerms] { if {[$it getIoType] eq "OUTPUT"} { return [$it getInst] } }
  return NULL
}
proc chain {pin} {
  # walk up from a register: leaf driver, then mid (skip pads)
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return {port -} }
  set inst [$iterm getInst]
  set ck [$inst findITerm CLK]
  if {$ck eq "NULL"} { set ck [$inst findITerm clk] }
  if {$ck eq "NULL"} { return {- -} }
  set leaf [driver_inst $ck]
  if {$leaf eq "NULL"} { return {- -} }
  set up $leaf
  set mid -
  for {set i 0} {$i < 6 && $up ne "NULL"} {incr i} {
    set in [$up findITerm A]; if {$in eq "NULL"} { set in [$up findITerm CLK] }
    if {$in eq "NULL"} break
    set up [driver_inst $in]
    if {$up ne "NULL" && [string match clk_mid_* [$up getName]]} { set mid [$up getName]; break }
  }
  return [list [$leaf getName] $mid]
}
set h [open $::env(OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]
puts "violating endpoints [llength $paths]"
foreach p $paths {
  set s [get_full_name [get_property $p startpoint]]
  set e [get_full_name [get_property $p endpoint]]
  set sl [get_property $p slack]
  regsub {/[A-Z]+$} $s {} si; regsub {/[A-Z]+$} $e {} ei
  lassign [chain [get_property $p startpoint]] sleaf smid
  lassign [chain [get_property $p endpoint]] eleaf emid
  puts $h [format "%8.1f %-50s %-12s %-10s %-50s %-12s %-10s" $sl $si $sleaf $smid $ei $eleaf $emid]
}
close $h
