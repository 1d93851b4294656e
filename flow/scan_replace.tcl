# ============================================================================
# scan_replace.tcl   Flip-flops to their scan twins
# ============================================================================

read_db $::env(GRID_DB)

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# ----------------------------------------------------------------------------
# DFFHQNx1 to SDFHx1 of the same threshold
# ----------------------------------------------------------------------------
# scan_replace fails on this kit, so each flip-flop is rebuilt under its own
# name with the same connections, and its scan enable goes to scan_en. The
# scan inputs stay open until the chains are stitched after placement.
set replaced [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx1_ASAP7_75t_([LRS]+)$} [$master getName] -> flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx1_ASAP7_75t_$flavor]

  set name [$inst getName]
  set nets [dict create]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  dict incr replaced $flavor
}

set remaining 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "Not replaced: [$inst getName] ($master)"
    incr remaining
  }
}
if {$remaining} {
  error "$remaining storage cells have no scan twin"
}
dict for {flavor count} $replaced {
  puts "Replaced $count DFFHQNx1_ASAP7_75t_$flavor by SDFHx1_ASAP7_75t_$flavor"
}

global_connect

write_db $::env(SCAN_DB)
