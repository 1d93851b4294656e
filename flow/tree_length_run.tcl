# ============================================================================
# tree_length_run.tcl   The clock tree length check on a saved database
# ============================================================================
# make tree-length TREE_DB=... TREE_SOURCE=guides|routed TREE_REPORT=...
# reads one database and writes the report of tree_length.tcl. The exit
# status is 1 when a tree net is over its limit or the check cannot run.

source flow/tree_length.tcl
if {[catch {
  read_db $::env(TREE_DB)
  set over [check_tree_length $::env(TREE_REPORT) $::env(TREE_SOURCE)]
} message]} {
  puts "tree length: FAIL, $message"
  exit 1
}
set handle [open $::env(TREE_REPORT)]
set lines [split [string trim [read $handle]] \n]
close $handle
puts "tree length: [lindex $lines end]"
exit [expr {$over > 0}]
