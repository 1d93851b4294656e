# ============================================================================
# gcell_dump.tcl   Global route capacity and usage of every gcell, M2 to M7
# ============================================================================
# Run from the repository root:
#   GCELL_DB=<groute.odb> GCELL_OUT=<file> openroad -no_init -exit runs/pass18/probes/gcell_dump.tcl
# One line a layer and gcell row: layer row capacity/usage ... (tracks).
read_db $::env(GCELL_DB)
set block [ord::get_db_block]
set g [$block getGCellGrid]
set nx [llength [$g getGridX]]; set ny [llength [$g getGridY]]
set tech [ord::get_db_tech]
set h [open $::env(GCELL_OUT) w]
foreach ln {M2 M3 M4 M5 M6 M7} {
  set l [$tech findLayer $ln]
  for {set y 0} {$y < $ny} {incr y} {
    set row {}
    for {set x 0} {$x < $nx} {incr x} {
      lappend row "[expr {int([$g getCapacity $l $x $y])}]/[expr {int([$g getUsage $l $x $y])}]"
    }
    puts $h "$ln $y [join $row { }]"
  }
}
close $h
